# ----------------------------------------------------------------------
# cts.tcl  Clock trees, post-tree repair and clock reports
# ----------------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set in_db    [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/place/quarto_ans.odb"}]
set out_dir  [stage_dir cts]

# ----------------------------------------------------------------------
# Design and corners
# ----------------------------------------------------------------------

# Slow corner for setup, fast corner for hold
proc read_corner_liberty {corner flavours} {
    global platform_dir macro_masters
    foreach flavour $flavours {
        set vt ${flavour}VT
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
}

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

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The SRAM clock pins are taken off the net before the tree is built and
# put back on a register leaf afterwards. Left on, the tree builder gives
# them a macro tree of their own that arrives well ahead of the flops.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "macro [$inst getName] has no clock net"
    }
    dict set macro_clocks [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}

# BUFx12 in the flops' Vt throughout. Clock wires are estimated on M5 by
# set_kit_parasitics. Dummy loads are left out because in this two-corner
# session the tree builder stopped with CTS-0118, finding no master for
# its dummy inverter.
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)\S*_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> kind flop_flavour]} {
        break
    }
}
set clock_buffer BUFx12_ASAP7_75t_$flop_flavour

clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -repair_clock_nets \
    -dont_use_dummy_load

# Leaf nets below a clock net: nets reached through tree buffers only that
# drive at least one flip-flop
proc clock_leaves {root_name} {
    global block
    set leaves {}
    set pending [list [$block findNet $root_name]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_flop 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master_name]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master_name]} {
                set drives_flop 1
            }
        }
        if {$drives_flop} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each SRAM clock pin goes on the leaf whose buffer is nearest to it
set macro_leaves {}
dict for {inst_name root_name} $macro_clocks {
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best_net [$block findNet $root_name]
    set best_distance -1
    foreach net [clock_leaves $root_name] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best_net $net
        }
    }
    $iterm connect $best_net
    lappend macro_leaves [format "%-24s %-32s %8.1f um" $inst_name [$best_net getName] \
        [expr {double($best_distance) / $dbu}]]
}
puts "SRAM clock pins:\n  [join $macro_leaves "\n  "]"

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
repair_timing -hold -hold_margin $hold_margin -verbose

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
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

# Insertion delay and arrival spread of each clock at the slow corner,
# from the rising edge of report_clock_latency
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
puts $summary [format "%-28s %10d" "Cells" $cells]
puts $summary [format "%-28s %10.1f %%" "Utilization" [expr {100.0 * $cell_area / $core_area}]]
close $summary
puts [read [set file [open $out_dir/summary.rpt]]][close $file]

stop_on_unconstrained
