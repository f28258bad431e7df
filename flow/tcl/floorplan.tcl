# ----------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins, rows and taps
# ----------------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set netlist   [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/quarto_ans.v"}]
set func_sdc  [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set out_dir   [stage_dir floorplan]

set flavours [netlist_flavours $netlist]
read_kit_lefs $flavours
read_kit_liberty $flavours
read_verilog $netlist
link_design quarto_ans
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {name} {
    global dbu
    set master [[ord::get_db] findMaster $name]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set target_utilization 0.54
set aspect_ratio       1.6
set tree_allowance     0.12
set hold_buffers_per_macro_input 5

# Netlist areas
set cell_area   0.0
set macro_area  0.0
set scan_delta  0.0
set macro_inputs 0
set sdfh_area [master_area SDFHx1_ASAP7_75t_R]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr macro_inputs
            }
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQN* [$master getName]]} {
            set scan_delta [expr {$scan_delta + $sdfh_area - $area}]
        }
    }
}

# Cell area expected at routing. Scan is exact. Clock tree and timing
# repair take 12% of the scan netlist, and each SRAM input gets about
# five hold buffers because the fakeram pins need 50 ps of hold.
set scan_area      [expr {$cell_area + $scan_delta}]
set hold_area      [expr {$macro_inputs * $hold_buffers_per_macro_input * [master_area BUFx2_ASAP7_75t_R]}]
set planned_cells  [expr {$scan_area * (1.0 + $tree_allowance) + $hold_area}]

# Rows, sites and taps
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
        break
    }
}
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set tap_pitch   25.0
set tap_area    [master_area TAPCELL_ASAP7_75t_R]

# Taps grow with the core, so the first outline is refined once with them
set core_area [expr {($macro_area + $planned_cells) / $target_utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
    set core_width  [expr {sqrt($core_area * $aspect_ratio)}]
    set core_height [expr {$core_width / $aspect_ratio}]
    set rows        [expr {$core_height / $row_height}]
    set taps_area   [expr {$rows * (ceil($core_width / $tap_pitch) + 2) * $tap_area}]
    set core_area   [expr {($macro_area + $planned_cells + $taps_area) / $target_utilization}]
}

# Snap up to whole row pairs and to four sites
set row_pair    [expr {2 * $row_height}]
set site_group  [expr {4 * $site_width}]
set core_width  [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_group) * $site_group}]
set core_height [expr {ceil($core_width / $aspect_ratio / $row_pair) * $row_pair}]

# Frozen outline
# The outline is a limit from RTL freeze on (Quarto-ANS Specification,
# section 8.1), so the core keeps it and the estimate above is only
# reported against it. The netlist that keeps every register apart
# asked for 309.312 x 193.320 um.
set planned_width  $core_width
set planned_height $core_height
set core_width  308.448
set core_height 192.780

set margin 1.08
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site      asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M7
set_routing_layers -clock  M4-M7

puts [format "Outline: cells %.0f um2 (scan %.0f, hold %.0f), macros %.0f um2, taps %.0f um2" \
    $planned_cells $scan_area $hold_area $macro_area $taps_area]
