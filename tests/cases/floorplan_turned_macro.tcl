# ----------------------------------------------------------------------
# floorplan_turned_macro.tcl  Bad placed database for check_floorplan
# ----------------------------------------------------------------------

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
read_db $build_dir/place/quarto_ans.odb
set block [ord::get_db_block]

# u_hist_l0_s0 turned back to R0, so that its pins face west
foreach inst [$block getInsts] {
    if {[regexp {^u_hist_l0_s0[./]u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# u_tok_b1 turned by 90 degrees, the orientation without pin access
foreach inst [$block getInsts] {
    if {[regexp {^u_tok_b1[./]u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
    }
}

# tok_valid moved from the west edge to the east edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name tok_valid -layer M4 \
    -location [list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu / 2}]] \
    -force_to_die_boundary

# The last flop of chain 0 moved to the clk_out clock net
set order [open $build_dir/place/scan_chains.txt]
foreach line [split [read $order] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "0" && [lindex $fields 3] eq "flop"} {
        set end_name [lindex $fields 2]
    }
}
close $order
set end_clock [[$block findInst $end_name] findITerm CLK]
$end_clock disconnect
$end_clock connect [[$block findBTerm clk_out] getNet]

write_db $::env(BAD_DB)
