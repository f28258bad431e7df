# ----------------------------------------------------------------------
# cts_func.tcl  Func-mode timing of the tree stage after the shift repair
# ----------------------------------------------------------------------

# The shift repair's hold buffers can take setup slack from func paths,
# the outputs first. The stage stops on an output setup miss here, since
# the repair at global route cannot take hold buffers out again.

source [file dirname [info script]]/platform.tcl

set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set out_dir  [stage_dir cts]

read_db $out_dir/quarto_ans.odb
define_corners SS FF
set flavours [db_flavours]
read_corner_liberty SS $flavours
read_corner_liberty FF $flavours
set_kit_parasitics
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set setup_ss [sta::worst_slack -max -scene SS]
set hold_ff  [sta::worst_slack -min -scene FF]

# Worst setup slack at SS over the output ports, both clocks
set outputs [all_outputs]
set output_setup ""
foreach path [find_timing_paths -path_delay max -scenes SS -to $outputs -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        error "cts_func: output setup slack '$slack' is not a number"
    }
    if {$output_setup eq "" || $slack < $output_setup} {
        set output_setup $slack
        set output_end [get_full_name [get_property $path endpoint]]
    }
}
if {$output_setup eq ""} {
    error "cts_func: no setup path to an output port"
}

report_checks -path_delay max -scenes SS -to $outputs -group_path_count 3 -digits 1 \
    > $out_dir/timing_func_final.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -digits 1 >> $out_dir/timing_func_final.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 >> $out_dir/timing_func_final.rpt

set summary [open $out_dir/summary.rpt a]
puts $summary [format "%-32s %10.1f ps" "Setup WNS (func, SS, final)" $setup_ss]
puts $summary [format "%-32s %10.1f ps" "Hold WNS (func, FF, final)" $hold_ff]
puts $summary [format "%-32s %10.1f ps  %s" "Output setup (func, SS, final)" $output_setup $output_end]
close $summary
puts [read [set file [open $out_dir/summary.rpt]]][close $file]

if {$output_setup < 0} {
    error [format "cts_func: func setup at the outputs misses by %.1f ps after the shift repair" \
        [expr {-$output_setup}]]
}
