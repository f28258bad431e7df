# ----------------------------------------------------------------------
# report_timing.tcl  Slow-corner timing of one stage in one mode
# ----------------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set stage $::env(STAGE)
set mode  $::env(MODE)
set sdc   $::env(SDC)
set out_dir [stage_dir $stage]

read_db $out_dir/quarto_ans.odb
read_kit_liberty [db_flavours]
read_constraints $sdc
set_kit_parasitics
estimate_parasitics -placement

set report_file $out_dir/timing_$mode.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

set summary [open $out_dir/summary_$mode.rpt w]
puts $summary [format "%-28s %10.1f ps" "Setup WNS ($mode, SS)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %10.1f ps" "Setup TNS ($mode, SS)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %10.1f ps" "Hold WNS ($mode, SS)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
puts [read [set file [open $out_dir/summary_$mode.rpt]]][close $file]
