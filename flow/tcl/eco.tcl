# ----------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# ----------------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set in_dir   $build_dir/route
set out_dir  [stage_dir eco]

# ----------------------------------------------------------------------
# Design, corners and extracted parasitics
# ----------------------------------------------------------------------

read_db $in_dir/quarto_ans.odb
define_corners SS FF
set flavours [db_flavours]
read_corner_liberty SS $flavours
read_corner_liberty FF $flavours
set_kit_parasitics
set_kit_dont_use
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# Every net keeps its extracted parasitics. The placement estimate is made
# after the threshold voltage swaps and the start of the incremental route
# (below). Made here, it stopped repair_design on EST-0104 (R16c).
read_spef -corner SS $in_dir/quarto_ans.spef
read_spef -corner FF $in_dir/quarto_ans.spef

set block [ord::get_db_block]

proc net_pins {} {
    global block
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# The routed wiring of every net as the DEF gives it, from its first
# + ROUTED, + FIXED, + COVER or + NOSHIELD part to the end, with a flag for
# USE CLOCK, keyed by the name as written. The database's wire length
# cannot serve: getLength returns a pointer in Tcl, whose text differs on
# every call, which listed all 114,036 nets of R16c as changed. A file
# without its END NETS line, or whose count of nets differs from its NETS
# line, stops the stage (review finding W7).
proc def_wiring {file} {
    set wiring {}
    set chan [open $file r]
    set in_nets 0
    set ended 0
    set declared -1
    set count 0
    set name ""
    set clock 0
    set routed ""
    while {[gets $chan line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS\s+(\d+)\s*;} $line -> declared]} {
                set in_nets 1
            }
            continue
        }
        if {[string match "END NETS*" $line]} {
            set ended 1
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> next]} {
            if {$name ne ""} {
                dict set wiring $name [list $clock $routed]
            }
            set name $next
            incr count
            set clock 0
            set routed ""
        }
        if {$name eq ""} {
            continue
        }
        if {[string first "+ USE CLOCK" $line] >= 0} {
            set clock 1
        }
        if {$routed eq ""} {
            set at -1
            foreach keyword {ROUTED FIXED COVER NOSHIELD} {
                set found [string first "+ $keyword" $line]
                if {$found >= 0 && ($at < 0 || $found < $at)} {
                    set at $found
                }
            }
            if {$at >= 0} {
                append routed [string range $line $at end] "\n"
            }
        } else {
            append routed $line "\n"
        }
    }
    close $chan
    if {!$in_nets} {
        error "def_wiring: no NETS section in $file"
    }
    if {!$ended} {
        error "def_wiring: $file ends without END NETS"
    }
    if {$name ne ""} {
        dict set wiring $name [list $clock $routed]
    }
    if {$count != $declared || [dict size $wiring] != $count} {
        error "def_wiring: $file declares $declared nets, has $count entries and [dict size $wiring] names"
    }
    return $wiring
}

proc slew_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    return [regexp -all -line {\(VIOLATED\)} $text]
}

set setup_before [sta::worst_slack -max -scene SS]
set hold_before  [sta::worst_slack -min -scene FF]
set slew_before  [slew_violations]
puts [format "Routed: setup WNS %.1f ps (SS), hold WNS %.1f ps (FF), %d slew or load violations" \
    $setup_before $hold_before $slew_before]

# ----------------------------------------------------------------------
# Hold by threshold voltage
# ----------------------------------------------------------------------

# A hold miss that is left after routing (R16: -6.4 ps at FF) is closed
# by moving cells of its path to a slower threshold voltage, SLVT to LVT
# to RVT. The flavours of a cell share one layout, so no wire changes and
# no detailed route is needed. A swap stays only where it raises the
# endpoint's hold slack and setup through the cell keeps hold_setup_keep
# at SS. Clock tree cells and clock gates are never swapped.
set hold_target     5.0
set hold_setup_keep 15.0
set db [ord::get_db]

proc slower_master {master} {
    global db
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour]} {
        return NULL
    }
    set next [dict get {SL L L R} $flavour]
    return [$db findMaster ${base}_ASAP7_75t_$next]
}

proc pin_setup_slack {pin} {
    set slack [get_property $pin slack_max]
    return [expr {$slack eq "" || $slack eq "INF" ? 1e6 : $slack}]
}

