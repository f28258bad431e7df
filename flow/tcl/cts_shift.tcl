# ----------------------------------------------------------------------
# cts_shift.tcl  Shift-mode hold repair on the built tree
# ----------------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
set out_dir   [stage_dir cts]

read_db $out_dir/quarto_ans.odb
define_corners SS FF
set flavours [db_flavours]
read_corner_liberty SS $flavours
read_corner_liberty FF $flavours
set_kit_parasitics
set_kit_dont_use
set ::clock_tree_built 1
read_constraints $shift_sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, as
# scan_mode holds it in shift mode, while sign-off times those registers.
# The gates' SE pins are set to 0 in this session only, in two passes:
# first the gates of output port registers, then every gate.
set block [ord::get_db_block]

proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set gate_test_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set register [driver_through_buffers [$bterm getNet]]
    if {$register eq "" || [$register findITerm CLK] eq "NULL"} {
        continue
    }
    set gate [driver_through_buffers [[$register findITerm CLK] getNet]]
    if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
        set pin [get_pins -quiet [$gate getName]/SE]
        if {$pin eq ""} {
            error "cts_shift: no SE pin on [$gate getName]"
        }
        if {[lsearch -exact $gate_test_pins $pin] < 0} {
            lappend gate_test_pins $pin
        }
    }
}
suppress_message STA 1521
if {[llength $gate_test_pins] > 0} {
    set_case_analysis 0 $gate_test_pins
}
puts "Clock gates of output registers timed through in shift mode: [llength $gate_test_pins]"
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Both clock pins carry the tester clock in shift mode, and the mean
# clk_out arrival at FF is up to 120 ps before clk_core's (the clk_out
# delay of the tree stage). Paths from clk_out registers into the
# clk_core synchronizers, and the stream outputs against the clock's mean
# arrival, then miss hold (run R09). Those paths are asynchronous or have
# hundreds of picoseconds of setup slack in func mode, so the delay is
# added to them. The margin covers the difference between this placement
# estimate and the routed wires.
set hold_margin 20

puts [format "Shift mode before repair: hold WNS %.1f ps (SS), %.1f ps (FF)" \
    [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF]]
set cells_before [llength [$block getInsts]]

repair_timing -hold -hold_margin $hold_margin -verbose
set output_cells [expr {[llength [$block getInsts]] - $cells_before}]

# The second pass times every gate, as sign-off does, with 10 ps in hand.
# On R18's routed database 9,364 endpoints, most of them SI pins, had
# less than 20 ps of shift hold, and sign-off passed every one.
set all_gate_pins {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set pin [get_pins -quiet [$inst getName]/SE]
        if {$pin eq ""} {
            error "cts_shift: no SE pin on [$inst getName]"
        }
        lappend all_gate_pins $pin
    }
}
set_case_analysis 0 $all_gate_pins
puts "Clock gates timed through in shift mode, second pass: [llength $all_gate_pins]"
estimate_parasitics -placement
set all_gates_margin 10
puts [format "Shift mode, every gate timed: hold WNS %.1f ps (SS), %.1f ps (FF)" \
    [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF]]
repair_timing -hold -hold_margin $all_gates_margin -verbose
set all_gates_cells [expr {[llength [$block getInsts]] - $cells_before - $output_cells}]

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

estimate_parasitics -placement

report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 \
    -to [get_ports {scan_out[*] tok_ready out_valid out_data[*] out_last}] \
    > $out_dir/timing_shift_outputs.rpt

set shift_cells [expr {[llength [$block getInsts]] - $cells_before}]
set summary [open $out_dir/summary_shift.rpt w]
# Every gate is timed in the figures below
puts $summary [format "%-32s %10.1f ps" "Hold WNS (shift, SS)" [sta::worst_slack -min -scene SS]]
puts $summary [format "%-32s %10.1f ps" "Hold WNS (shift, FF)" [sta::worst_slack -min -scene FF]]
puts $summary [format "%-32s %10.1f ps" "Setup WNS (shift, SS)" [sta::worst_slack -max -scene SS]]
puts $summary [format "%-32s %10d" "Shift hold repair cells" $shift_cells]
puts $summary [format "%-32s %10d" "  first pass, output gates" $output_cells]
puts $summary [format "%-32s %10d" "  second pass, every gate" $all_gates_cells]
close $summary
puts [read [set file [open $out_dir/summary_shift.rpt]]][close $file]

write_db $out_dir/quarto_ans.odb
