# ----------------------------------------------------------------------
# quarto_ans.limits.toml  Sign-off limits of the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                      # twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.4                   # 3% per rail at 1.25 times the power-virus power

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_out"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "tok_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------
# Routing and power
# ----------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeram_256x64   = 2.5
macro_mw.fakeram7_256x32  = 2.5
macro_mw.fakeram_256x128  = 2.5
macro_mw.fakeram7_128x64  = 1.5

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_tile"
max    = 2500
