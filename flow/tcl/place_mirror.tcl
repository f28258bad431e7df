# ----------------------------------------------------------------------
# place_mirror.tcl  Cell mirroring, placement checks and stage reports
# ----------------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set out_dir  [stage_dir place]

read_db $out_dir/legal.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Mirroring
# ----------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Timing set-up
# ----------------------------------------------------------------------

read_kit_liberty [db_flavours]
read_constraints $func_sdc
set_kit_parasitics

source $out_dir/scan_en_tree.tcl
set enable_net [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement

set report_file $out_dir/timing_func.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

# scan_en tree: depth from the port, worst slew at its loads and its
# slew violations, read while scan_en toggles. Other nets are left to the
# sign-off check.
set enable_depth 0
set enable_pins {}
set enable_net_names {}
set nets [list $enable_net]
while {[llength $nets] > 0} {
    set next_nets {}
    foreach net $nets {
        lappend enable_net_names [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            dict set enable_pins [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]] 1
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend next_nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $next_nets] > 0} {
        incr enable_depth
    }
    set nets $next_nets
}

unset_case_analysis [get_ports scan_en]
set enable_slew 0.0
foreach pin [get_pins -of_objects [get_nets $enable_net_names] -filter "direction == input"] {
    set enable_slew [expr {max($enable_slew, [get_property $pin slew_max])}]
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_case_analysis 0 [get_ports scan_en]

set enable_violations 0
foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> pin] && [dict exists $enable_pins $pin]} {
        incr enable_violations
    }
}

set core_box  [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}

set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-28s %10.1f ps" "Setup WNS (func, SS)" [sta::time_sta_ui $wns]]
puts $summary [format "%-28s %10.1f ps" "Setup TNS (func, SS)" [sta::time_sta_ui $tns]]
puts $summary [format "%-28s %10d" "Cells" $cells]
puts $summary [format "%-28s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "%-28s %10.1f %%" "Utilization" [expr {100.0 * $cell_area / $core_area}]]
puts $summary [format "%-28s %10d" "scan_en buffer levels" $enable_depth]
puts $summary [format "%-28s %10.1f ps" "scan_en worst slew (SS)" $enable_slew]
puts $summary [format "%-28s %10d" "scan_en slew violations" $enable_violations]
close $summary
puts [read [set file [open $out_dir/summary.rpt]]][close $file]

write_db $out_dir/quarto_ans.odb
write_def $out_dir/quarto_ans.def
write_verilog $out_dir/quarto_ans.v

# ----------------------------------------------------------------------
# Stops
# ----------------------------------------------------------------------

# These come after the database is written, so that a failed stage can
# still be opened. The stage's stamp is written only when all pass.

stop_on_unconstrained

# repair_design adds repeaters on the long nets near the root, so the
# depth may exceed the tree's own by a few levels
if {$enable_depth > $enable_levels + 3 || $enable_violations > 0 || [dict size $enable_pins] < $enable_sinks} {
    error "scan_en tree: $enable_depth buffer levels ($enable_levels built), $enable_violations slew violations"
}

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $floating] > 0} {
    error "[llength $floating] supply pins unconnected: [lrange $floating 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS
