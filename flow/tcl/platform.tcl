# ----------------------------------------------------------------------
# platform.tcl  ASAP7 views, parasitics and shared stage settings
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set num_threads  [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

set_thread_count $num_threads
suppress_message STA 1212

# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------

set macro_masters {
    fakeram_256x64
    fakeram7_2048x39
    fakeram7_128x64
    fakeram7_256x32
    fakeram_256x128
}

# Vt flavours named in a netlist file (R is always kept for taps and scan)
proc netlist_flavours {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set flavours {R}
    foreach {match flavour} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $text] {
        if {$flavour ni $flavours} {
            lappend flavours $flavour
        }
    }
    return $flavours
}

proc db_flavours {} {
    set flavours {R}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour] && $flavour ni $flavours} {
                lappend flavours $flavour
            }
        }
    }
    return $flavours
}

proc read_kit_lefs {flavours} {
    global platform_dir macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
}

# Liberty files of one corner (SS, TT or FF), cells first, then macros
proc kit_liberty_files {corner flavours} {
    global platform_dir macro_masters
    set files {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    foreach master $macro_masters {
        lappend files $platform_dir/lib/NLDM/$master.lib
    }
    return $files
}

# Slow corner only: SS, 0.63 V, 100 C, with no corner defined
proc read_kit_liberty {flavours} {
    foreach file [kit_liberty_files SS $flavours] {
        read_liberty $file
    }
}

# One corner of those that define_corners named
proc read_corner_liberty {corner flavours} {
    foreach file [kit_liberty_files $corner $flavours] {
        read_liberty -corner $corner $file
    }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

proc set_kit_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl

    # The platform's clock wire estimate of 51 ohm/um is far above M5's
    # 19 ohm/um, where the tree is routed.
    set_wire_rc -clock -layer M5

    # The kit gives M8 and M9 no resistance, which stops the drop analysis
    # (PSM-0021). Values are the extraction rules'.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ----------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------

proc set_kit_dont_use {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
}

proc stage_dir {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    return $build_dir/$stage
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# An SDC object that matches nothing is an error here, not a warning
proc read_constraints {path} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $path} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error $message
    }
    set unmatched [regexp -all -line -inline {^.*(not found|no valid objects).*$} $text]
    if {[llength $unmatched] > 0} {
        error "$path: [llength $unmatched] constraints match nothing"
    }
}

# check_setup also lists endpoints that only a set_max_delay bounds, such
# as the first stage of a reset synchronizer, because they have no hold
# check. An endpoint counts as constrained here when a timed path reaches it.
proc stop_on_unconstrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set open {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning*" $name]} {
            continue
        }
        set pins [get_pins -quiet $name]
        if {[llength $pins] == 0} {
            set pins [get_ports -quiet $name]
        }
        set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
        if {[llength $paths] > 0 && [[lindex $paths 0] slack] < 1e30} {
            puts "bounded by a path delay exception: $name"
            continue
        }
        lappend open $name
    }
    if {[llength $open] > 0} {
        error "[llength $open] unconstrained endpoints: [lrange $open 0 9]"
    }
}
