# ----------------------------------------------------------------------
# shift_skew.tcl  Shift-mode hold slack between the two clock domains
# ----------------------------------------------------------------------
#
# In shift mode both clock pins carry the one tester clock. This report
# gives, at one corner a session, the worst hold slack of the functional
# paths from clk_core registers to clk_out registers and the other way,
# on the routed database. The first is the most that the tester clock may
# reach clk_out after clk_core, the second the most that it may reach
# clk_out before clk_core, for the Quarto-ANS Integration Notes, section
# 4. It is a report, not a check: it judges nothing.
#
#   CORNER=FF CHECK_DB=build/final/quarto_ans.odb \
#   CLOCK_SPEF=build/final/quarto_ans.spef openroad -exit scripts/shift_skew.tcl

source [file dirname [info script]]/../flow/tcl/platform.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set corner    [setting CORNER FF]
set db_file   [setting CHECK_DB $build_dir/final/quarto_ans.odb]
set spef_file [setting CLOCK_SPEF $build_dir/final/quarto_ans.spef]
set sdc_file  [setting SHIFT_SDC constraints/shift.sdc]

# CLOCK_SPEF=placement estimates the wires, for a database before routing
set files [list $db_file $sdc_file]
if {$spef_file ne "placement"} {
    lappend files $spef_file
}
foreach file $files {
    if {![file exists $file]} {
        error "shift_skew: $file is missing"
    }
}
if {$corner ni {SS TT FF}} {
    error "shift_skew: CORNER is '$corner', not SS, TT or FF"
}
# A SPEF extracted from another database belongs to another layout
if {$spef_file ne "placement"} {
    source [file dirname [info script]]/spef_source.tcl
    set problem [spef_source_problem $spef_file $db_file]
    if {$problem ne ""} {
        error "shift_skew: $problem"
    }
}

read_db $db_file
foreach file [kit_liberty_files $corner [db_flavours]] {
    read_liberty $file
}
set_kit_parasitics
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $spef_file
}

# Registers and macros whose clock pins lie in the fanout of each pin,
# traced through the clock tree's buffers, inverters and clock gates in
# the database
proc domain_cells {port} {
    set block [ord::get_db_block]
    set names {}
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                dict set names [$inst getName] 1
            }
        }
    }
    return $names
}
set out_names  [domain_cells clk_out]
set core_names [domain_cells clk_core]
set out_cells  {}
set core_cells {}
dict for {name _} $out_names {
    if {![dict exists $core_names $name]} {
        lappend out_cells [get_cells $name]
    }
}
dict for {name _} $core_names {
    if {![dict exists $out_names $name]} {
        lappend core_cells [get_cells $name]
    }
}
if {[llength $out_cells] == 0 || [llength $core_cells] == 0} {
    error "shift_skew: [llength $core_cells] clk_core and [llength $out_cells] clk_out registers found"
}
puts "Registers: [llength $core_cells] on clk_core, [llength $out_cells] on clk_out"

proc worst_hold {from to} {
    set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1]
    if {[llength $paths] == 0} {
        error "shift_skew: no timed path found"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
}

lassign [worst_hold $core_cells $out_cells] late start end
puts [format "%s clk_core to clk_out hold WNS %8.1f ps  (%s -> %s): clk_out may arrive this much later" \
    $corner $late $start $end]
lassign [worst_hold $out_cells $core_cells] early start end
puts [format "%s clk_out to clk_core hold WNS %8.1f ps  (%s -> %s): clk_out may arrive this much earlier" \
    $corner $early $start $end]
