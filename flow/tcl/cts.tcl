# ----------------------------------------------------------------------
# cts.tcl  Clock trunk and tree, post-tree repair, clock reports
# ----------------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

# The tree stage shares the machine with other jobs
set_thread_count [expr {min($num_threads, 6)}]

set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set in_db    [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/place/quarto_ans.odb"}]
set out_dir  [stage_dir cts]

# ----------------------------------------------------------------------
# Design and corners
# ----------------------------------------------------------------------

# Slow corner for setup, fast corner for hold
read_db $in_db
define_corners SS FF
set flavours [db_flavours]
read_corner_liberty SS $flavours
read_corner_liberty FF $flavours
read_constraints $func_sdc
set_kit_parasitics
set_kit_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start_time [clock seconds]

# Flops keep the Vt that synthesis gave them
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)\S*_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> kind flop_flavour]} {
        break
    }
}

# Clock cells are SLVT. In the flops' LVT the tree had 443 ps of
# insertion at SS, and 379 ps in SLVT, for about 2% of the cells.
set clock_flavour SL

proc kit_master {name flavour} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        error "no master ${name}_ASAP7_75t_$flavour"
    }
    return $master
}

# ----------------------------------------------------------------------
# Leaf groups
# ----------------------------------------------------------------------

# Loads are {iterm x y} entries. A group is cut in two across its longer
# side until it holds at most limit pins within a half-perimeter of span.
proc split_group {loads limit span} {
    set xs {}
    set ys {}
    foreach entry $loads {
        lappend xs [lindex $entry 1]
        lappend ys [lindex $entry 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || ([llength $loads] <= $limit && $width + $height <= $span)} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set parts  [expr {max(2, int(ceil(double([llength $loads]) / $limit)))}]
    set half   [expr {int(ceil($parts / 2.0)) * [llength $loads] / $parts}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [split_group [lrange $sorted $half end] $limit $span]]
}

proc input_loads {net {skip_pattern ""}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$skip_pattern ne "" && [regexp $skip_pattern [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    return $loads
}

proc place_at_centre {inst group} {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
}

# Moves a group onto the output net of a new cell at the group's centre
proc drive_group {group master inst_name net_name sig_type} {
    global block
    set inst [odb::dbInst_create $block $master $inst_name]
    set net  [odb::dbNet_create $block $net_name]
    $net setSigType $sig_type
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $net
        }
    }
    foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
    }
    place_at_centre $inst $group
    return $inst
}

# Puts levels of buffers between a net and its input loads. Each level is
# a limit, a span in um and a buffer, and groups the loads left on the net
# by the same cut as the leaves.
proc fan_out {net levels prefix sig_type flavour} {
    global dbu
    set level 0
    foreach {limit span cell} $levels {
        incr level
        set master [kit_master $cell $flavour]
        set number 0
        foreach group [split_group [input_loads $net] $limit [expr {$span * $dbu}]] {
            set buffer [drive_group $group $master ${prefix}_l${level}_$number \
                ${prefix}_l${level}_net_$number $sig_type]
            [$buffer findITerm A] connect $net
            incr number
        }
        puts "$prefix level $level: $number $cell"
    }
}

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# Every gate is copied once for each leaf group of its registers and the
# copy sits at the centre of its group, so a gate is a leaf cell of the
# tree and drives its registers with no buffer below it. All copies share
# the gate's enable and test enable. A gate of up to 10 registers stays as
# it is, with ICGx4 for the drive. Groups of up to 20, as in R14, left a
# clock gate copy 45 ps at SS on the placement estimate and a late-arrival
# spread of 108.8 ps on R15's placement; groups of 14, 12 and 10 gave
# 58.1, 63.4 and 59.8 ps, and with 10 the latest sink came 17 ps earlier
# than with 20 once the balance below had run (379.8 against 396.5 ps),
# for 755 more gate copies and 122 more leaf buffers.
set leaf_limit 10
set leaf_span  [expr {30 * $dbu}]
set gate_master [kit_master ICGx4 $clock_flavour]

