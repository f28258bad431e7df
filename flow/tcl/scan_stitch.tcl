# ----------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location, with lockup latches
# ----------------------------------------------------------------------

# Sourced by place.tcl after global placement, with block, dbu and
# out_dir set.

set chain_count  8
set column_width 10.0
set clock_ports  {clk_core clk_out}
set db [ord::get_db]

# ----------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------

# Walk back from a pin through clock gates, buffers and inverters to the
# clock port that drives it
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni $clock_ports} {
        error "scan flop [$inst getName] is clocked from '$root', not from a clock port"
    }
    lappend flops $inst
    dict set domain [$inst getName] $root
}

# ----------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------

# A flop whose D comes, through buffers or inverters only, from a reset
# pin or from a flop of the other domain. A chain must not end on one.
proc data_source {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master_name]} {
            set iterm [$inst findITerm A]
        } else {
            return [list inst [$inst getName]]
        }
    }
    return ""
}

set first_stage {}
foreach inst $flops {
    set name [$inst getName]
    lassign [data_source [$inst findITerm D]] kind source
    set crossing 0
    if {$kind eq "port" && [string match rst_*_n $source]} {
        set crossing 1
    } elseif {$kind eq "inst" && [dict exists $domain $source]
              && [dict get $domain $source] ne [dict get $domain $name]} {
        set crossing 1
    }
    if {$crossing || [string match *stage1* $name]} {
        dict set first_stage $name 1
    }
}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

# Flops are grouped by domain, then taken in a serpentine over 10 um
# columns from west to east, so that one cut of the list into eight runs
# gives compact chains. The few clk_out flops, which lie in the east
# columns, are set into the middle of the last chain between two lockup
# latches. Every chain then starts and ends on a clk_core flop, and its
# last flop times to scan_out within one clock wherever it is placed.
proc serpentine_key {inst} {
    global dbu column_width
    lassign [$inst getLocation] x y
    set column [expr {int(double($x) / $dbu / $column_width)}]
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    return [list $column $along]
}

# A synchronizer first stage must not end a chain or drive a lockup
# latch, where it would feed a second register. It is swapped with the
# nearest earlier flop of its domain that is not one.
proc move_first_stage_off_end {members} {
    global first_stage domain
    set last [expr {[llength $members] - 1}]
    set last_name [[lindex $members $last] getName]
    if {![dict exists $first_stage $last_name]} {
        return $members
    }
    for {set position [expr {$last - 1}]} {$position >= 0} {incr position -1} {
        set name [[lindex $members $position] getName]
        if {![dict exists $first_stage $name] && [dict get $domain $name] eq [dict get $domain $last_name]} {
            set held [lindex $members $position]
            lset members $position [lindex $members $last]
            lset members $last $held
            return $members
        }
    }
    error "synchronizer stage $last_name ends a run and no flop can take its place"
}

set by_clock {}
foreach clock $clock_ports {
    set keyed {}
    foreach inst $flops {
        if {[dict get $domain [$inst getName]] eq $clock} {
            lappend keyed [list {*}[serpentine_key $inst] $inst]
        }
    }
    set members {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend members [lindex $entry 2]
    }
    dict set by_clock $clock $members
}
set core_flops [dict get $by_clock clk_core]
set out_flops  [dict get $by_clock clk_out]
set total      [expr {[llength $core_flops] + [llength $out_flops]}]
if {$total < $chain_count} {
    error "only $total scan flops for $chain_count chains"
}

# The last chain is never longer than total / chain_count, so only
# clk_core flops come before it
set last_length [expr {$total / $chain_count}]
set middle      [expr {($last_length - [llength $out_flops]) / 2}]
if {[llength $out_flops] == 0} {
    set ordered $core_flops
} elseif {$middle < 1} {
    error "[llength $out_flops] clk_out flops do not fit inside the last chain of $last_length"
} else {
    set split   [expr {$total - $last_length + $middle}]
    set ordered [concat \
        [move_first_stage_off_end [lrange $core_flops 0 [expr {$split - 1}]]] \
        [move_first_stage_off_end $out_flops] \
        [lrange $core_flops $split end]]
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    lappend chains [move_first_stage_off_end [lrange $ordered $start [expr {$start + $length - 1}]]]
    incr start $length
}

