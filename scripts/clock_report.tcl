# ----------------------------------------------------------------------
# clock_report.tcl  Clock insertion delay and skew at SS
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/tcl/platform.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set stage           [setting CLOCK_STAGE cts]
set db_file         [setting CHECK_DB $build_dir/$stage/quarto_ans.odb]
set spef_file       [setting CLOCK_SPEF ""]
set sdc_file        [setting FUNC_SDC constraints/func.sdc]
set out_dir         [setting CLOCK_OUT_DIR $build_dir/checks/clock_$stage]
set insertion_limit [setting CLOCK_INSERTION_LIMIT_PS 350.0]
set skew_limit      [setting CLOCK_SKEW_LIMIT_PS 80.0]
set clock_ports     {clk_core clk_out}

set failures 0

proc verdict {name ok text} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-24s %-4s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $text]
}

proc finish {} {
    global failures
    puts "clock_report [expr {$failures > 0 ? "FAIL" : "PASS"}] $failures checks failed"
    exit [expr {$failures > 0 ? 1 : 0}]
}

proc stop {name text} {
    verdict $name 0 $text
    finish
}

# ======================================================================
# Database, Liberty and constraints
# ======================================================================

if {$stage ni {cts route}} {
    stop inputs "CLOCK_STAGE is '$stage', not cts or route"
}
set inputs [list $db_file $sdc_file]
if {$spef_file ne ""} {
    lappend inputs $spef_file
}
foreach file $inputs {
    if {![file exists $file]} {
        stop inputs "$file is missing"
    }
}
file mkdir $out_dir

if {[catch {
    read_db $db_file
    read_kit_liberty [db_flavours]
    read_constraints $sdc_file
    set_kit_parasitics
} message]} {
    stop inputs "$db_file: $message"
}

set block [ord::get_db_block]

# ======================================================================
# Parasitics
# ======================================================================

# Clocks are propagated first, because estimate_parasitics leaves the
# nets of an ideal clock without wire load, which hid about 220 ps of
# insertion after the tree
set_propagated_clock [all_clocks]

# After the tree the wires are estimated from placement. After routing
# they come from the given SPEF, or else from extraction of the routed
# wires, and a database without routed clock wires is refused.
set routed_nets 0
foreach clock $clock_ports {
    set bterm [$block findBTerm $clock]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getWire] ne "NULL"} {
        incr routed_nets
    }
}

if {$stage eq "cts"} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} elseif {$spef_file ne ""} {
    source [file dirname [info script]]/spef_source.tcl
    set problem [spef_source_problem $spef_file $db_file]
    if {$problem ne ""} {
        stop parasitics $problem
    }
    if {[catch {read_spef $spef_file} message]} {
        stop parasitics "$spef_file: $message"
    }
    set parasitics "read from $spef_file"
} elseif {$routed_nets == [llength $clock_ports]} {
    set extracted $out_dir/quarto_ans.spef
    if {[catch {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $extracted
        read_spef $extracted
    } message]} {
        stop parasitics "extraction failed: $message"
    }
    set parasitics "extracted from the routed wires"
} else {
    stop parasitics "the clock nets of $db_file carry no routed wires and no SPEF was given"
}

# ======================================================================
# Clock tree cells
# ======================================================================

# Walk forward from each clock port through buffers, inverters and clock
# gates. Every instance passed through is a tree cell. Every other load
# is a sink or a stray load of the clock. Database names escape brackets
# with a backslash and the timer's names do not, so sinks are kept in the
# timer's form.
set tree_cells {}
set walked_sinks {}
set stray_loads {}

