# ----------------------------------------------------------------------
# route.tcl  Detailed routing with post-route timing
# ----------------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set in_dir   $build_dir/grt
set out_dir  [stage_dir route]

# ----------------------------------------------------------------------
# Design and corners
# ----------------------------------------------------------------------

read_db $in_dir/quarto_ans.odb
define_corners SS FF
set flavours [db_flavours]
read_corner_liberty SS $flavours
read_corner_liberty FF $flavours
set_kit_parasitics
set_kit_dont_use
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The guides come with the database of the global-route stage. The
# router keeps to the layers of set_routing_layers. It took up to
# 45 GB at 8 threads (run R10), so it runs on at most 6 threads to stay
# inside a 48 GB machine.
if {![grt::have_routes]} {
    error "$in_dir/quarto_ans.odb has no global routes"
}
set_routing_layers -signal M2-M7 -clock M6-M7
set_thread_count [expr {min($num_threads, 6)}]
set drc_file $out_dir/route_drc.rpt

detailed_route -output_drc $drc_file -verbose 1

# ASAP7's technology LEF has no antenna rules, so this check has nothing
# to find. It stays so that a kit with rules would report them here.
check_antennas -report_file $out_dir/antenna.rpt

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $out_dir/quarto_ans.odb
write_def $out_dir/quarto_ans.def

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

file delete -force $out_dir/quarto_ans.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/quarto_ans.spef
if {![file exists $out_dir/quarto_ans.spef]} {
    error "no SPEF written: the database has no routed wires to extract"
}
read_spef -corner SS $out_dir/quarto_ans.spef
read_spef -corner FF $out_dir/quarto_ans.spef

set report_file $out_dir/timing_func.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_file
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

set clock_file $out_dir/clock.rpt
report_clock_latency -scenes SS -digits 1 > $clock_file
report_clock_skew -setup -scenes SS -digits 1 >> $clock_file
report_clock_skew -hold -scenes FF -digits 1 >> $clock_file

proc clock_latency_figures {clock} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes SS -digits 1
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text -> earliest latest]
        || ![regexp -line {^\s*(-?[0-9.]+) skew$} $text -> spread]} {
        error "report_clock_latency gave no figures for $clock:\n$text"
    }
    return [list $latest $spread]
}

proc clock_skew_figures {} {
    sta::redirect_string_begin
    report_clock_skew -setup -scenes SS -digits 1
    set text [sta::redirect_string_end]
    set skews {}
    set clock ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> value]} {
            dict set skews $clock $value
        }
    }
    return $skews
}

# Router markers: one "violation type" record each in the DRC report
set markers 0
set file [open $drc_file]
while {[gets $file line] >= 0} {
    if {[string match "*violation type*" $line]} {
        incr markers
    }
}
close $file

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
    }
}
set core_box  [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]

set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-28s %10.1f ps" "Setup WNS (func, SS)" [sta::worst_slack -max -scene SS]]
puts $summary [format "%-28s %10.1f ps" "Setup TNS (func, SS)" [sta::total_negative_slack -max -scene SS]]
puts $summary [format "%-28s %10.1f ps" "Hold WNS (func, SS)" [sta::worst_slack -min -scene SS]]
puts $summary [format "%-28s %10.1f ps" "Hold WNS (func, FF)" [sta::worst_slack -min -scene FF]]
set clock_names {}
foreach clock_object [all_clocks] {
    lappend clock_names [get_name $clock_object]
}
set skews [clock_skew_figures]
foreach clock [lsort $clock_names] {
    lassign [clock_latency_figures $clock] latest spread
    if {![dict exists $skews $clock]} {
        error "report_clock_skew gave no figure for $clock"
    }
    puts $summary [format "%-28s %10.1f ps" "Insertion $clock (SS)" $latest]
    puts $summary [format "%-28s %10.1f ps" "Arrival spread $clock (SS)" $spread]
    puts $summary [format "%-28s %10.1f ps" "Setup skew $clock (SS)" [dict get $skews $clock]]
}
puts $summary [format "%-28s %10d" "Router violations" $markers]
puts $summary [format "%-28s %10d" "Cells" $cells]
puts $summary [format "%-28s %10.1f %%" "Utilization" [expr {100.0 * $cell_area / $core_area}]]
close $summary
puts [read [set file [open $out_dir/summary.rpt]]][close $file]

# ----------------------------------------------------------------------
# Stops
# ----------------------------------------------------------------------

if {$markers > 0} {
    error "$markers router violations left, listed in $drc_file"
}
stop_on_unconstrained