# Chain ends and latch boundaries
foreach members $chains {
    foreach end [list [lindex $members 0] [lindex $members end]] {
        if {[dict get $domain [$end getName]] ne "clk_core"} {
            error "a chain starts or ends on [$end getName], which is not a clk_core flop"
        }
    }
    for {set position 0} {$position < [llength $members]} {incr position} {
        set name [[lindex $members $position] getName]
        set next [lindex $members [expr {$position + 1}]]
        if {[dict exists $first_stage $name]
            && ($next eq "" || [dict get $domain [$next getName]] ne [dict get $domain $name])} {
            error "synchronizer stage $name ends a chain or drives a lockup latch"
        }
    }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

proc flavour_of {inst} {
    regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour
    return $flavour
}

set scan_enable [port_net scan_en]
set latch_count 0
set order_lines {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set previous_net [port_net scan_in\[$chain\]]
    set previous_inst ""
    set position 0
    lappend order_lines "$chain $position scan_in\[$chain\] port -"

    foreach inst $members {
        set name [$inst getName]
        set clock [dict get $domain $name]

        # A lockup latch on the launching clock holds the shifted bit for
        # half a cycle where the chain passes to the other clock tree
        if {$previous_inst ne "" && [dict get $domain [$previous_inst getName]] ne $clock} {
            set latch_name scan_lockup_${chain}_$latch_count
            set latch [odb::dbInst_create $block \
                [$db findMaster DLLx1_ASAP7_75t_[flavour_of $previous_inst]] $latch_name]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set latch_net [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm Q] connect $latch_net
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            set previous_net $latch_net
            incr position
            incr latch_count
            lappend order_lines "$chain $position $latch_name latch [dict get $domain [$previous_inst getName]]"
        }

        [$inst findITerm SI] connect $previous_net
        [$inst findITerm SE] connect $scan_enable
        set previous_net [output_net [$inst findITerm QN]]
        set previous_inst $inst
        incr position
        lappend order_lines "$chain $position $name flop $clock"
    }

    # scan_out is tied off in the netlist. A constant net that feeds other
    # loads keeps its driver under a new name, otherwise the driver is cut.
    set port_name scan_out\[$chain\]
    set bterm [$block findBTerm $port_name]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        set loads [expr {[llength [$old_net getBTerms]] - 1}]
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            $bterm disconnect
            $old_net rename "[$old_net getName]_constant"
        } else {
            foreach iterm [$old_net getITerms] {
                $iterm disconnect
            }
        }
    }
    set out_net [port_net $port_name]
    set buffer [odb::dbInst_create $block \
        [$db findMaster BUFx2_ASAP7_75t_[flavour_of $previous_inst]] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED
    incr position
    lappend order_lines "$chain $position $port_name port -"
}

# Constant cells left driving nothing
set removed 1
while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"
                && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set used 1
            }
        }
        if {!$used} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [set net [$iterm getNet]] ne "NULL"} {
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}

global_connect

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

set order_file [open $out_dir/scan_chains.txt w]
puts $order_file "# Generated by flow/tcl/scan_stitch.tcl"
puts $order_file "# chain position element kind clock (each flop inverts: SI to QN)"
foreach line $order_lines {
    puts $order_file $line
}
close $order_file

set lengths {}
foreach members $chains {
    lappend lengths [llength $members]
}
puts "Scan chains: $chain_count chains of $lengths flops, $latch_count lockup latches,\
    [dict size $first_stage] synchronizer first stages kept off chain ends"
