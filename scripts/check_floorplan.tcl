# ----------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set db_file   [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place/quarto_ans.odb"}]
set settings_file $build_dir/floorplan/settings.tcl

set failures 0
set results {}

proc record {name ok detail} {
    global failures results
    if {!$ok} {
        incr failures
    }
    lappend results [list $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
}

proc finish {} {
    global failures results
    foreach result $results {
        puts [format "%-24s %-5s %s" {*}$result]
    }
    puts [format "check_floorplan: %d passed, %d failed" \
        [expr {[llength $results] - $failures}] $failures]
    exit [expr {$failures > 0 ? 1 : 0}]
}

foreach file [list $db_file $settings_file] {
    if {![file exists $file]} {
        record inputs 0 "$file is missing"
        finish
    }
}
read_db $db_file
source $settings_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

set required_utilization 0.54
set required_aspect      1.6
set aspect_tolerance   0.02
set planned_tolerance  0.01
set placed_ceiling     0.55
set placed_floor       0.45
set chain_count        8
set top_signal_layer   M7

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set core_llx    [um [$core xMin]]
set core_lly    [um [$core yMin]]
set core_urx    [um [$core xMax]]
set core_ury    [um [$core yMax]]
set die         [$block getDieArea]

set aspect [expr {$core_width / $core_height}]
record aspect [expr {abs($aspect - $required_aspect) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, %.3f:1 east-west (target %.1f +- %.2f)" \
        $core_width $core_height $aspect $required_aspect $aspect_tolerance]

record flow_settings [expr {$target_utilization == $required_utilization && $aspect_ratio == $required_aspect}] \
    "floorplan set for utilization $target_utilization, aspect $aspect_ratio"

set planned [expr {($macro_area + $planned_cells + $taps_area) / $core_area}]
record planned_utilization [expr {abs($planned - $required_utilization) <= $planned_tolerance}] \
    [format "%.1f%% of the core with the routed-cell estimate (target %.0f +- %.0f)" \
        [expr {100 * $planned}] [expr {100 * $required_utilization}] [expr {100 * $planned_tolerance}]]

set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$used_area / $core_area}]
record placed_utilization [expr {$placed >= $placed_floor && $placed <= $placed_ceiling}] \
    [format "%.1f%% of the core before tree and hold buffers (allowed %.0f to %.0f)" \
        [expr {100 * $placed}] [expr {100 * $placed_floor}] [expr {100 * $placed_ceiling}]]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Side of its box on which a macro's signal pins lie, as placed
proc facing {inst} {
    set box [$inst getBBox]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin [$iterm getBBox]
            lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
            lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
        }
    }
    set margin_x [expr {0.1 * [$box getDX]}]
    set margin_y [expr {0.1 * [$box getDY]}]
    if {[tcl::mathfunc::max {*}$xs] < [$box xMin] + $margin_x} { return W }
    if {[tcl::mathfunc::min {*}$xs] > [$box xMax] - $margin_x} { return E }
    if {[tcl::mathfunc::max {*}$ys] < [$box yMin] + $margin_y} { return S }
    if {[tcl::mathfunc::min {*}$ys] > [$box yMax] - $margin_y} { return N }
    return none
}

