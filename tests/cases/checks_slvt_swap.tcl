# ----------------------------------------------------------------------
# checks_slvt_swap.tcl  Database with half its logic cells SLVT
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set source_db    $::env(CHECK_DB)
set bad_db       $::env(BAD_DB)

read_db $source_db

set db [ord::get_db]
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# Every other logic cell with an SLVT twin of the same footprint is
# swapped, which gives about 50% of the logic cells and well over the
# limit of all standard cells
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} {
        continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
        continue
    }
    if {[incr index] % 2 == 0} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}

puts "Swapped $swapped cells to SLVT"
write_db $bad_db
