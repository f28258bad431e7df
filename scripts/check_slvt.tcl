# ----------------------------------------------------------------------
# check_slvt.tcl  SLVT share of the standard cells
# ----------------------------------------------------------------------

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set db_file   [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final/quarto_ans.odb"}]
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 32.0}]

proc fail {message} {
    puts "slvt_share FAIL $message"
    exit 1
}

if {![file exists $db_file]} {
    fail "$db_file is missing"
}
if {[catch {read_db $db_file} message]} {
    fail "$db_file cannot be read: $message"
}

# ======================================================================
# Count
# ======================================================================

set count [dict create logic 0 tap 0 fill 0 other 0 macro 0]
set slvt  [dict create logic 0 tap 0 fill 0 other 0]
set flavours {}
set unknown {}

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]

    if {[$master isBlock]} {
        dict incr count macro
        continue
    }

    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavour]} {
        lappend unknown "[$inst getName] ($name)"
        continue
    }
    dict incr flavours $flavour

    switch -glob -- $type {
        CORE_WELLTAP { set group tap }
        CORE_SPACER  { set group fill }
        CORE         -
        CORE_TIE*    { set group logic }
        default      { set group other }
    }
    dict incr count $group
    if {$flavour eq "SL"} {
        dict incr slvt $group
    }
}

if {[llength $unknown] > 0} {
    fail "[llength $unknown] cells of no ASAP7 flavour, such as [lrange $unknown 0 4]"
}

set total      [expr {[dict get $count logic] + [dict get $count tap] + [dict get $count fill] + [dict get $count other]}]
set slvt_total [expr {[dict get $slvt logic] + [dict get $slvt tap] + [dict get $slvt fill] + [dict get $slvt other]}]
if {$total == 0} {
    fail "$db_file holds no standard cells"
}

# ======================================================================
# Report
# ======================================================================

# The share is judged over the logic cells alone. Counted in, the fill of
# a routed block (about 886,000 cells) would dilute it to a fifth. Macros
# are not standard cells and are left out.
puts "Database: $db_file"
puts [format "%-28s %8s %8s" "Group" "Cells" "SLVT"]
foreach {group label} {logic "Logic (CORE, CORE TIE*)" tap "Taps (CORE WELLTAP)"
                       fill "Fill and decap (SPACER)" other "Other CORE classes"} {
    puts [format "%-28s %8d %8d" $label [dict get $count $group] [dict get $slvt $group]]
}
puts [format "%-28s %8d %8d" "All standard cells" $total $slvt_total]
puts [format "%-28s %8d" "Macros (not counted)" [dict get $count macro]]
puts "Flavours: [lsort -stride 2 -index 0 $flavours]"
puts [format "SLVT share with fill and taps: %.2f %%" [expr {100.0 * $slvt_total / $total}]]

set logic_cells [dict get $count logic]
if {$logic_cells == 0} {
    fail "$db_file holds no logic cells"
}
set share [expr {100.0 * [dict get $slvt logic] / $logic_cells}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "slvt_share %s %.2f %% of %d logic cells (limit %.1f %%)" \
    $verdict $share $logic_cells $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
