# Quarto-ANS

Quarto-ANS is the JPEG XL ANS entropy encoder block of an image-server
encoder chip, which carries two copies. It takes one 32-bit token per cycle
on a valid/ready link, counts tokens per context in two histogram lanes,
clusters the 32 contexts into up to 8 clusters by entropy cost, normalizes
each cluster to 4096 with a 32-bucket alias table, and rANS-encodes each
2,048-token tile last token first with eight interleaved group states. The
encoded tile leaves as 64-bit words through an asynchronous FIFO on a
second clock. The block is one flat level, `quarto_ans`, in ASAP7 at
1.06 GHz with 11 fakeram macros and full scan.

The block is **signed off**. Run R21 built the RTL of commit 6796598,
whose encoder row queue holds 10 rows, with `make signoff` from a clean
clone and an empty build folder: the stages from synthesis to the
finished views at commit 6796598, and the sign-off run and the own checks
with the testbench of commit 87d5390, since the commits between the two
change no input of a stage. Later commits change only the documents and
run records. It ended in **SIGNOFF PASS, 29 checks passed** (not
applicable: frozen, antenna, levels, faults, record), in func and shift
at SS, TT and FF, and every own check passed. Every figure below is
R21's (R21 record, section 3). The earlier sign-offs of R16c to R20,
which built the RTL of c72db48, are kept in their records.

The flow of R21 is that of commit 7cba692. Its tree stage pads the
clk_out pin to the FF gap that the port budgets measure, makes the
clk_out gate SLVT and times every clock gate in a second shift repair
pass, and its place stage mirrors cells in a session of its own (R20
record, section 1). The ECO stage found nothing to repair on R21's
routed database. The worst hold slack at FF is +4.6 ps in both modes,
from scan_in[1] to a scan input (Quarto-ANS Integration Notes, section
3).

flow/routing_faults.txt gives each group of routing faults the digest of
the routed database it was found on, and the ECO stage applies only its
own database's group (R18 record, sections 1 and 3). Its one group
belongs to R16's routed database, on which the ECO stage of commit
6d7e134 repaired it (runs R16c and R16d). Every later build, R21
included, leaves it out.

The reviews of the changes are sections 1.11 to 1.17 of the Quarto-ANS
Design Review, and the latest run record is runs/r21_row_queue.rst.

![Routed block](runs/images/r21_routed.png)

## RTL freeze

The RTL was frozen at commit d2e41c5. The results of runs R06 to R10
called for no further RTL change: every fault they found lay in the flow,
the constraints or the floorplan. The outline, the placed cell area and
the bump offset of the frozen RTL stand in the Quarto-ANS Specification,
section 8.1 (table "Outline at RTL freeze"); from there on the outline is
a limit. A later RTL change needs a reason from a report, a review or a
failing test.

One such change followed: commit c72db48 registers only bit 0 of the two
pair index registers of the table build, since bit 1 is a constant that
synthesis took out of the unreset registers, and the sign-off rtl check
of run R14 then found u_table.word_max_index[1] unmatched (R14 record).
The outline is unchanged, and CI at c72db48 passed the sign-off design,
bench, coverage and mutants checks with 2,443 cycles per tile. Runs
R15b, R16, R17, R19 and R20 built the RTL of c72db48 to a routed
database and sign-off.

The second followed a failing test: full tiles with 16 raw bits on every
token ran at 2,559 cycles per tile in test=heavy, above the 2,500 of the
specification, because the encoder's row queue of 6 rows held the
encoder while the drain caught up. Commit 6796598 makes the queue 10
rows deep (R21 record, section 1). The outline is unchanged, and run R21
built this RTL to sign-off. The RTL is frozen at 6796598.

## Targets

The table gives each target of the specification against the latest
measured figure and the run or commit that produced it. Runs are recorded
in runs/. R21 was built from the RTL of commit 6796598, synthesized with
-nofsm and -nordff and with its dead flip-flops removed, with the flow of
commit 7cba692 from synthesis to sign-off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, cycles per 2,048-token tile | 2,500 | 2,481 (test=heavy, 16 raw bits on every token, the worst full-rate run), 2,443 (test=workload) | sign-off bench in run R21 (bench_max_cycles_per_tile and bench_cycles_per_tile) |
| Setup, func, every corner, sign-off | 0 ps | +23.9 ps (SS), +179.1 ps (TT), +257.9 ps (FF) | run R21 |
| Hold, func, every corner, sign-off | 0 ps | +22.1 ps (SS), +13.0 ps (TT), +4.6 ps (FF) | run R21 |
| Setup and hold, shift, every corner, sign-off | 0 ps | setup +1,479.8 ps (SS); hold +21.1 ps (SS), +12.6 ps (TT), +4.6 ps (FF) | run R21 |
| Slew 320 ps and load, every corner, sign-off | 0 pins over | 0 pins over (sign-off electrical passed) | run R21 |
| Clock insertion delay at SS, clk_core and clk_out | 350 ps | 338.2 ps and 245.4 ps on the routed database | run R21 (make check-clock-route) |
| Clock skew at SS, clk_core and clk_out | 80 ps | 45.3 ps and 4.4 ps on the routed database | run R21 (make check-clock-route) |
| SLVT cells | 32% | 7.42% of logic cells on the final database | run R21 (make check-slvt) |
| Utilization | 54%, 1.6:1, long side east-west | 54.1% routed, core 308.4 x 192.8 um, 1.600:1 | run R21 (sign-off placement) |
| Static IR drop per rail | 3% at 1.25x power-virus power (2.4% at the measured power) | 1.34% (VDD 9.37 mV), 1.39% (VSS 9.76 mV) at the workload's 93.50 mW | run R21 (sign-off ir) |
| Drop at clock-tree cells | 1.6% per rail at the measured power | VDD 1.221% at clk_l1_84, VSS 1.239% at clk_trunk_27515 | run R21 (make check-clock-drop) |
| Routed design with no violation | 0 | 0 router violations; sign-off drc and routing passed | run R21 |
| Cells | about 50,000 (estimate) | 97,403 after synthesis, 115,460 routed | run R21 |
| Coverage of RTL lines and branches | 90% | lines 100%, branches 99.3% | sign-off coverage in run R21 |
| Mutants caught | 85% overall, 70% control | 86.7%, 90.0% | sign-off mutants in run R21 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (run with `--record`) | run R21 |