foreach clock $clock_ports {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop tree "no net on clock port $clock"
    }
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1

        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            set name   [$inst getName]

            if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
                set output Y
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set output GCLK
            } elseif {[string match {SDF*} $master] || [string match {DFF*} $master]
                      || [string match {DLL*} $master] || [string match {DHL*} $master]
                      || [[$inst getMaster] isBlock]} {
                dict set walked_sinks [string map {\\ {}} $name]/$pin $clock
                continue
            } else {
                lappend stray_loads "$name/$pin ($master)"
                continue
            }

            if {[dict exists $tree_cells $name] && [lindex [dict get $tree_cells $name] 1] ne $clock} {
                stop tree "$name is on the trees of both clocks"
            }
            dict set tree_cells $name [list $master $clock]
            set output_net [[$inst findITerm $output] getNet]
            if {$output_net ne "NULL"} {
                lappend pending $output_net
            }
        }
    }
}

# After routing every net of the tree must carry parasitics
if {$stage eq "route"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found [0-9]+ unannotated drivers} $text]} {
        stop parasitics "report_parasitic_annotation gave no count"
    }

    set drivers {}
    foreach clock $clock_ports {
        dict set drivers $clock 1
    }
    dict for {name entry} $tree_cells {
        set output [expr {[string match ICG* [lindex $entry 0]] ? "GCLK" : "Y"}]
        dict set drivers [string map {\\ {}} $name]/$output 1
    }

    set bare {}
    foreach line [split $text "\n"] {
        if {[dict exists $drivers [string trim $line]]} {
            lappend bare [string trim $line]
        }
    }
    if {[llength $bare] > 0} {
        stop parasitics "[llength $bare] clock nets carry no parasitics, such as [lrange $bare 0 4]"
    }
}

set cell_file [open $out_dir/clock_cells.txt w]
puts $cell_file "# Generated by scripts/clock_report.tcl from $db_file"
puts $cell_file "# instance master clock"
foreach name [lsort [dict keys $tree_cells]] {
    lassign [dict get $tree_cells $name] master clock
    puts $cell_file "$name $master $clock"
}
close $cell_file

# ======================================================================
# Sinks
# ======================================================================

# Register clock pins from the timer, and each macro's Liberty clock pin,
# which the timer may list among the registers already
set sink_pins {}
set sink_names {}
foreach pin [all_registers -clock_pins] {
    lappend sink_pins $pin
    dict set sink_names [get_full_name $pin] 1
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set found 0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
            incr found
            if {![dict exists $sink_names [get_full_name $pin]]} {
                lappend sink_pins $pin
                dict set sink_names [get_full_name $pin] 1
            }
        }
    }
    if {$found != 1} {
        stop sinks "macro [$inst getName] has $found clock pins"
    }
}

# The latency is counted from the clock port, so any drive the SDC puts
# on the port stays out of it
set port_arrival {}
foreach clock $clock_ports {
    dict set port_arrival $clock [get_property [sta::get_port_pin [get_ports $clock]] arrival_max_rise]
}

set ps_per_unit [expr {[sta::unit_scale time] / 1e-12}]
set latencies {}
set unclocked {}
set sink_file [open $out_dir/sinks.txt w]
puts $sink_file "# Generated by scripts/clock_report.tcl from $db_file"
puts $sink_file "# sink clock late_ps early_ps (rising edge, from the port)"

foreach pin $sink_pins {
    set name   [get_full_name $pin]
    set clocks {}
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] in $clock_ports && [get_name $clock] ni $clocks} {
            lappend clocks [get_name $clock]
        }
    }
    if {[llength $clocks] != 1} {
        lappend unclocked "$name ([expr {[llength $clocks] == 0 ? "no clock" : [join $clocks ,]}])"
        continue
    }
    set clock   [lindex $clocks 0]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        lappend unclocked "$name (no arrival)"
        continue
    }
    set latency [expr {($arrival - [dict get $port_arrival $clock]) * $ps_per_unit}]
    set early   [expr {([get_property $pin arrival_min_rise] - [dict get $port_arrival $clock]) * $ps_per_unit}]
    dict lappend latencies $clock [list $latency $name $early]
    puts $sink_file [format "%s %s %.1f %.1f" $name $clock $latency $early]
    if {![dict exists $walked_sinks $name]} {
        lappend unclocked "$name (not reached by the tree walk)"
    }
}
close $sink_file

