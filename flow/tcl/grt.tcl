# ----------------------------------------------------------------------
# grt.tcl  Global route and repair on its parasitics
# ----------------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set in_dir   $build_dir/cts
set out_dir  [stage_dir grt]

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
# Global route
# ----------------------------------------------------------------------

# M8 and M9 carry only the grid. The trunk and the upper tree levels
# take M6 and M7, whose resistance is about 60% of M5's: at global route
# that took 27 ps off the insertion delay. The router applies the clock
# range to clock nets that drive no register, so leaf nets stay on the
# signal layers.
# With 0.25 on every layer, M2 took a third of the global routes and 68%
# of the detailed router's first-pass violations, and the router ran out
# of the machine's 48 GB in its second pass (run R13). Less capacity on
# M2 and M3 moves the longer routes to M4 and M5 (run R13d).
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2    0.65
set_global_routing_layer_adjustment M3    0.5
set_global_routing_layer_adjustment M4-M7 0.15

pin_access
if {[catch {global_route -congestion_iterations 30 \
                -congestion_report_file $out_dir/congestion.rpt -verbose} message]} {
    write_db $out_dir/quarto_ans_grt_failed.odb
    error "global route: $message (congestion map in $out_dir/congestion.rpt)"
}

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------

# After detailed routing, setup came out 9 ps and hold 13 ps below their
# global-route figures (run R09), so both are repaired with that in hand
set hold_margin  15
set setup_margin 10

estimate_parasitics -global_routing
puts [format "Global route: setup WNS %.1f ps, hold WNS %.1f ps (FF)" \
    [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene FF]]

# Five pins came out up to 7% over the 320 ps slew limit on the extracted
# wires of run R11 after meeting it here, so slew and load are repaired
# with 15% and 10% in hand
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_timing.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts [format "After repair: setup WNS %.1f ps, hold WNS %.1f ps (FF)" \
    [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene FF]]

write_db $out_dir/quarto_ans.odb
