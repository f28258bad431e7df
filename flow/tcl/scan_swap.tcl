# ----------------------------------------------------------------------
# scan_swap.tcl  Flip-flops to scan flip-flops
# ----------------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set in_dir  $build_dir/pdn
set out_dir [stage_dir scan]

read_db $in_dir/quarto_ans.odb
read_kit_liberty [db_flavours]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Each DFFHQN becomes an SDFHx1 of its own Vt under the same name. Both
# have only QN, so D, CLK and QN keep their nets, and SE and SI are left
# open for the stitching after global placement.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
        if {[regexp {^(DFF|SDF)} $master_name]} {
            lappend unscanned "[$inst getName] ($master_name)"
        }
        continue
    }

    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}

if {[llength $unscanned] > 0} {
    error "flip-flops with no scan twin: [join $unscanned {, }]"
}

global_connect

puts "Scan swap: $swapped flip-flops"

write_db $out_dir/quarto_ans.odb
