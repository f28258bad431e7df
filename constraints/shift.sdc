# ----------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

# Both clock pins carry the tester's one shift clock, so it is a single
# clock with two sources and every chain, lockup latches included, is
# timed within it.
create_clock -name clk_shift -period 10000 [get_ports {clk_core clk_out}]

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

# Shift mode holds scan_mode high: every clock gate is open and each
# reset is taken straight from its pin.
set_case_analysis 1 [get_ports scan_mode]

# Shift mode holds scan_en high, so every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

# ======================================================================
# Port drive and load
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ======================================================================
# Tester pins
# ======================================================================

# The specification gives no budget in this mode. The tester drives and
# strobes every pin on the shift clock, resets included, and the chip's
# test pads and routing are allowed 4 ns of the 10 ns period on each side.
# That leaves the block 6 ns for a port path of one flop and a few buffers.
set shift_reference [at_mean_arrival clk_shift]
set tester_inputs   [get_ports {scan_in[*] tok_valid tok_data[*] out_ready rst_core_n rst_out_n}]
set tester_outputs  [get_ports {scan_out[*] tok_ready out_valid out_data[*] out_last}]

set_input_delay  {*}$shift_reference -max 4000 $tester_inputs
set_input_delay  {*}$shift_reference -min 0    $tester_inputs
set_output_delay {*}$shift_reference -max 4000 $tester_outputs
set_output_delay {*}$shift_reference -min 0    $tester_outputs