puts [format "Outline: core %.3f x %.3f um (estimate %.3f x %.3f um), utilization %.1f%%" \
    $core_width $core_height $planned_width $planned_height \
    [expr {100.0 * ($macro_area + $planned_cells + $taps_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------

# Side of a master on which its signal pins lie, in R0
proc pin_side {master} {
    set xs {}
    set ys {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$mterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    set sides {}
    if {[tcl::mathfunc::max {*}$xs] < 0.1 * $width}  { lappend sides W }
    if {[tcl::mathfunc::min {*}$xs] > 0.9 * $width}  { lappend sides E }
    if {[tcl::mathfunc::max {*}$ys] < 0.1 * $height} { lappend sides S }
    if {[tcl::mathfunc::min {*}$ys] > 0.9 * $height} { lappend sides N }
    if {[llength $sides] != 1} {
        error "[$master getName]: signal pins are not on one edge"
    }
    return [lindex $sides 0]
}

# Where each side of an R0 master lands after each orientation
set side_map {
    R0    {W W E E S S N N}
    R90   {W S E N S E N W}
    R270  {W N E S S W N E}
    MY    {W E E W S S N N}
    R180  {W E E W S N N S}
    MX    {W W E E S N N S}
    MXR90 {W S E N S W N E}
    MYR90 {W N E S S E N W}
}

proc facing_orientation {master facing} {
    global side_map
    set side [pin_side $master]
    dict for {orient map} $side_map {
        if {[dict get $map $side] eq $facing} {
            return $orient
        }
    }
}

proc find_macro {name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${name}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name: [llength $found] instances found"
    }
    return [lindex $found 0]
}

# Size of a macro once turned
proc placed_size {inst orient} {
    global dbu
    set master [$inst getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        return [list $height $width]
    }
    return [list $width $height]
}

set placed_macros {}

# Track grid that a macro's pins must sit on: M4 rows for pins on an east
# or west edge, M5 columns for pins on a north or south edge
proc snap_to_pin_tracks {inst facing} {
    global dbu
    set pin_box {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            break
        }
    }
    set pitch  [expr {round(0.048 * $dbu)}]
    set offset [expr {round(0.012 * $dbu)}]
    lassign [$inst getLocation] x y
    if {$facing in {E W}} {
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set shift [expr {($offset - $centre) % $pitch}]
        $inst setLocation $x [expr {$y + $shift}]
    } else {
        set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set shift [expr {($offset - $centre) % $pitch}]
        $inst setLocation [expr {$x + $shift}] $y
    }
}

proc put_macro {name master_name facing x y} {
    global placed_macros dbu
    set inst [find_macro $name]
    if {[[$inst getMaster] getName] ne $master_name} {
        error "$name is a [[$inst getMaster] getName], not a $master_name"
    }
    set orient [facing_orientation [$inst getMaster] $facing]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    snap_to_pin_tracks $inst $facing
    $inst setPlacementStatus FIRM
    lappend placed_macros $name $orient $facing
    return $inst
}

set macro_halo     2.0
set stack_gap      4.0
set link_gap       10.0
set token_channel  20.0
set chist_channel  24.0
set core_mid_x     [expr {($core_llx + $core_urx) / 2.0}]
set core_mid_y     [expr {($core_lly + $core_ury) / 2.0}]

# Macros flush with the north edge start one M4 pitch lower, because the
# snap to the pin tracks moves them up by as much
set track_pitch 0.048

# Histograms: one column on the west edge, pins east, lane 0 north of lane 1.
# The gap between the lanes takes the token link and the intake.
set hist_master fakeram_256x64
lassign [placed_size [find_macro u_hist_l0_s0] R0] hist_width hist_height
set hist_x $core_llx
set hist_y [list $core_lly]
lappend hist_y [expr {[lindex $hist_y end] + $hist_height + $stack_gap}]
lappend hist_y [expr {[lindex $hist_y end] + $hist_height + $link_gap}]
lappend hist_y [expr {[lindex $hist_y end] + $hist_height + $stack_gap}]
put_macro u_hist_l1_s1 $hist_master E $hist_x [lindex $hist_y 0]
put_macro u_hist_l1_s0 $hist_master E $hist_x [lindex $hist_y 1]
put_macro u_hist_l0_s1 $hist_master E $hist_x [lindex $hist_y 2]
put_macro u_hist_l0_s0 $hist_master E $hist_x [lindex $hist_y 3]
set link_gap_low  [expr {[lindex $hist_y 1] + $hist_height}]
set link_gap_high [lindex $hist_y 2]
set west_band_edge [expr {$hist_x + $hist_width}]

# The clock pin sits above the column, so its first buffers need rows there
set clock_channel [expr {$core_ury - [lindex $hist_y 3] - $hist_height}]
if {$clock_channel < 2 * $macro_halo + 2.0} {
    error [format "%.2f um above the histogram column leaves no room for the clock entry" $clock_channel]
}

# Output buffers: one column on the east edge, pins west, with the output
# port between the two
set obuf_master fakeram_256x128
lassign [placed_size [find_macro u_obuf_0] R0] obuf_width obuf_height
set obuf_x [expr {$core_urx - $obuf_width}]
put_macro u_obuf_0 $obuf_master W $obuf_x [expr {$core_ury - $obuf_height - $track_pitch}]
put_macro u_obuf_1 $obuf_master W $obuf_x $core_lly
set out_gap_low  [expr {$core_lly + $obuf_height}]
set out_gap_high [expr {$core_ury - $obuf_height - $track_pitch}]
set east_band_edge $obuf_x

# Token banks: upright on the south edge, astride the middle of the core,
# pins facing each other across the channel that holds the token store.
# A 2048x39 turned by 90 degrees has no access point on rd_out[0].
set tok_master fakeram7_2048x39
lassign [placed_size [find_macro u_tok_b0] R0] tok_width tok_height
set tok_x0 [expr {$core_mid_x - $tok_width - $token_channel / 2.0}]
set tok_x1 [expr {$core_mid_x + $token_channel / 2.0}]
put_macro u_tok_b0 $tok_master E $tok_x0 $core_lly
put_macro u_tok_b1 $tok_master W $tok_x1 $core_lly
set token_channel_low  [expr {$tok_x0 + $tok_width}]
set token_channel_high $tok_x1
set north_channel [expr {$core_ury - $core_lly - $tok_height}]

# u_chist: east end of the clustering half, pins facing the token banks
lassign [placed_size [find_macro u_chist] R0] chist_width chist_height
set chist_x [expr {$tok_x0 - $chist_channel - $chist_width}]
put_macro u_chist fakeram7_128x64 E $chist_x [expr {$core_mid_y - $chist_height / 2.0}]

# u_freq over u_alias: middle of the encoder half, pins west, so that the
# state loop lies between them and the token banks and the output
# assembly between them and the output buffers
lassign [placed_size [find_macro u_freq] R0] freq_width freq_height
lassign [placed_size [find_macro u_alias] R0] alias_width alias_height
set encoder_low [expr {$tok_x1 + $tok_width}]
set table_x [expr {$encoder_low + 0.45 * ($east_band_edge - $encoder_low)}]
put_macro u_freq  fakeram_256x64  W $table_x [expr {$core_mid_y + $stack_gap / 2.0}]
put_macro u_alias fakeram7_256x32 W $table_x [expr {$core_mid_y - $stack_gap / 2.0 - $alias_height}]

foreach {name orient facing} $placed_macros {
    set box [[find_macro $name] getBBox]
    puts [format "Macro: %-14s %-5s pins %s  (%7.2f, %7.2f) to (%7.2f, %7.2f) um" $name $orient $facing \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts [format "Channels: clock entry %.2f um, token link %.2f um, north %.2f um, output %.2f um" \
    $clock_channel [expr {$link_gap_high - $link_gap_low}] $north_channel [expr {$out_gap_high - $out_gap_low}]]

# Every macro must have been placed by name
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Half-density strip in front of each pin edge, so that about 70 pins per
# macro edge find their way out before the placer packs the channel.
set pin_channel 6.0
foreach {name orient facing} $placed_macros {
    set box [[find_macro $name] getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    switch $facing {
        E { set region [list $x1 $y0 [expr {$x1 + $pin_channel}] $y1] }
        W { set region [list [expr {$x0 - $pin_channel}] $y0 $x0 $y1] }
        N { set region [list $x0 $y1 $x1 [expr {$y1 + $pin_channel}]] }
        S { set region [list $x0 [expr {$y0 - $pin_channel}] $x1 $y0] }
    }
    create_blockage -region $region -max_density 50
}

# The middle of the token channel gets the same half density, so that the
# placer leaves it to the token store rather than to clustering or encoder
# cells whose nets would then have to cross the banks
create_blockage -max_density 50 -region [list \
    [expr {$token_channel_low + $pin_channel}] $core_lly \
    [expr {$token_channel_high - $pin_channel}] [expr {$core_lly + $tok_height}]]

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------

tapcell \
    -distance       $tap_pitch \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# A row under 14 um beside a macro gets no tap, so the channels above are
# sized to leave none
foreach row [$block getRows] {
    set width [expr {double([[$row getBBox] dx]) / $dbu}]
    if {$width < 14.0} {
        error [format "row %s is %.2f um long" [$row getName] $width]
    }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set west_pins  [port_names {tok_* rst_core_n}]
set east_pins  [port_names {out_* clk_out rst_out_n}]
set north_pins [port_names {clk_core}]
set south_pins [port_names {scan_*}]

set all_assigned [concat $west_pins $east_pins $north_pins $south_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $all_assigned} {
        error "port [$bterm getName] has no edge"
    }
}

# Token link in the gap between the histogram lanes, stream in the gap
# between the output buffers, clock at the north-west corner, test pins
# on the south edge between the histogram column and the token banks
set pin_inset [expr {$macro_halo + 1.0}]
set_io_pin_constraint -pin_names $west_pins \
    -region left:[expr {$link_gap_low + $pin_inset}]-[expr {$link_gap_high - $pin_inset}]
set_io_pin_constraint -pin_names $east_pins \
    -region right:[expr {$out_gap_low + $pin_inset}]-[expr {$out_gap_high - $pin_inset}]
set_io_pin_constraint -pin_names $north_pins \
    -region top:[expr {$core_llx + 2}]-[expr {$core_llx + 8}]
set_io_pin_constraint -pin_names $south_pins \
    -region bottom:[expr {$west_band_edge + 4}]-[expr {$west_band_edge + 40}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------
# Bump offset
# ----------------------------------------------------------------------

# The chip's VDD/VSS bumps form a checkerboard at 50 um pitch. Along each
# axis the block takes as many bump columns and rows as its outline holds,
# with the array centred, and the lower-left site is VDD. The chip must
# place the block at this offset from its bump grid.
set bump_pitch 50.0
set bump_pad   16.0
set bump_columns [expr {int(floor($die_width / $bump_pitch)) + 1}]
set bump_rows    [expr {int(floor($die_height / $bump_pitch)) + 1}]
set bump_offset_x [expr {round(($die_width  - $bump_pitch * ($bump_columns - 1)) / 2.0 * 10) / 10.0}]
set bump_offset_y [expr {round(($die_height - $bump_pitch * ($bump_rows - 1)) / 2.0 * 10) / 10.0}]

set bump_sites {}
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        lappend bump_sites [list $net \
            [expr {$bump_offset_x + $column * $bump_pitch}] \
            [expr {$bump_offset_y + $row * $bump_pitch}]]
    }
}
puts [format "Bumps: offset (%.1f, %.1f) um, %d sites" $bump_offset_x $bump_offset_y [llength $bump_sites]]

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

set settings [open $out_dir/settings.tcl w]
puts $settings "# Generated by flow/tcl/floorplan.tcl from [file tail $netlist]"
foreach name {
    target_utilization aspect_ratio tree_allowance cell_area scan_area hold_area planned_cells
    macro_area taps_area core_llx core_lly core_urx core_ury die_width die_height
    macro_halo pin_channel token_channel_low token_channel_high
    bump_pitch bump_pad bump_offset_x bump_offset_y
} {
    puts $settings [format "set %-20s %s" $name [set $name]]
}
puts $settings [format "set %-20s {%s}" placed_macros $placed_macros]
puts $settings [format "set %-20s {%s}" bump_sites $bump_sites]
close $settings

report_design_area
write_db $out_dir/quarto_ans.odb
