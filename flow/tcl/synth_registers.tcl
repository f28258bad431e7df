# ----------------------------------------------------------------------
# synth_registers.tcl  Flat register names, one flip-flop per register
# ----------------------------------------------------------------------

# Sourced by the ORFS canonicalize step. The design is flattened and
# cleaned here, so that each flip-flop takes the name that the register
# has in the flat RTL.
yosys proc
yosys flatten
yosys opt_clean

# Registers with the same inputs (st_half and ln_set, tag_ctx[6] and the
# dmin index copies) are kept apart. The sign-off comparison with the RTL
# finds no partner for a register that synthesis merges away, and then
# cannot prove anything that it feeds.
yosys setattr -set keep 1 t:\$dff t:\$adff t:\$dffsr t:\$aldff

# keep does not stop opt_dff from taking a constant bit out of a register
# that has no reset: bit 1 of u_table.pair_high_top_index (D is 1 in every
# cycle) and of pair_low_top_index (D is 0) are replaced by constants in
# the opt that follows share, and the comparison with the RTL then fails at
# u_table.word_max_index[1] (the R14 run record). opt_dff -keepdc leaves
# them, but the opt passes inside the ORFS synth script take no -keepdc
# and nothing set here reaches them, so this cause stays open.