set vt_swaps {}
for {set round 1} {$round <= 20} {incr round} {

    # Path objects go stale at the first swap, so each path is read into
    # names first
    set misses {}
    foreach path [find_timing_paths -path_delay min -scene FF -slack_max $hold_target \
            -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set pins {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend pins [get_full_name $pin]
            }
        }
        lappend misses [list $endpoint [get_property $path slack] $pins]
    }
    if {[llength $misses] == 0} {
        break
    }

    set swapped_in_round 0
    foreach miss $misses {
        lassign $miss endpoint slack pins
        if {[llength [get_pins -quiet $endpoint]] == 0} {
            continue
        }
        set slack [get_property [get_pins $endpoint] slack_min]
        if {$slack >= $hold_target} {
            continue
        }

        # Cells of the data path with the most setup slack first, and the
        # endpoint's own flip-flop, whose hold time changes with its
        # flavour
        set candidates {}
        lappend pins [get_full_name [lindex [get_pins -of_objects [get_cells -of_objects [get_pins $endpoint]] -filter "direction == output"] 0]]
        foreach pin_name $pins {
            set pin [get_pins $pin_name]
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            set clock_cell 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set clock_cell 1
                }
            }
            if {$clock_cell || [slower_master [$inst getMaster]] eq "NULL"} {
                continue
            }
            set setup_slack 1e6
            foreach inst_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
                set setup_slack [expr {min($setup_slack, [pin_setup_slack $inst_pin])}]
            }
            lappend candidates [list $setup_slack $inst $pin_name]
        }
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            lassign $candidate setup_slack inst pin_name
            if {$setup_slack < $hold_setup_keep} {
                break
            }
            set master [$inst getMaster]
            $inst swapMaster [slower_master $master]
            set new_slack [get_property [get_pins $endpoint] slack_min]
            set setup_slack 1e6
            foreach inst_pin [get_pins -of_objects [get_cells -of_objects [get_pins $pin_name]]] {
                set setup_slack [expr {min($setup_slack, [pin_setup_slack $inst_pin])}]
            }
            if {$setup_slack < $hold_setup_keep || $new_slack <= $slack} {
                $inst swapMaster $master
                continue
            }
            lappend vt_swaps [list [$inst getName] [$master getName] [[$inst getMaster] getName]]
            incr swapped_in_round
            set slack $new_slack
            if {$slack >= $hold_target} {
                break
            }
        }
    }
    puts [format "Hold Vt swap round %d: %d endpoints under %.1f ps, %d cells swapped, hold WNS %.1f ps (FF), setup WNS %.1f ps (SS)" \
        $round [llength $misses] $hold_target $swapped_in_round \
        [sta::worst_slack -min -scene FF] [sta::worst_slack -max -scene SS]]
    if {$swapped_in_round == 0} {
        break
    }
}
set file [open $out_dir/vt_swaps.txt w]
foreach swap $vt_swaps {
    puts $file [join $swap "  "]
}
close $file

# ----------------------------------------------------------------------
# Routing faults
# ----------------------------------------------------------------------

