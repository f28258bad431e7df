# ----------------------------------------------------------------------
# place.tcl  Global placement, scan stitching, repair, legalization
# ----------------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set in_dir   $build_dir/scan
set out_dir  [stage_dir place]

read_db $in_dir/quarto_ans.odb
read_kit_liberty [db_flavours]
read_constraints $func_sdc
set_kit_parasitics
set_kit_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# Timing-driven placement rebuffers every driver in its first pass, which
# took about 15 minutes at 95,000 cells, so CI can turn it off
set place_density  0.60
set timing_driven  [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
set timing_options [expr {$timing_driven ? {-timing_driven} : {}}]

global_placement {*}$timing_options \
    -routability_driven \
    -density $place_density \
    -pad_left 1 \
    -pad_right 1

# The pin-channel blockages only steer global placement. The legalizer
# takes a partial blockage as closed and flags the taps inside it, so they
# are removed here.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

source [file dirname [info script]]/scan_stitch.tcl

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

source [file dirname [info script]]/scan_en_tree.tcl

# scan_en is held by case analysis in both modes, so its nets carry no
# slew. The hold is lifted for repair and again for the reports.
# Synthesis leaves one tie cell for all the loads of a constant. One of
# them drove 68 pins, with 4.1 ns of slew at sign-off (run R09), and
# repair_design leaves constant nets alone, so each load gets its own.
set tie_ports {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master -> kind]} {
        dict set tie_ports [get_full_name [get_lib_cells */$master]]/[expr {$kind eq "HI" ? "H" : "L"}] 1
    }
}
foreach port [dict keys $tie_ports] {
    repair_tie_fanout -separation 1 $port
}

unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# A site of padding each side while legalizing eases pin access. It is
# taken off before the check, which would count endcaps padded past the
# row ends as out of their rows.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# optimize_mirroring settles a few cells differently from run to run when
# it follows global placement and repair in one session, so it runs in a
# session of its own (place_mirror.tcl), which repeats exactly.
write_db $out_dir/legal.odb

# Size of the scan_en tree, for the stop after mirroring
set file [open $out_dir/scan_en_tree.tcl w]
puts $file "set enable_levels $enable_levels"
puts $file "set enable_sinks  $enable_sinks"
close $file
