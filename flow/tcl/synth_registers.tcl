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
