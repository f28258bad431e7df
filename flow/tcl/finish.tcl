# ----------------------------------------------------------------------
# finish.tcl  Fill, final database, GDS and hand-off views
# ----------------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set in_dir  $build_dir/eco
set out_dir [stage_dir final]

# FINISH_STEP selects the session: layout (the default), views, sdc with
# MODE and SDC, or liberty with CORNER
set step [expr {[info exists ::env(FINISH_STEP)] ? $::env(FINISH_STEP) : "layout"}]
if {$step ni {layout views sdc liberty}} {
    error "FINISH_STEP $step: expected layout, views, sdc or liberty"
}

# ======================================================================
# Layout: fill, database, DEF, GDS and picture
# ======================================================================

if {$step eq "layout"} {
    read_db $in_dir/quarto_ans.odb
    set block [ord::get_db_block]

    # Plain fillers only, in every Vt of the design, since the filler
    # placer matches each gap to the implant of its neighbours. Decap cells
    # carry M1 shapes of their own, and placed after routing they can break
    # spacing to the wires above.
    set fillers {}
    foreach flavour [db_flavours] {
        lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    filler_placement $fillers
    check_placement -verbose
    global_connect

    # Every row must be full: the standard cells, fill included, cover the
    # rows exactly
    set dbu [$block getDbUnitsPerMicron]
    set rows_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows_area [expr {$rows_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set cells_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set cells_area [expr {$cells_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    puts [format "Fill: rows %.1f um2, cells and fill %.1f um2" $rows_area $cells_area]
    if {abs($rows_area - $cells_area) > 0.01} {
        error [format "%.2f um2 of the rows is left without fill" [expr {$rows_area - $cells_area}]]
    }

    write_db  $out_dir/quarto_ans.odb
    write_def $out_dir/quarto_ans.def

    # ------------------------------------------------------------------
    # GDS
    # ------------------------------------------------------------------

    # The technology file names its LEFs relative to the DEF's folder, so
    # it is generated there. Streamed from elsewhere, the GDS would lose
    # its vias with a warning only.
    set flavours [db_flavours]
    set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    set gds_files {}
    foreach flavour $flavours {
        lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
        lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
    }
    foreach master $macro_masters {
        lappend lef_files $platform_dir/lef/$master.lef
    }

    exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
        --template $platform_dir/KLayout/asap7.lyt \
        --output $out_dir/klayout.lyt \
        --lef-files {*}$lef_files \
        --reference-dir $out_dir >@ stdout 2>@ stderr

    # The fakeram macros have no layout in the kit and stay empty cells
    set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
    exec klayout -zz \
        -rd design_name=[$block getName] \
        -rd in_def=$out_dir/quarto_ans.def \
        -rd in_files=[join $gds_files " "] \
        -rd seal_file= \
        -rd out_file=$out_dir/quarto_ans.gds \
        -rd tech_file=$out_dir/klayout.lyt \
        -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

    # ------------------------------------------------------------------
    # Picture
    # ------------------------------------------------------------------

    # Supply nets are hidden, because the M8 and M9 straps cover the
    # whole block
    file mkdir $out_dir/images
    if {![info exists ::env(QT_QPA_PLATFORM)]} {
        set ::env(QT_QPA_PLATFORM) offscreen
    }
    gui::show [join [list \
        "gui::fit" \
        "gui::set_display_controls {Nets/Power} visible false" \
        "gui::set_display_controls {Nets/Ground} visible false" \
        "gui::set_display_controls {Instances/Physical/Fill cell} visible false" \
        "gui::set_display_controls {Misc/Scale bar} visible true" \
        "save_image -width 1280 $out_dir/images/quarto_ans_routed.png"] "\n"] false
}

# ======================================================================
# Views: netlist, SPEF and abstract LEF
# ======================================================================

if {$step eq "views"} {
    # The SPEF's source record gives the SHA-256 of the database it was
    # extracted from (scripts/spef_source.tcl reads it)
    set line [exec sha256sum $out_dir/quarto_ans.odb]
    if {![regexp {^([0-9a-f]{64})\s} $line -> db_digest]} {
        error "sha256sum $out_dir/quarto_ans.odb gave '$line'"
    }
    file delete -force $out_dir/quarto_ans.spef.source
    read_db $out_dir/quarto_ans.odb

    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $out_dir/quarto_ans.v

    write_abstract_lef -bloat_occupied_layers $out_dir/quarto_ans.lef

    # ASAP7's extraction rules hold one RC model, so one SPEF serves the
    # SS, TT and FF corners alike. write_spef only warns when there is
    # nothing to extract, so the file itself is checked.
    file delete -force $out_dir/quarto_ans.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/quarto_ans.spef
    if {![file exists $out_dir/quarto_ans.spef]} {
        error "no SPEF written: the database has no routed wires to extract"
    }
    set file [open $out_dir/quarto_ans.spef.source w]
    puts $file "sha256 $db_digest $out_dir/quarto_ans.odb"
    close $file
}

# ======================================================================
# SDC of one mode, with the reference pins of the built tree
# ======================================================================

if {$step eq "sdc"} {
    set mode $::env(MODE)
    set sdc  $::env(SDC)

    read_db $out_dir/quarto_ans.odb
    define_corners SS
    read_corner_liberty SS [db_flavours]
    set_kit_parasitics
    read_spef $out_dir/quarto_ans.spef
    set ::clock_tree_built 1
    read_constraints $sdc

    # set_load in the SDC leaves the port nets timed wrongly until the SPEF
    # is read again
    read_spef $out_dir/quarto_ans.spef

    write_sdc -no_timestamp -digits 1 $out_dir/quarto_ans_$mode.sdc
}

# ======================================================================
# Liberty of one corner
# ======================================================================

# One corner per session. With several loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
if {$step eq "liberty"} {
    set corner $::env(CORNER)

    # The clock port's driving cell would be counted into every arc, so the
    # view is written from a copy of the func SDC without set_driving_cell
    set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
    set file [open $func_sdc]
    set text [read $file]
    close $file
    regsub -all -line {^set_driving_cell.*$} $text {} text
    set view_sdc $out_dir/func_views.sdc
    set file [open $view_sdc w]
    puts $file "# Generated by flow/tcl/finish.tcl from $func_sdc, without set_driving_cell"
    puts -nonewline $file $text
    close $file

    read_db $out_dir/quarto_ans.odb
    define_corners $corner
    read_corner_liberty $corner [db_flavours]
    set_kit_parasitics
    read_spef $out_dir/quarto_ans.spef
    set ::clock_tree_built 1
    read_constraints $view_sdc

    # set_load in the SDC leaves the port nets timed wrongly until the SPEF
    # is read again
    read_spef $out_dir/quarto_ans.spef

    # write_timing_model adds source latency to the arcs, so it is zeroed
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name quarto_ans_$corner -cell_name quarto_ans \
        $out_dir/quarto_ans_$corner.lib
}