# Sign-off's rule check can find a spacing fault that the router did not
# count (R15b: one M3 corner spacing between a clock leaf net and a scan
# enable net). Its lines are copied into flow/routing_faults.txt, and a
# signal net of each entry is routed again with a small blockage on the
# fault's layer at the fault, so that the router cannot lay the same
# corner there. A clock net is routed again only when the entry names no
# signal net. The route stage does not repeat bit for bit from another
# checkout (R17), so a group of entries applies only where the route's
# input hash and the digest of its DEF, written with the database, match.
set fault_file flow/routing_faults.txt
set route_stamps [glob -nocomplain -directory $in_dir inputs-*.stamp]
if {[llength $route_stamps] != 1} {
    error "$in_dir holds [llength $route_stamps] input stamps, not one"
}
regexp {inputs-(\S+)\.stamp$} [lindex $route_stamps 0] -> route_hash
if {![file exists $in_dir/quarto_ans.def]} {
    error "$in_dir/quarto_ans.def is missing"
}
set line [exec sha256sum $in_dir/quarto_ans.def]
if {![regexp {^([0-9a-f]{16})[0-9a-f]{48}\s} $line -> route_def_digest]} {
    error "sha256sum $in_dir/quarto_ans.def gave '$line'"
}
puts "ECO: routed database of route $route_hash, DEF digest $route_def_digest"
set faults {}
set faults_other 0
set fault_group ""
set fault_applies 0
set file [open $fault_file]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[regexp {^route (\S+)(.*)$} $line -> fault_route rest]} {
        if {![regexp {^ def ([0-9a-f]{16})$} $rest -> fault_def]} {
            error "$fault_file: a route line needs the route's input hash and 'def DIGEST': $line"
        }
        set fault_group "route $fault_route def $fault_def"
        set fault_applies [expr {$fault_route eq $route_hash && $fault_def eq $route_def_digest}]
        continue
    }
    if {![regexp {^(.+)/(\S+): (.+) at (-?[0-9.]+) (-?[0-9.]+) um$} $line -> rule layer names x y]} {
        error "$fault_file: unread line: $line"
    }
    if {$fault_group eq ""} {
        error "$fault_file: fault before the first route line: $line"
    }
    if {!$fault_applies} {
        puts "ECO: left out, found on $fault_group: $line"
        incr faults_other
        continue
    }
    set names [split [string map {" and " "\n"} $names] "\n"]
    lappend faults [list $rule $layer $names $x $y]
}
close $file
puts "ECO: [llength $faults] routing faults of this routed database and $faults_other of others listed in $fault_file"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# A clean routed database with no listed fault passes through unchanged.
# ECO_SKIP=1 leaves out the timing repair (run R11: the ECO's detailed
# route kept 23 violations through all its iterations).
set changed_nets {}
set eco_skip [expr {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP) eq "1"}]
if {$eco_skip} {
    puts "ECO: timing repair skipped (ECO_SKIP=1)"
}
set timing_repair [expr {!$eco_skip && ($setup_before < 0 || $hold_before < 0 || $slew_before > 0)}]
set blockages {}
set rewired {}
set rewired_clock {}
file delete -force $out_dir/before_reroute.def
if {$timing_repair || [llength $faults] > 0} {
    write_def $out_dir/before_reroute.def
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins_before [net_pins]

    set_routing_layers -signal M2-M7 -clock M6-M7
    global_route -start_incremental

    if {$timing_repair} {
        # Nets that repair creates or changes get the placement estimate,
        # and every other net its extracted parasitics again
        estimate_parasitics -placement
        read_spef -corner SS $in_dir/quarto_ans.spef
        read_spef -corner FF $in_dir/quarto_ans.spef

        # Pin swaps, clones and buffer removal would change the wiring of
        # cells that stay in place, so repair only sizes cells and adds
        # buffers. A few picoseconds in hand cover the difference between the
        # placement estimate on the new wires and their extraction.
        set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
        repair_design
        repair_timing -setup -setup_margin 5 -repair_tns 100 {*}$repair_options -verbose
        repair_timing -hold -hold_margin 5 -setup_margin 0 {*}$repair_options -verbose

        # Only new and resized cells move in legalization
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set_placement_padding -global -left 1 -right 1
        detailed_placement
        set_placement_padding -global -left 0 -right 0
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose

        # Every net on a new, resized or moved cell, and every net whose pins
        # changed, is routed again
        dict for {name pins} [net_pins] {
            if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
                dict set changed_nets $name [$block findNet $name]
            }
        }
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
            if {[dict exists $before $name] && [dict get $before $name] eq $now} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    dict set changed_nets [$net getName] $net
                }
            }
        }
    }

    # The database writes a bracket in a net name as \[, the sign-off
    # lines without the backslash
    set nets_by_name {}
    if {[llength $faults] > 0} {
        foreach net [$block getNets] {
            dict set nets_by_name [string map {\\ {}} [$net getName]] $net
        }
    }
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {round(0.03 * $dbu)}]
    foreach fault $faults {
        lassign $fault rule layer_name names x y
        set chosen ""
        foreach type {SIGNAL CLOCK} {
            foreach name $names {
                if {[string match inst:* $name]} {
                    continue
                }
                if {![dict exists $nets_by_name $name]} {
                    error "routing fault $rule at $x $y: no net $name"
                }
                set net [dict get $nets_by_name $name]
                if {$chosen eq "" && [$net getSigType] eq $type} {
                    set chosen $net
                }
            }
        }
        if {$chosen eq ""} {
            error "routing fault $rule at $x $y: no signal or clock net among $names"
        }
        dict set changed_nets [$chosen getName] $chosen
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "routing fault $rule at $x $y: no layer $layer_name"
        }
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        lappend blockages [odb::dbObstruction_create $block $layer \
            [expr {$cx - $reach}] [expr {$cy - $reach}] [expr {$cx + $reach}] [expr {$cy + $reach}]]
        puts "ECO: $rule on $layer_name at $x $y um: [$chosen getName] routed again"
    }

    foreach net [dict values $changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $changed_nets] nets to route again"

    global_route -end_incremental
    global_connect

    # On a routed block the router can stop on a pin of a cell that the
    # ECO did not touch, finding no access point for it (DRT-1231, run R10).
    # The wires of every net on that cell are destroyed and the route is
    # run again. After three such rounds every signal wire is destroyed
    # and the whole block is routed again on its guides.
    set drc_file $out_dir/eco_drc.rpt
    set_thread_count [expr {min($num_threads, 6)}]
    set attempt 0
    while {[catch {tee -variable dr_log [list detailed_route -output_drc $drc_file -verbose 1]} message]} {
        incr attempt
        if {$attempt > 4 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $dr_log -> inst_name]} {
            error "ECO detailed route, attempt $attempt: $message"
        }
        if {$attempt == 4} {
            set count 0
            foreach net [$block getNets] {
                if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    dict set changed_nets [$net getName] $net
                    incr count
                }
            }
            puts "ECO: DRT-1231 on $inst_name after three rounds; wires of all $count signal and clock nets destroyed"
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "ECO detailed route: no instance $inst_name after: $message"
        }
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                dict set changed_nets [$net getName] $net
                incr count
            }
        }
        puts "ECO: DRT-1231 on $inst_name, attempt $attempt; wires of its $count nets destroyed"
    }

    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }

} else {
    set drc_file ""
}