# Each macro stands upright, in an orientation in which the detailed
# router finds an access point on every pin. A fakeram turned by 90
# degrees has none on some pins.
#   name          master            pins orient band
set macro_plan {
    u_hist_l0_s0  fakeram_256x64    E    MY     west
    u_hist_l0_s1  fakeram_256x64    E    MY     west
    u_hist_l1_s0  fakeram_256x64    E    MY     west
    u_hist_l1_s1  fakeram_256x64    E    MY     west
    u_chist       fakeram7_128x64   E    MY     centre_west
    u_tok_b0      fakeram7_2048x39  E    MY     token_west
    u_tok_b1      fakeram7_2048x39  W    R0     token_east
    u_freq        fakeram_256x64    W    R0     centre_east
    u_alias       fakeram7_256x32   W    R0     centre_east
    u_obuf_0      fakeram_256x128   W    R0     east
    u_obuf_1      fakeram_256x128   W    R0     east
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
record macro_count [expr {[llength $macros] == 11}] "[llength $macros] macros (11 planned)"

# Bands as fractions of the core width, for the centre of each macro
set bands {
    centre_west {0.167 0.40}
    token_west  {0.40  0.50}
    token_east  {0.50  0.60}
    centre_east {0.60  0.833}
}
set edge_tolerance [expr {$macro_halo + 0.5}]
set columns {}
set rows {}
set flush {}

foreach {name master_name side orient band} $macro_plan {
    set found {}
    foreach inst $macros {
        if {[regexp "^${name}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        record macro_$name 0 "[llength $found] instances named ${name}.u_macro"
        continue
    }
    set inst [lindex $found 0]
    set problems {}
    if {[[$inst getMaster] getName] ne $master_name} {
        lappend problems "master [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ne $orient} {
        lappend problems "orientation [$inst getOrient], not $orient"
    }
    set actual [facing $inst]
    if {$actual ne $side} {
        lappend problems "pins face $actual"
    }

    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {$y1 - $y0 <= $x1 - $x0} {
        lappend problems "not upright"
    }
    set position [expr {(($x0 + $x1) / 2.0 - $core_llx) / $core_width}]
    switch $band {
        west    { set in_band [expr {$x0 - $core_llx <= $edge_tolerance}] }
        east    { set in_band [expr {$core_urx - $x1 <= $edge_tolerance}] }
        default {
            lassign [dict get $bands $band] low high
            set in_band [expr {$position >= $low && $position < $high}]
        }
    }
    if {!$in_band} {
        lappend problems [format "not in the %s band (centre at %.2f of the width)" $band $position]
    }
    dict lappend columns $band [format %.2f $x0]
    dict lappend rows $band [format %.2f $y0]
    if {[string match token_* $band] && $y0 - $core_lly > $edge_tolerance} {
        lappend problems "not on the south edge"
    }
    if {$band in {west east} || [string match token_* $band]} {
        lappend flush [list $x0 $y0 $x1 $y1]
    }
    record macro_$name [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems ", "] : [format "%s, pins %s, %s, at (%.2f, %.2f)" $orient $actual $band $x0 $y0]}]
}

foreach {band label count} {west histogram_column 4 east output_column 2} {
    set x_count [llength [lsort -unique [dict get $columns $band]]]
    set y_count [llength [lsort -unique [dict get $rows $band]]]
    record $label [expr {$x_count == 1 && $y_count == $count}] \
        "$x_count column, $y_count of $count macros stacked"
}

# ----------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------

set halo_dbu [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_outs [list \
        [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend intruders [$inst getName]
            break
        }
    }
}
record macro_halos [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside the $macro_halo um halos [lrange $intruders 0 4]"

set short_rows 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < 14.0} {
        incr short_rows
    }
}
record short_rows [expr {$short_rows == 0}] "$short_rows rows under 14 um"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_plan {
    {tok_* rst_core_n}          W
    {out_* clk_out rst_out_n}   E
    {clk_core}                  N
    {scan_*}                    S
}

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set misplaced {}
set blocked {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    foreach {patterns expected} $pin_plan {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $expected
            }
        }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || [llength $pins] == 0} {
        lappend misplaced "$name (no side)"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x0 [um [$box xMin]]
            set y0 [um [$box yMin]]
            set x1 [um [$box xMax]]
            set y1 [um [$box yMax]]
            switch $side {
                W { set ok [expr {$x0 <= 0.001}] }
                E { set ok [expr {$x1 >= $die_width - 0.001}] }
                N { set ok [expr {$y1 >= $die_height - 0.001 && $x1 < 0.1 * $die_width}] }
                S { set ok [expr {$y0 <= 0.001}] }
            }
            if {!$ok || $layer in {M8 M9}} {
                lappend misplaced "$name ($layer [format %.1f,%.1f $x0 $y0])"
            }

            # A pin must not enter the core against a macro that stands on its edge
            foreach macro_box $flush {
                lassign $macro_box mx0 my0 mx1 my1
                switch $side {
                    W { set hit [expr {$mx0 - $core_llx <= $edge_tolerance && $y1 > $my0 && $y0 < $my1}] }
                    E { set hit [expr {$core_urx - $mx1 <= $edge_tolerance && $y1 > $my0 && $y0 < $my1}] }
                    N { set hit [expr {$core_ury - $my1 <= $edge_tolerance && $x1 > $mx0 && $x0 < $mx1}] }
                    S { set hit [expr {$my0 - $core_lly <= $edge_tolerance && $x1 > $mx0 && $x0 < $mx1}] }
                }
                if {$hit} {
                    lappend blocked $name
                }
            }
        }
    }
    incr checked
}
record pin_sides [expr {[llength $misplaced] == 0 && $checked > 0}] \
    "$checked ports, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
