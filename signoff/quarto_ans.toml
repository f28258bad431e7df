# ----------------------------------------------------------------------
# quarto_ans.toml  Sign-off configuration of quarto_ans
# ----------------------------------------------------------------------

include = ["signoff/quarto_ans.limits.toml", "signoff/quarto_ans.power.toml"]
design  = "design.json"

[files]
synth = "build/synth/quarto_ans.v"
odb   = "build/final/quarto_ans.odb"
gds   = "build/final/quarto_ans.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ======================================================================
# Other ports
# ======================================================================

# The specification budgets only the token link and the output stream.
# In func the scan pins take the token link budget. In shift the tester
# drives and strobes every pin on its 100 MHz clock, and the chip's test
# pads and routing are allowed 4 ns of the 10 ns period on each side.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# ======================================================================
# Macros
# ======================================================================

# Own models with plain writes. The kit's models OR each write into the
# old word, and fakeram7_128x64 ships none.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "core reset pin, asynchronous, synchronized by its reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_out_n"]
modes  = ["func"]
reason = "output reset pin, asynchronous, synchronized by its reset_sync"

# The synchronizers are named by their first stages, because synthesis
# may merge a Gray pointer's top bit with the binary count that drives it.
[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["*u_write_gray_sync.stage1*", "*u_read_gray_sync.stage1*"]
reason = "output FIFO Gray pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["*u_flush_req_sync.stage1*", "*u_flush_ack_sync.stage1*"]
reason = "flush request and acknowledge toggles, held until answered"

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["*u_core_rst_sync.stage1*", "*u_out_rst_sync.stage1*", "*u_out_pending_sync.stage1*"]
reason = "each domain's reset state and the output drop flag, levels held for many cycles"

[[crossing]]
scheme = "qualified"
from   = ["*g_slot*.word*"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "static"
from   = ["scan_mode", "scan_en"]
reason = "test pins, held by case analysis in each mode and set before a test starts"

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the eight chains are inserted by the flow after synthesis"

# The flow places a lockup latch at each end of the run of clk_out
# flip-flops inside the last chain
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain crosses between clk_core and clk_out flip-flops, so that the chain shifts at any skew between the clock pins below half the tester period (Quarto-ANS Specification, section 11)"

# ======================================================================
# Power
# ======================================================================

# Feed points under the bump pads, from the grid stage. The committed copy
# must equal the one that the flow writes.
[[rebuilt]]
committed = "signoff/quarto_ans.power.toml"
built     = "build/pdn/power_sources.toml"

[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"