set core_net [[$block findBTerm clk_core] getNet]
set gates {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
    }
}

set gate_copies 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set groups [split_group [input_loads $gated_net] $leaf_limit $leaf_span]

    place_at_centre $gate [lindex $groups 0]
    set number 0
    foreach group [lrange $groups 1 end] {
        incr number
        set copy [drive_group $group $gate_master "[$gate getName]_copy$number" \
            "[$gated_net getName]_copy$number" CLOCK]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        incr gate_copies
    }
}
puts "Clock gates: [llength $gates], copies added: $gate_copies"

# Every copy takes its test enable from the scan_mode port. With 1,485 SE
# pins that net broke the slew limit, on itself and on the reset logic it
# also drives, and repair_design leaves a constant net alone. The pins are
# grouped under local buffers, and the buffers are chained in rows of
# 30 um from the pin's side, so that no wire crosses the core. The chain
# is slow, which does not matter because scan_mode is static in every
# mode.
set test_nets {}
foreach gate $gates {
    set test_net [[$gate findITerm SE] getNet]
    if {[lsearch -exact $test_nets $test_net] < 0} {
        lappend test_nets $test_net
    }
}

set row_height [expr {30 * $dbu}]
set number 0
foreach test_net $test_nets {
    fan_out $test_net {24 60 BUFx4f} test_enable_$number SIGNAL $flop_flavour

    set port [lindex [$test_net getBTerms] 0]
    set start_x 0
    set start_y 0
    if {$port ne ""} {
        set start_x [[[lindex [$port getBPins] 0] getBBox] xMin]
        set start_y [[[lindex [$port getBPins] 0] getBBox] yMin]
    }
    set rows {}
    foreach entry [input_loads $test_net] {
        lassign $entry iterm x y
        dict lappend rows [expr {abs($y - $start_y) / $row_height}] $entry
    }
    # The first row starts at the end nearer the pin
    set chain {}
    set reverse [expr {2 * $start_x > [[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]}]
    foreach row [lsort -integer [dict keys $rows]] {
        set order [lsort -integer -index 1 [dict get $rows $row]]
        if {$reverse} {
            set order [lreverse $order]
        }
        set chain [concat $chain $order]
        set reverse [expr {!$reverse}]
    }
    set link_master [kit_master BUFx4f $flop_flavour]
    set links 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
        lassign [lindex $chain [expr {$i - 1}]] previous_pin previous_x previous_y
        lassign [lindex $chain $i] iterm x y
        set previous_net [[[$previous_pin getInst] findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $previous_net

        # A link across a gap gets a buffer halfway
        if {abs($x - $previous_x) + abs($y - $previous_y) > 60 * $dbu} {
            set middle [list [list $iterm [expr {($x + $previous_x) / 2}] [expr {($y + $previous_y) / 2}]]]
            set link [drive_group $middle $link_master test_enable_${number}_link_$links \
                test_enable_${number}_link_net_$links SIGNAL]
            [$link findITerm A] connect $previous_net
            incr links
        }
    }
    puts "test_enable_$number chain: [llength $chain] buffers, $links link buffers"
    incr number
}

# ----------------------------------------------------------------------
# Ungated registers and SRAMs
# ----------------------------------------------------------------------

# Ungated registers get leaf buffers in the same groups, so that every
# register is one leaf cell below the distribution. Each SRAM clock pin
# gets a leaf buffer of its own, which keeps the macros on the register
# arrival instead of a macro tree of their own.
set leaf_master [kit_master BUFx4f $clock_flavour]
set leaf_groups [split_group [input_loads $core_net {^ICG|^fakeram}] $leaf_limit $leaf_span]
foreach entry [input_loads $core_net {^(?!fakeram)}] {
    lappend leaf_groups [list $entry]
}

set number 0
foreach group $leaf_groups {
    set leaf [drive_group $group $leaf_master clk_leaf_$number clk_leaf_net_$number CLOCK]
    [$leaf findITerm A] connect $core_net
    incr number
}
puts "Leaf buffers: $number"

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# The trunk runs from the pin at the northwest corner down the west side
# and east to the tap at the centre of the leaf cells, one BUFx16f every
# 170 um or less, the first one at the pin. Routed on M6 and M7, the
# longer step saved 14 ps at global route over a step of 115 um.
set trunk_master BUFx16f_ASAP7_75t_$clock_flavour
set trunk_step   [expr {170 * $dbu}]

set sum_x 0
set sum_y 0
set leaves [input_loads $core_net]
foreach entry $leaves {
    incr sum_x [lindex $entry 1]
    incr sum_y [lindex $entry 2]
}
set tap_x [expr {$sum_x / [llength $leaves]}]
set tap_y [expr {$sum_y / [llength $leaves]}]

set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set drop    [expr {abs($pin_y - $tap_y)}]
set length  [expr {$drop + abs($tap_x - $pin_x)}]
set stages  [expr {max(1, int(ceil(double($length) / $trunk_step)))}]

set points [list [list $pin_x [expr {$pin_y - 2 * $dbu}]]]
for {set i 1} {$i <= $stages} {incr i} {
    set distance [expr {$length * $i / $stages}]
    if {$distance <= $drop} {
        lappend points [list $pin_x [expr {$pin_y - $distance}]]
    } else {
        lappend points [list [expr {$pin_x + $distance - $drop}] $tap_y]
    }
}

# insert_buffer puts each new buffer right behind the port, so the trunk
# is built from the tap back to the pin. The tool appends a number to
# every name given, and the tap net is found again by walking the chain.
set index [llength $points]
foreach point [lreverse $points] {
    incr index -1
    lassign $point x y
    insert_buffer -net clk_core -buffer_cell $trunk_master \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_trunk_$index -net_name clk_trunk_$index
}

# insert_buffer may leave the loads on the original net object, so the
# walk starts again from the port
set tap_net [[$block findBTerm clk_core] getNet]
set trunk_cells {}
while 1 {
    set next ""
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $trunk_master} {
            lappend trunk_cells [[$iterm getInst] getName]
            set next [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$next eq ""} {
        break
    }
    set tap_net $next
}
if {[llength $trunk_cells] != [llength $points]} {
    error "trunk has [llength $trunk_cells] buffers, [llength $points] were inserted"
}
puts [format "Trunk: %d buffers over %.1f um to the tap at (%.1f, %.1f) um" [llength $points] \
    [expr {double($length) / $dbu}] [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]]

# ----------------------------------------------------------------------
# Distribution
# ----------------------------------------------------------------------

# Three levels of buffers between the tap and the leaf cells, each level
# grouped by the same cut as the leaves: limit, span in um, buffer. The
# stock tree builder made a binary tree of eight to ten BUFx12 levels
# here, about 35 ps each at SS.
set levels {
    16  60  BUFx12
    10 120  BUFx16f
     5 300  BUFx24
}

fan_out $tap_net $levels clk CLOCK $clock_flavour

# ----------------------------------------------------------------------
# clk_out tree
# ----------------------------------------------------------------------

# The tree builder takes only the nets named, with their names as stored
# (brackets escaped), in one plain string. The clk_out gates take the
# clock flavour like every other clock cell.
set out_nets [list clk_out]
foreach iterm [[[$block findBTerm clk_out] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set out_gate [$iterm getInst]
        regexp {^(ICG[^_]*)_} [[$out_gate getMaster] getName] -> gate_size
        $out_gate swapMaster [kit_master $gate_size $clock_flavour]
        puts "clk_out gate [$out_gate getName]: ${gate_size} in the clock flavour"
        lappend out_nets [[[$out_gate findITerm GCLK] getNet] getName]
    }
}

# Dummy loads are left out because in this two-corner session the tree
# builder stopped with CTS-0118, finding no master for its dummy inverter
clock_tree_synthesis \
    -clk_nets [join $out_nets " "] \
    -root_buf BUFx12_ASAP7_75t_$clock_flavour \
    -buf_list BUFx12_ASAP7_75t_$clock_flavour \
    -sink_clustering_enable \
    -repair_clock_nets \
    -dont_use_dummy_load

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# The port budgets count from the mean register arrival, which
# at_mean_arrival finds only once the tree exists, so the SDC is read again
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival at SS at every register and SRAM clock pin of a clock,
# counted from the clock source as report_clock_latency counts it. Clock
# gate pins are not sinks.
proc sink_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set clocks {}
        foreach clock_object [get_property $pin clocks] {
            lappend clocks [get_name $clock_object]
        }
        if {$clocks ne [list $clock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no arrival at [get_full_name $pin]"
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {[llength $arrivals] == 0} {
        error "clock $clock reaches no register"
    }
    return [lsort -real -index 0 $arrivals]
}

foreach clock {clk_core clk_out} {
    set arrivals [sink_arrivals $clock]
    puts [format "Tree %-8s sinks %6d  latest %6.1f ps  spread %5.1f ps" $clock [llength $arrivals] \
        [lindex $arrivals end 0] [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
}

# ----------------------------------------------------------------------
# Skew balance
# ----------------------------------------------------------------------

# R14's routed tree missed the 80 ps skew target by 1.5 ps. With groups
# of 20 on R15's placement, the leaf cells' inputs were reached between
# 280 and 356 ps on the placement estimate, because the distribution
# levels group their loads by place and not by delay. The late end also
# sets the insertion delay, 12 ps below its limit in R14, so the early
# end is brought up. Each round walks the tree from
# the pin; a cell whose subtree has a sink earlier than clock_window
# before the latest sink gets a pad buffer ahead of its input if the
# subtree's latest sink stays clear of the latest by pad_guess, and its
# children are looked at otherwise. A leaf cell is padded in any case.
# pad_guess lies above the 35 ps that a pad adds, so that a padded
# branch cannot end after the latest sink.
# The placement estimate read 73.7 ps where R11's routed tree read
# 56.4 ps, so the window is taken at 70 ps. On R15's placement with
# groups of 20 the first round padded two third-level buffers and one
# second-level buffer, each pad adding about 35 ps at 24 ps of slew, and
# the spread fell from 108.8 to 63.4 ps; with groups of 10 no cell was
# early and the spread was 42.5 ps after the leaf buffers below.
#
# A leaf buffer whose sink arrives after 99.9% of the sinks first gets a
# BUFx12f, so that one SRAM clock pin does not set the window.
set clock_window 70.0
set pad_guess    40.0
set pad_master   BUFx2_ASAP7_75t_R

# Late arrival of every clk_core sink, keyed by pin name without escapes
proc sink_arrival_dict {} {
    set arrivals {}
    foreach entry [sink_arrivals clk_core] {
        dict set arrivals [string map {\\ {}} [lindex $entry 1]] [lindex $entry 0]
    }
    return $arrivals
}

proc iterm_name {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Earliest and latest sink below a net, and the tree cells on it: a list
# of {min max {{inst input_iterm} ...}}. Sub-results are kept in the
# array subtree, keyed by net name.
proc net_subtree {net arrivals} {
    upvar #0 subtree memo
    set key [$net getName]
    if {[info exists memo($key)]} {
        return $memo($key)
    }
    set low  1e9
    set high -1e9
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [iterm_name $iterm]
        if {[dict exists $arrivals $name]} {
            set arrival [dict get $arrivals $name]
            set low  [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|ICG)} $master] || [[$iterm getMTerm] getName] ni {A CLK}} {
            continue
        }
        set output [tree_output $inst]
        if {$output eq "NULL"} {
            continue
        }
        lassign [net_subtree $output $arrivals] child_low child_high
        set low  [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
        lappend cells [list $inst $iterm]
    }
    set memo($key) [list $low $high $cells]
    return $memo($key)
}

# Cells to pad below a net: {inst iterm} entries
proc cells_to_pad {net arrivals floor ceiling} {
    set found {}
    foreach cell [lindex [net_subtree $net $arrivals] 2] {
        lassign $cell inst iterm
        lassign [net_subtree [tree_output $inst] $arrivals] low high children
        if {$low >= $floor} {
            continue
        }
        if {$high <= $ceiling || [llength $children] == 0} {
            lappend found $cell
        } else {
            set found [concat $found [cells_to_pad [tree_output $inst] $arrivals $floor $ceiling]]
        }
    }
    return $found
}

estimate_parasitics -placement
set arrivals [sink_arrival_dict]
set sorted [lsort -real [dict values $arrivals]]
set outlier [lindex $sorted [expr {int(0.999 * [llength $sorted])}]]
set strong_master [kit_master BUFx12f $clock_flavour]
set upsized 0
foreach inst [$block getInsts] {
    if {![string match clk_leaf_* [$inst getName]]} {
        continue
    }
    foreach iterm [[tree_output $inst] getITerms] {
        set name [iterm_name $iterm]
        if {[dict exists $arrivals $name] && [dict get $arrivals $name] > $outlier} {
            $inst swapMaster $strong_master
            incr upsized
            break
        }
    }
}
puts [format "Skew balance: %d leaf buffers after %.1f ps set to BUFx12f" $upsized $outlier]

set pads 0
set core_root [[$block findBTerm clk_core] getNet]
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set arrivals [sink_arrival_dict]
    array unset subtree
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set floor [expr {$latest - $clock_window}]
    set cells [cells_to_pad $core_root $arrivals $floor [expr {$latest - $pad_guess}]]
    puts [format "Skew balance round %d: latest %.1f ps, earliest %.1f ps, %d cells padded" \
        $round $latest [tcl::mathfunc::min {*}[dict values $arrivals]] [llength $cells]]
    if {[llength $cells] == 0} {
        break
    }
    foreach cell $cells {
        lassign $cell inst iterm
        set pin [sta::find_pin [iterm_name $iterm]]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no pin [iterm_name $iterm]"
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $pad_master -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clk_pad_$pads -net_name clk_pad_net_$pads
        incr pads
    }
}
puts "Skew balance: $pads pad buffers $pad_master"
# insert_buffer appends a number to each name given
foreach inst [$block getInsts] {
    if {![string match clk_pad_* [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[tree_output $inst] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[iterm_name $iterm] ([[[$iterm getInst] getMaster] getName])"
        }
    }
    puts [format "  %s: slew %.1f ps (SS), drives %s" [$inst getName] \
        [get_property [sta::find_pin [$inst getName]/Y] slew_max] [join $loads ", "]]
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# ----------------------------------------------------------------------
# clk_out delay
# ----------------------------------------------------------------------

# In shift mode one tester clock drives both clock pins, and the shift
# repair meets hold at FF against the mean clk_out arrival, which comes
# far ahead of clk_core's. Pad buffers behind the clk_out port close the
# FF gap, as the port budgets measure it, to out_gap, which the output
# budget can still absorb in hold buffers. clk_out is asynchronous in func
# mode and its outputs count from its own mean arrival, so the pads move
# no func path. They are RVT delay cells, which give more delay per cell.
set out_gap 120.0
set out_pads 0
set pad_limit 8
for {set round 1} {1} {incr round} {
    estimate_parasitics -placement
    set gaps {}
    foreach corner {SS FF} {
        set core_mean [mean_clock_arrival clk_core $corner]
        set out_mean  [mean_clock_arrival clk_out $corner]
        dict set gaps $corner [expr {$core_mean - $out_mean}]
        puts [format "clk_out delay round %d, %s: mean arrival clk_core %.1f ps, clk_out %.1f ps, gap %.1f ps" \
            $round $corner $core_mean $out_mean [dict get $gaps $corner]]
    }
    if {[dict get $gaps FF] <= $out_gap} {
        break
    }
    if {$out_pads == $pad_limit} {
        error [format "clk_out delay: FF gap %.1f ps after %d pads, over %.1f ps" \
            [dict get $gaps FF] $out_pads $out_gap]
    }
    set out_box [[lindex [[$block findBTerm clk_out] getBPins] 0] getBBox]
    insert_buffer -net clk_out -buffer_cell $pad_master \
        -location [list [expr {double([$out_box xMin]) / $dbu + 2.0}] [expr {double([$out_box yMin]) / $dbu}]] \
        -buffer_name clk_out_pad_$out_pads -net_name clk_out_pad_net_$out_pads
    incr out_pads
}
puts "clk_out delay: $out_pads pad buffers $pad_master"
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

foreach clock {clk_core clk_out} {
    set arrivals [sink_arrivals $clock]
    puts [format "Balanced %-8s sinks %6d  latest %6.1f ps  spread %5.1f ps" $clock [llength $arrivals] \
        [lindex $arrivals end 0] [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
}
puts "Tree built in [expr {[clock seconds] - $start_time}] s"

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Hold is repaired at both corners with 10 ps in hand, which covers the
# few picoseconds that timing inside the chip's top level adds
set hold_margin 10

puts [format "Before repair: setup WNS %.1f ps (SS), hold WNS %.1f ps (FF)" \
    [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene FF]]

# Setup is repaired along the worst path only. A repair of every
# violating endpoint ran over ten minutes for a few picoseconds more,
# because the misses left from placement are logic depth that sizing does
# not recover.
repair_design
repair_timing -setup -repair_tns 0 -verbose
set cells_after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -verbose

# After legalizing and mirroring, hold on short register-to-register
# paths came out up to 15 ps below the repair's figure, so hold is
# repaired once more after both
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
set_placement_padding -global -left 0 -right 0
set hold_cells [expr {[llength [$block getInsts]] - $cells_after_setup}]
check_placement -verbose
global_connect

write_db $out_dir/quarto_ans.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement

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

# report_clock_latency takes its minimum from early arrivals, so its skew
# line carries the 5% derate of both branches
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

# Worst setup skew between launching and capturing registers, per clock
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

set sink_file [open $out_dir/clock_sinks.txt w]
puts $sink_file "# Late SS arrival (ps) at each register and SRAM clock pin, written by cts.tcl"
foreach clock {clk_core clk_out} {
    foreach entry [sink_arrivals $clock] {
        puts $sink_file [format "%-8s %7.1f %s" $clock {*}$entry]
    }
}
close $sink_file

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
puts $summary [format "%-32s %10.1f ps" "Setup WNS (func, SS)" [sta::worst_slack -max -scene SS]]
puts $summary [format "%-32s %10.1f ps" "Setup TNS (func, SS)" [sta::total_negative_slack -max -scene SS]]
puts $summary [format "%-32s %10.1f ps" "Hold WNS (func, SS)" [sta::worst_slack -min -scene SS]]
puts $summary [format "%-32s %10.1f ps" "Hold WNS (func, FF)" [sta::worst_slack -min -scene FF]]
puts $summary [format "%-32s %10d" "Hold repair cells" $hold_cells]
set skews [clock_skew_figures]
foreach clock {clk_core clk_out} {
    lassign [clock_latency_figures $clock] latest spread
    set arrivals [sink_arrivals $clock]
    if {![dict exists $skews $clock]} {
        error "report_clock_skew gave no figure for $clock"
    }
    puts $summary [format "%-32s %10.1f ps" "Insertion $clock (SS)" $latest]
    puts $summary [format "%-32s %10.1f ps" "Late arrival spread $clock (SS)" \
        [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
    puts $summary [format "%-32s %10.1f ps" "Early-late spread $clock (SS)" $spread]
    puts $summary [format "%-32s %10.1f ps" "Setup skew $clock (SS)" [dict get $skews $clock]]
}
puts $summary [format "%-32s %10d" "Cells" $cells]
puts $summary [format "%-32s %10.1f %%" "Utilization" [expr {100.0 * $cell_area / $core_area}]]
puts $summary [format "%-32s %10d s" "Stage run time" [expr {[clock seconds] - $start_time}]]
close $summary
puts [read [set file [open $out_dir/summary.rpt]]][close $file]

stop_on_unconstrained
