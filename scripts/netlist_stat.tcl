# ----------------------------------------------------------------------
# netlist_stat.tcl  Cell counts and Liberty area of the synthesis netlist
# ----------------------------------------------------------------------

# The ORFS synth_stat.txt counts the netlist before synth_prune.tcl, so
# this counts the netlist that the flow reads. It judges nothing.
yosys -import

foreach name {NETLIST STAT_OUT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        error "netlist_stat: $name is not set"
    }
}
if {![file exists $::env(NETLIST)]} {
    error "netlist_stat: $::env(NETLIST) is missing"
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {L R SL} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $lib_dir/asap7sc7p5t_[format $group ${flavour}VT]
    }
}
foreach master {fakeram_256x64 fakeram7_2048x39 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
    lappend libs $lib_dir/$master.lib
}
set stat_options {}
foreach lib $libs {
    read_liberty -lib $lib
    lappend stat_options -liberty $lib
}

read_verilog $::env(NETLIST)
hierarchy -top quarto_ans
tee -q -o $::env(STAT_OUT) stat {*}$stat_options
