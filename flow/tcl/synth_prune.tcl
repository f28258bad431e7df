# ----------------------------------------------------------------------
# synth_prune.tcl  Remove dead flip-flops from the mapped netlist
# ----------------------------------------------------------------------

# The keep attribute that synth_registers.tcl puts on every register also
# holds the bits that nothing reads, such as the top bit of a counter of
# which only the low bits are used (u_table.scan_seen[3]) or the spare
# bits above each 13-bit field of u_table.feed_next. Such a bit feeds its
# own next state, so the word-level opt_clean cannot see that it is dead.
# Once the netlist is mapped to single-bit cells, keep has done its work,
# and opt_clean removes every flip-flop and gate that reaches no output.
yosys -import

# The statistics after the prune give the SS Liberty area of the netlist
# that the flow reads, macros included (the ORFS synth_stat.txt counts
# the netlist before the prune).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set stat_options {}
foreach flavour {L R SL} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        set lib $lib_dir/asap7sc7p5t_[format $group ${flavour}VT]
        read_liberty -lib $lib
        lappend stat_options -liberty $lib
    }
}
foreach master {fakeram_256x64 fakeram7_2048x39 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty -lib $lib_dir/$master.lib
    lappend stat_options -liberty $lib_dir/$master.lib
}

read_verilog $::env(PRUNE_IN)
hierarchy -top quarto_ans
tee -q -o $::env(PRUNE_REPORT) stat

setattr -unset keep t:DFF* t:ICG*
opt_clean -purge
tee -q -a $::env(PRUNE_REPORT) stat {*}$stat_options
check -assert

# Without attributes the netlist carries no source paths of the checkout,
# so two checkouts give the same text.
write_verilog -noattr -nohex -nodec $::env(PRUNE_OUT)
