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

The block is **not signed off**. The RTL is frozen (below). Run R11 rebuilt
the block from a clean clone with `make signoff` and took it to a routed
database with no router violation, a GDS, the hand-off views and a whole
sign-off run in func and shift at SS, TT and FF. Func mode meets setup and
hold at every corner, both clocks meet their insertion and skew targets,
and the static drop is 2.14%. Sign-off ended in SIGNOFF FAIL with 17
checks passed, and the record is committed (runs/signoff.csv). Open after
R11: shift-mode output hold (up to -40.3 ps at FF), five slew misses, the
register comparison with the RTL, the ECO stage's route (23 violations,
so the block was finished with `make signoff ECO_SKIP=1`) and the drop at
the clock-tree cells on VDD (1.80% against 1.60%). Every open item
stands in signoff/pending with its figure.

Run R12, recorded in runs/, rebuilt the block with fixes for three of
these: wider M8 and M9 straps for the clock-cell drop, slew and load
margins at global route, and a shift-mode hold repair that now times the
registers behind the clock gates that launch the outputs, which it had
left untimed, the cause of R11's output hold miss. R12 was stopped in
detailed routing. The register comparison fails because synthesis
merges registers with equal inputs, so the synthesis now keeps them
apart (commit 65cb869), and the floorplan sets the frozen core outright.

Run R13 built that netlist with `make signoff` at commit 8745e92, with a
scan_en tree that meets the slew limit and every scan chain starting and
ending on a clk_core flip-flop. It reached global route with no overflow,
setup +10.6 ps and hold +12.1 ps (FF), and then the detailed router ran
out of the machine's 48 GB in its second pass, with two thirds of its
violations on M2. The route stage now gives M2 and M3 less capacity at
global route, which cut M2's demand by 44% on R13's tree database with no
overflow (commit b19e7f7). Run R14 rebuilds from the power grid stage
with it, and its placement is recorded in runs/. The figures below are
R11's.

![Routed block](runs/images/r11_routed.png)

## RTL freeze

The RTL is frozen at commit d2e41c5, the last commit that changed rtl/.
The results of runs R06 to R10 called for no further RTL change: every
fault they found lay in the flow, the constraints or the floorplan. The
outline, the placed cell area and the bump offset of the frozen RTL stand
in the Quarto-ANS Specification, section 8.1 (table "Outline at RTL
freeze"); from here on the outline is a limit. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets

The table gives each target of the specification against the latest
measured figure and the run or commit that produced it. Runs are recorded
in runs/; R11 was built from commits 0c781ec to 743cea4 (flow) with the
RTL of d2e41c5.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, cycles per 2,048-token tile | 2,500 | 2,443 | bench workload, CI run at commit bc71733 |
| Setup, func, every corner, sign-off | 0 ps | +9.9 ps (SS), +164.9 ps (TT), +249.2 ps (FF) | run R11 |
| Hold, func, every corner, sign-off | 0 ps | +25.3 ps (SS), +16.7 ps (TT), +3.9 ps (FF) | run R11 |
| Setup and hold, shift, every corner, sign-off | 0 ps | setup +1,480.9 ps (SS); hold -0.3 ps (SS), -24.5 ps (TT), -40.3 ps (FF) at out_data | run R11 |
| Clock insertion delay at SS, clk_core and clk_out | 350 ps | 322.5 ps and 180.5 ps on the routed database | run R11 (make check-clock-route) |
| Clock skew at SS, clk_core and clk_out | 80 ps | 56.4 ps and 5.1 ps on the routed database | run R11 (make check-clock-route) |
| SLVT cells | 32% | 8.19% of logic cells on the final database | run R11 (make check-slvt) |
| Utilization | 54%, 1.6:1, long side east-west | 52.9% routed (50.1% placed), core 308.4 x 192.8 um, 1.600:1 | run R11 |
| Static IR drop per rail | 3% at 1.25x power-virus power | 2.14% (VDD 15.0 mV), 2.02% (VSS) at the workload's 90.0 mW | run R11 (sign-off ir) |
| Drop at clock-tree cells | 1.6% per rail at the measured power | VDD 1.80% (miss), VSS 1.50% | run R11 (make check-clock-drop) |
| Routed design with no router violation | 0 | 0 (ECO skipped: its route kept 23) | run R11 |
| Cells | about 50,000 (estimate) | 96,232 after synthesis, 111,932 routed | run R11 |
| Coverage of RTL lines and branches | 90% | lines 100%, branches 99.2% | CI run at commit bc71733 |
| Mutants caught | 85% overall, 70% control | 86.7%, 85.0% | CI run at commit bc71733 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL, 17 checks passed, 6 open | run R11 |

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

scripts/shift_skew.tcl (make shift-skew) reports the shift-mode hold
slack between the two clock domains and judges nothing. scripts/ir_map.py
(make ir-maps) draws the IR map of each rail from the sign-off run.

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
memory (run R10), and at 6 it still ran out of 48 GB in run R13. Nothing
else should run beside it.