write_db  $out_dir/quarto_ans.odb
write_def $out_dir/quarto_ans.def

# The router also moves wires of nets that it was not asked to route
# (R15c: 18 nets for one, 13 of them clock nets, by a compare of the two
# DEF files), so every net whose DEF wiring differs is listed, and a net
# in only one of the two files counts as changed. Every net routed again
# that has two or more terminals must have wiring in the DEF after the
# route. A net can be routed again the same way, so such nets are only
# reported.
if {$drc_file ne ""} {
    set wires_before [def_wiring $out_dir/before_reroute.def]
    set wires_after  [def_wiring $out_dir/quarto_ans.def]
    set names [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]]
    foreach name $names {
        set signature_before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
        set signature_after  [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : ""}]
        if {$signature_before ne $signature_after} {
            lappend rewired $name
            if {"1" in [list [lindex $signature_before 0] [lindex $signature_after 0]]} {
                lappend rewired_clock $name
            }
        }
    }
    unset wires_before
    set rewired_set {}
    foreach name $rewired {
        dict set rewired_set $name 1
    }
    set unchanged_again {}
    dict for {name net} $changed_nets {
        set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terminals >= 2 && (![dict exists $wires_after $name] || [lindex [dict get $wires_after $name] 1] eq "")} {
            error "ECO: net $name was routed again but has no wiring in $out_dir/quarto_ans.def"
        }
        if {![dict exists $rewired_set $name]} {
            lappend unchanged_again $name
        }
    }
    file delete $out_dir/before_reroute.def
    puts "ECO: wiring changed on [llength $rewired] nets, [llength $rewired_clock] of them clock nets"
    puts "ECO: nets with changed wiring: $rewired"
    puts "ECO: clock nets with changed wiring: $rewired_clock"
    puts "ECO: [llength $unchanged_again] nets routed again with the same wiring, the first 100: [lrange $unchanged_again 0 99]"
}

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

file delete -force $out_dir/quarto_ans.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/quarto_ans.spef
if {![file exists $out_dir/quarto_ans.spef]} {
    error "no SPEF written: the database has no routed wires to extract"
}
read_spef -corner SS $out_dir/quarto_ans.spef
read_spef -corner FF $out_dir/quarto_ans.spef

set report_file $out_dir/timing_func.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_file
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

set markers 0
if {$drc_file ne ""} {
    if {![file exists $drc_file]} {
        error "ECO detailed route wrote no violation report $drc_file"
    }
    set file [open $drc_file]
    while {[gets $file line] >= 0} {
        if {[string match "*violation type*" $line]} {
            incr markers
        }
    }
    close $file
}

set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-32s %10.1f ps" "Setup WNS before (func, SS)" $setup_before]
puts $summary [format "%-32s %10.1f ps" "Hold WNS before (func, FF)" $hold_before]
puts $summary [format "%-32s %10d" "Slew or load violations before" $slew_before]
puts $summary [format "%-32s %10.1f ps" "Setup WNS (func, SS)" [sta::worst_slack -max -scene SS]]
puts $summary [format "%-32s %10.1f ps" "Setup TNS (func, SS)" [sta::total_negative_slack -max -scene SS]]
puts $summary [format "%-32s %10.1f ps" "Hold WNS (func, SS)" [sta::worst_slack -min -scene SS]]
puts $summary [format "%-32s %10.1f ps" "Hold WNS (func, FF)" [sta::worst_slack -min -scene FF]]
puts $summary [format "%-32s %10d" "Slew or load violations" [slew_violations]]
puts $summary [format "%-32s %10d" "Routing faults applied" [llength $faults]]
puts $summary [format "%-32s %10d" "Faults of other databases" $faults_other]
puts $summary [format "%-32s %10d" "Nets routed again" [dict size $changed_nets]]
puts $summary [format "%-32s %10d" "Nets with changed wiring" [llength $rewired]]
puts $summary [format "%-32s %10d" "Clock nets with changed wiring" [llength $rewired_clock]]
puts $summary [format "%-32s %10d" "Router violations" $markers]
puts $summary [format "%-32s %10s" "Timing repair skipped (ECO_SKIP)" [expr {$eco_skip ? "yes" : "no"}]]
close $summary
puts [read [set file [open $out_dir/summary.rpt]]][close $file]

if {$markers > 0} {
    error "$markers router violations left, listed in $drc_file"
}
stop_on_unconstrained
