# ----------------------------------------------------------------------
# scan_en_tree.tcl  Buffer tree for the scan enable, sourced by place.tcl
# ----------------------------------------------------------------------

# Left to repair_design, the scan_en net became a chain over 100 buffers
# deep. It is built here as a tree instead, with the loads split at the
# median of their longer side until each group fits one buffer, and one
# root buffer beside the port. repair_design then adds repeaters only on
# the long nets near the root.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 0]
        lappend ys [lindex $load 1]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_loads [lrange $sorted $half end] $limit]]
}

# Each net is named apart from its buffer, because a SPEF reader takes an
# internal node such as NAME:12 for pin 12 of an instance NAME
proc add_tree_buffer {master_name name loads x y} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach load $loads {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
set enable_loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend enable_loads [list \
            [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $iterm]
    }
}
set enable_sinks [llength $enable_loads]

# Fan-out falls toward the root, because the upper wires span much of the
# core and their resistance sets the slew there (run R13c)
set level_fanout   {24 8 4}
set level_master   {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set root_fanout    4
set enable_levels  0
set enable_buffers 0
while {[llength $enable_loads] > $root_fanout} {
    set limit       [lindex $level_fanout [expr {min($enable_levels, [llength $level_fanout] - 1)}]]
    set master_name [lindex $level_master [expr {min($enable_levels, [llength $level_master] - 1)}]]
    set next_loads {}
    set index 0
    foreach group [split_loads $enable_loads $limit] {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 0]}]
            set sum_y [expr {$sum_y + [lindex $load 1]}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set buffer [add_tree_buffer $master_name scan_en_tree_${enable_levels}_$index $group $x $y]
        lappend next_loads [list $x $y [$buffer findITerm A]]
        incr index
    }
    incr enable_buffers $index
    incr enable_levels
    set enable_loads $next_loads
}

set pin_box [[lindex [$enable_port getBPins] 0] getBBox]
set root [add_tree_buffer BUFx12f_ASAP7_75t_R scan_en_tree_root $enable_loads \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {[$pin_box yMax] + 2.0 * $dbu}]]
[$root findITerm A] connect $enable_net
incr enable_buffers
incr enable_levels
puts "scan_en tree: $enable_sinks loads, $enable_buffers buffers in $enable_levels levels"