# ======================================================================
# Report
# ======================================================================

puts "Database:    $db_file"
puts "Stage:       $stage, parasitics $parasitics"
puts "Corner:      SS 0.63 V 100 C, late arrivals with the SDC's 5% derate"
puts ""

set counts {}
dict for {name entry} $tree_cells {
    lassign $entry master clock
    if {[string match ICG* $master]} {
        dict incr counts $clock,gates
    } elseif {[regexp {^(INV|CKINV)} $master]} {
        dict incr counts $clock,inverters
    } else {
        dict incr counts $clock,buffers
    }
}

puts [format "%-8s %6s %8s %8s %6s %9s %9s %9s %8s" \
    Clock Sinks Buffers Inverters Gates "Min ps" "Mean ps" "Max ps" "Skew ps"]
set summary {}
foreach clock $clock_ports {
    if {![dict exists $latencies $clock]} {
        stop sinks "clock $clock reaches no sink"
    }
    set sorted [lsort -real -index 0 [dict get $latencies $clock]]
    set low    [lindex $sorted 0]
    set high   [lindex $sorted end]
    set total  0.0
    foreach entry $sorted {
        set total [expr {$total + [lindex $entry 0]}]
    }
    set mean [expr {$total / [llength $sorted]}]
    set skew [expr {[lindex $high 0] - [lindex $low 0]}]

    set earliest [lindex [lsort -real -index 2 [dict get $latencies $clock]] 0 2]
    dict set summary $clock [list $low $high $skew [expr {[lindex $high 0] - $earliest}]]

    set cells {}
    foreach kind {buffers inverters gates} {
        lappend cells [expr {[dict exists $counts $clock,$kind] ? [dict get $counts $clock,$kind] : 0}]
    }
    puts [format "%-8s %6d %8d %8d %6d %9.1f %9.1f %9.1f %8.1f" \
        $clock [llength $sorted] {*}$cells [lindex $low 0] $mean [lindex $high 0] $skew]
}
puts ""

foreach clock $clock_ports {
    lassign [dict get $summary $clock] low high skew ocv_skew
    puts [format "%-8s earliest %-40s %7.1f ps" $clock [lindex $low 1] [lindex $low 0]]
    puts [format "%-8s latest   %-40s %7.1f ps" $clock [lindex $high 1] [lindex $high 0]]
}
puts ""

# Skew is judged between late arrivals, both with the same derate. The
# figure against the earliest early arrival adds the 5% OCV of both
# branches and is printed for comparison only.
foreach clock $clock_ports {
    lassign [dict get $summary $clock] low high skew ocv_skew
    puts [format "%-8s skew with early arrivals at the earliest sink: %.1f ps" $clock $ocv_skew]
}
puts ""

if {[llength $stray_loads] > 0} {
    puts "Note: [llength $stray_loads] clock loads are neither tree cells nor sinks: [lrange $stray_loads 0 4]"
}

set detail "[llength $sink_pins] sinks, [llength $unclocked] without exactly one clock or a tree path"
if {[llength $unclocked] > 0} {
    append detail ", such as [lrange $unclocked 0 4]"
}
verdict sinks_clocked [expr {[llength $unclocked] == 0}] $detail

foreach clock $clock_ports {
    lassign [dict get $summary $clock] low high skew
    set insertion [lindex $high 0]
    verdict insertion_$clock [expr {$insertion <= $insertion_limit}] \
        [format "%.1f ps at %s (limit %.0f ps)" $insertion [lindex $high 1] $insertion_limit]
    verdict skew_$clock [expr {$skew <= $skew_limit}] \
        [format "%.1f ps (limit %.0f ps)" $skew $skew_limit]
}

puts "Tree cells: $out_dir/clock_cells.txt, sink latencies: $out_dir/sinks.txt"
finish