record pin_entry [expr {[llength $blocked] == 0 && $checked > 0}] \
    "[llength $blocked] ports against a macro on their edge [lrange $blocked 0 4]"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set max_layer [$block getMaxRoutingLayer]
set min_layer [$block getMinRoutingLayer]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
set min_name [expr {$min_layer > 0 ? [[$tech findRoutingLayer $min_layer] getName] : "unset"}]
set limit [[$tech findLayer $top_signal_layer] getRoutingLevel]
record signal_layers [expr {$max_layer > 0 && $max_layer <= $limit && $min_layer >= 1}] \
    "signal routing $min_name to $max_name (M1 to $top_signal_layer allowed)"

# Signal routing is not read here, so a routed database fails rather
# than passing unread
set high_signal 0
set routed_nets 0
set power_layers {}
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$special} {
                dict set power_layers $layer 1
            } elseif {$layer in {M8 M9}} {
                incr high_signal
            }
        }
    }
    if {!$special && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
record power_layers [expr {[dict exists $power_layers M8] && [dict exists $power_layers M9] && $high_signal == 0}] \
    "supply straps on [lsort [dict keys $power_layers]], $high_signal signal shapes on M8 or M9"
record unrouted [expr {$routed_nets == 0}] "$routed_nets signal nets carry wiring"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Clock port behind a pin, through clock gates, buffers and inverters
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

# Chain sinks of a net, through repair buffers only
proc chain_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master_name] && $pin eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {[string match DLL* $master_name] && $pin eq "D"} {
                lappend sinks [list latch $inst]
            } elseif {[string match BUF* $master_name]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $sinks
}

# Port behind a pin through repair buffers, remembered per net because
# the scan_en tree is many buffers deep
set enable_roots {}
proc enable_root {iterm} {
    global enable_roots
    set net [$iterm getNet]
    set walked {}
    set root ""
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        set name [$net getName]
        if {[dict exists $enable_roots $name]} {
            set root [dict get $enable_roots $name]
            break
        }
        lappend walked $name
        if {[llength [$net getBTerms]] > 0} {
            set root [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    foreach name $walked {
        dict set enable_roots $name $root
    }
    return $root
}

set scan_flops {}
set bad_enable 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
        if {[enable_root [$inst findITerm SE]] ne "scan_en"} {
            incr bad_enable
        }
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
record scan_enable [expr {$bad_enable == 0 && [dict size $scan_flops] > 0 && $plain_flops == 0}] \
    "[dict size $scan_flops] scan flops, $bad_enable not enabled from scan_en, $plain_flops without scan"

set lengths {}
set crossings 0
set unlatched 0
set stray_latches 0
set foreign_ends 0
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    set first_clock ""
    set last_clock ""
    set pending_latch ""
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            set end "branches into [llength $sinks] chain inputs"
            break
        }
        lassign [lindex $sinks 0] kind target
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {$kind eq "latch"} {
            set pending_latch [clock_root [$target findITerm CLK]]
            set net [[$target findITerm Q] getNet]
            continue
        }
        set name [$target getName]
        if {[dict get $scan_flops $name]} {
            set end "loops at $name"
            break
        }
        dict set scan_flops $name 1
        set clock [clock_root [$target findITerm CLK]]
        if {$last_clock ne "" && $clock ne $last_clock} {
            incr crossings
            if {$pending_latch ne $last_clock} {
                incr unlatched
            }
        } elseif {$pending_latch ne ""} {
            incr stray_latches
        }
        set pending_latch ""
        if {$first_clock eq ""} {
            set first_clock $clock
        }
        set last_clock $clock
        incr length
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            set end "open QN at $name"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends at '$end'"
    }
    if {$first_clock ne "clk_core" || $last_clock ne "clk_core"} {
        incr foreign_ends
    }
    lappend lengths $length
}

set unchained 0
dict for {name seen} $scan_flops {
    if {!$seen} {
        incr unchained
    }
}
record scan_chains [expr {[llength $broken] == 0 && $unchained == 0}] \
    "$chain_count chains traced, $unchained scan flops on no chain [lrange $broken 0 2]"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
record chain_lengths [expr {$spread <= 1}] "lengths $lengths"
record lockup_latches [expr {$unlatched == 0 && $stray_latches == 0}] \
    "$crossings domain crossings, $unlatched without a lockup latch, $stray_latches latches elsewhere"
record chain_ends [expr {$foreign_ends == 0}] "$foreign_ends chains start or end off clk_core"

finish
