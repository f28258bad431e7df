# ----------------------------------------------------------------------
# scan_mode_settle.tcl  Settling time of scan_mode at the clock gates
# ----------------------------------------------------------------------

# scan_mode is constant in both modes, so no sign-off path times its
# buffer chains. This check times every path from it, to the clock
# gates' enables, the reset multiplexers and all they feed, against one
# tester period, and fails on negative slack.

source [file dirname [info script]]/../flow/tcl/platform.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set corner    [setting CORNER SS]
set db_file   [setting CHECK_DB $build_dir/final/quarto_ans.odb]
set spef_file [setting CLOCK_SPEF $build_dir/final/quarto_ans.spef]
set sdc_file  [setting SHIFT_SDC constraints/shift.sdc]

foreach file [list $db_file $sdc_file $spef_file] {
    if {![file exists $file]} {
        error "scan_mode_settle: $file is missing"
    }
}
# A SPEF extracted from another database belongs to another layout
source [file dirname [info script]]/spef_source.tcl
set problem [spef_source_problem $spef_file $db_file]
if {$problem ne ""} {
    error "scan_mode_settle: $problem"
}
if {$corner ni {SS TT FF}} {
    error "scan_mode_settle: CORNER is '$corner', not SS, TT or FF"
}

read_db $db_file
foreach file [kit_liberty_files $corner [db_flavours]] {
    read_liberty $file
}
set_kit_parasitics
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# The edge leaves the pin at time 0 of the tester clock. scan_en is
# released too, because at 1 it blocks every flip-flop's D input.
unset_case_analysis [get_ports scan_en]
set input_delay [setting SCAN_MODE_INPUT_DELAY_PS 0]
unset_case_analysis [get_ports scan_mode]
set_input_delay $input_delay -clock clk_shift [get_ports scan_mode]

proc latest_arrival {pin} {
    set latest ""
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "scan_mode_settle: [get_full_name $pin] $property is '$value'"
        }
        if {$latest eq "" || $value > $latest} {
            set latest $value
        }
    }
    return $latest
}

set gates 0
set worst_gate -1
set worst_gate_pin ""
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {![string match ICG* $cell]} {
        continue
    }
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == SE"]
    if {[llength $pin] != 1} {
        error "scan_mode_settle: [get_full_name $inst] ($cell) has no SE pin"
    }
    incr gates
    set arrival [latest_arrival $pin]
    if {$arrival > $worst_gate} {
        set worst_gate $arrival
        set worst_gate_pin [get_full_name $pin]
    }
}
if {$gates == 0} {
    error "scan_mode_settle: no clock gate found"
}

# The arrival at a pin is the latest from any start point, so the latest
# gate's enable must start at scan_mode alone
set starts {}
foreach start [get_fanin -to [get_pins $worst_gate_pin] -startpoints_only -flat] {
    lappend starts [get_full_name $start]
}
if {$starts ne "scan_mode"} {
    error "scan_mode_settle: $worst_gate_pin starts at '$starts', not scan_mode alone"
}

puts [format "scan_mode_settle corner %s clock gates %d" $corner $gates]
puts [format "scan_mode_settle latest clock gate SE %.1f ps at %s" $worst_gate $worst_gate_pin]

# Every endpoint from scan_mode
set endpoints 0
set worst_slack ""
set worst_end ""
foreach path [find_timing_paths -from [get_ports scan_mode] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    incr endpoints
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        error "scan_mode_settle: slack '$slack' at [get_full_name [get_property $path endpoint]]"
    }
    if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_end [get_full_name [get_property $path endpoint]]
    }
}
if {$endpoints < $gates} {
    error "scan_mode_settle: $endpoints endpoints from scan_mode, fewer than the $gates clock gates"
}
set verdict [expr {$worst_slack >= 0 ? "PASS" : "FAIL"}]
puts [format "scan_mode_settle %s worst setup slack %.1f ps at %s over %d endpoints, input delay %s ps, tester period" \
    $verdict $worst_slack $worst_end $endpoints $input_delay]
if {$verdict eq "FAIL"} {
    exit 1
}
