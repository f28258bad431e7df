# ----------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk_core -period 943  [get_ports clk_core]
create_clock -name clk_out  -period 1250 [get_ports clk_out]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros come with a typical view only, so their delays are
# derated by 10% at every corner instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ======================================================================
# Test pins
# ======================================================================

# Functional mode keeps scan_mode low: clock gates follow their enables
# and both resets come through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode keeps scan_en low so that every scan flop captures its
# functional data input.
set_case_analysis 0 [get_ports scan_en]

# ======================================================================
# Port drive and load
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ======================================================================
# clk_core: token link
# ======================================================================

set core_reference [at_mean_arrival clk_core]
set link_inputs    [get_ports {tok_valid tok_data[*]}]

set_input_delay  {*}$core_reference -max 380 $link_inputs
set_input_delay  {*}$core_reference -min 0   $link_inputs
set_output_delay {*}$core_reference -max 380 [get_ports tok_ready]
set_output_delay {*}$core_reference -min 0   [get_ports tok_ready]

# ======================================================================
# clk_out: output stream
# ======================================================================

set out_reference [at_mean_arrival clk_out]
set out_outputs   [get_ports {out_valid out_data[*] out_last}]

set_input_delay  {*}$out_reference -max 625 [get_ports out_ready]
set_input_delay  {*}$out_reference -min 0   [get_ports out_ready]
set_output_delay {*}$out_reference -max 625 $out_outputs
set_output_delay {*}$out_reference -min 0   $out_outputs

# ======================================================================
# Scan data pins
# ======================================================================

# The chains carry no data in this mode. The pins get the token link
# budget on clk_core so that no port is left unconstrained.
set_input_delay  {*}$core_reference -max 380 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 380 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {scan_out[*]}]

# ======================================================================
# Asynchronous resets
# ======================================================================

# rst_core_n has no phase relation to any clock and enters only the first
# stage of its reset_sync. The path is bounded to one clk_core period and
# the hold check is dropped because the synchronizer takes either value.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_out_n has the same structure on the clk_out side. The bound is one
# clk_out period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_out_n]
set_false_path -hold -from [get_ports rst_out_n]

# ======================================================================
# Crossings between clk_core and clk_out
# ======================================================================

# The two clocks are asynchronous. A path from clk_core to clk_out ends
# in a sync_cell first stage (write Gray pointer, flush request, core reset
# state) or in the FIFO output register, which loads a stored word only
# after the synchronized write pointer has passed it. Each is bounded to
# one clk_core period, which keeps the Gray bits within one write cycle of
# each other, and has no hold check because the edges have no fixed
# relation.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_out]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_out]

# A path from clk_out to clk_core ends in a sync_cell first stage (read
# Gray pointer, flush acknowledge, output reset state, drop flag). It takes
# the same one clk_core period bound and no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_out] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_out] -to [get_clocks clk_core]