The workload's 10 tiles end before the schedule has settled, so its
figure is not the steady rate of that mix, and test=heavy gives the
binding figure (Quarto-ANS Specification, section 6.3).

The block is one level, `quarto_ans`, with no hardened block inside, so
flat timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench and the plain-write macro models |
| model/ | the bit-exact reference model, its decoder, the schedule model and the case generator |
| tests/ | generated test cases and unit testbenches |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS synthesis settings and the Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of flow runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS signs the block off. It also needs OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform and its
fakeram macros, Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3 with NumPy. The build folder is `build/`.

## Own checks

These check the targets that signoff does not measure. Each is run once on
a planted bad input and seen to fail there (`make check-own-bad`, and
`make check-floorplan-bad` for the floorplan check).

| Check | Target | Make target |
|---|---|---|
| scripts/check_floorplan.tcl | utilization 54%, outline 1.6:1 | check-floorplan |
| scripts/check_slvt.tcl | SLVT share of logic cells 32% or less | check-slvt |
| scripts/clock_report.tcl | insertion 350 ps and skew 80 ps at SS, each clock | check-clock-route (check-clock-cts reports the tree stage) |
| scripts/clock_cell_drop.py | drop at any clock-tree cell 1.6% per rail at the measured power | check-clock-drop |
| scripts/xprop_sim.sh | no control output unknown after reset, four-state Icarus, RTL and netlist | check-xprop |
| scripts/scan_shift_sim.sh | a pattern through all 8 chains in shift mode | check-scan-shift |
| scripts/scan_mode_settle.tcl | every path from scan_mode within one 10 ns tester period at SS (integration notes, section 4), on the SPEF extracted from that database | check-scan-mode-settle |

Three reports judge no target and stop when they cannot read their inputs.
scripts/shift_skew.tcl (make shift-skew) reports the shift-mode hold
slack between the two clock domains, and make netlist-stat the Liberty
area at SS of the netlist after the prune, from the statistics that
flow/tcl/synth_prune.tcl writes.
scripts/ir_map.py (make ir-maps) draws the IR map of each rail from the sign-off run.
scripts/stage_cycles.sh (make stage-cycles) builds the testbench inside
a wrapper, tb/stage_cycles_tb.sv, that times the clustering, the table
build and the encoder of every tile in test=workload and test=heavy, for
the Quarto-ANS Specification, section 6.3. It stops when a run does not
pass or prints no stage cycles.

## Use

    .ci/run            # continuous integration: model tests, bench, coverage, mutants, flow to placement, own checks
    make synth         # ORFS synthesis at the slow corner
    make place         # floorplan, power grid, scan and placement
    make route         # clock tree, global route (make grt) and detailed routing
    make views         # ECO, finish, GDS and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC)
    make signoff       # all of the above, then the whole sign-off run, the own checks and the IR maps
    make ci-flow       # the flow through placement with its stops, and the floorplan check

Each stage reruns when the content of its inputs changes. The detailed
router runs on at most 6 threads, because at 8 it took up to 45 GB of
memory (run R10), and at 6 it still ran out of 48 GB in run R13. With
less capacity on M2 and M3 at global route it peaked at 46.4 GB in run
R14 and took 2 hours 23 minutes. Nothing else should run beside it, and a
machine of 48 GB should have swap space set up as a reserve (R14 ran with
40 GB of swap and used none). The ECO stage first closes hold misses
left after routing by moving cells of their paths to a slower threshold
voltage, which changes no wire. Timing repair with new buffers and the
sign-off routing faults listed in flow/routing_faults.txt for the
routed database at hand then run a
whole pass of the detailed router again (1 hour 7 minutes and 47 GB for
one net in run R15c, 38 minutes and 46.7 GB in run R16c). `ECO_SKIP=1`
leaves out the repair with buffers, not the threshold voltage swaps or
the listed faults. A group of faults applies only to the routed database
whose DEF digest it gives, because the route stage does not repeat bit
for bit from another checkout. The repair with buffers had stopped on OpenROAD error
EST-0104 while the stage made its placement estimate before the swaps and
the incremental global route (R16c record), and the swaps made after the
estimate caused it (R18 record, section 4). It now makes it after them,
and is on by default.
