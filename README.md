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

The block is **not signed off**. The RTL is frozen (below). Run R14 took
the netlist of commit 65cb869 from the power grid stage to a routed
database with no router violation, a GDS, the hand-off views and a whole
sign-off run in func and shift at SS, TT and FF, with the flow of commit
a13cc57. Setup, hold, slew and load are met in both modes at every
corner, the routed design has no open, short or router violation, DRC
and LVS pass, the static drop is 1.42%, and the drop at the clock-tree
cells meets its 1.6% on both rails. The first whole sign-off run ended
in SIGNOFF FAIL with 26 checks passed: slack and electrical failed only
on pending rows left from R11 with nothing under them, since removed,
and the record check on R11's hold figure. A second whole run with
`--record` wrote R14's figures to runs/signoff.csv and ended in
**SIGNOFF OPEN with 28 checks passed and rtl open**. Open after
R14, each in signoff/pending with its figure:

* the register comparison with the RTL (rtl): 14 of 23,674 registers and
  1 of 876 macro inputs, against R11's 9,492 and 320. A probe of the
  synthesis traced them to three of its passes (a constant bit taken out
  of a kept register, a read port's address register made anew, and FSM
  re-encoding). Commit 815016a synthesizes without FSM re-encoding and
  without merging registers into read ports, which removes two of them
  in a synthesis run of its own, and commit c72db48 takes the constant
  bit out of the RTL (below); neither is built to a final netlist yet;
* the clk_core skew on the routed database: 81.5 ps against 80 ps, from
  9 early and 9 late sinks of 23,747;
* the ECO stage, which was stopped in its detailed route: the block was
  finished with `make signoff ECO_SKIP=1`, as in R11.

The run record is runs/r14_route_layers.rst.

Run R15 is building the frozen RTL of commit c72db48 from an empty build
folder, with a tree stage changed for the skew miss (commits bb6b778 and
e42daca): at most 10 loads under a leaf cell, a balance of the early
branches, and pads behind the clk_out pin so that shift-mode hold at the
stream outputs no longer costs func setup there. On the placement
estimate its clk_core tree reads 379.8 ps of insertion and 42.5 ps of
skew, where R14's tree read 379.0 ps of insertion before routing took it
to 337.6 ps. Global route of R15 ended with no overflow and, after its
repair, setup +10.7 ps and hold +11.7 ps at FF, and detailed routing was
started from it. Detailed routing ended with no violation, and on the
routed database both clocks meet their limits: clk_core 333.0 ps of
insertion and 42.2 ps of skew, clk_out 249.1 ps and 16.5 ps (make
check-clock-route). Its whole sign-off run was started from the final
database of R15b; until it is recorded, the table below gives R14's
sign-off figures, and R15b's for the clocks. The record is runs/r15_clock_balance.rst, and the
review of the tree changes is section 1.9 of the Quarto-ANS Design
Review.

![Routed block](runs/images/r14_routed.png)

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
bench, coverage and mutants checks with 2,443 cycles per tile. The RTL
is frozen at c72db48; no routed build of it exists yet.

## Targets

The table gives each target of the specification against the latest
measured figure and the run or commit that produced it. Runs are recorded
in runs/; R14 was built with the flow of commit a13cc57 (global route at
bc71733) from the netlist of commit 65cb869 with the RTL of d2e41c5.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, cycles per 2,048-token tile | 2,500 | 2,443 | bench workload, CI runs at commits 815016a and c72db48; sign-off goals in run R14 |
| Setup, func, every corner, sign-off | 0 ps | +21.6 ps (SS), +179.3 ps (TT), +248.7 ps (FF) | run R14 |
| Hold, func, every corner, sign-off | 0 ps | +13.4 ps (SS), +7.7 ps (TT), +2.9 ps (FF) | run R14 |
| Setup and hold, shift, every corner, sign-off | 0 ps | setup +1,409.4 ps (SS); hold +13.2 ps (SS), +7.7 ps (TT), +2.5 ps (FF) | run R14 |
| Slew 320 ps and load, every corner, sign-off | 0 pins over | 0 pins over, worst slew 285.7 ps (SS) | run R14 |
| Clock insertion delay at SS, clk_core and clk_out | 350 ps | 333.0 ps and 249.1 ps on the routed database | run R15b, flow of commit e42daca (make check-clock-route) |
| Clock skew at SS, clk_core and clk_out | 80 ps | 42.2 ps and 16.5 ps on the routed database (R14: 81.5 ps, a miss) | run R15b, flow of commit e42daca (make check-clock-route) |
| SLVT cells | 32% | 7.74% of logic cells on the final database | run R14 (make check-slvt) |
| Utilization | 54%, 1.6:1, long side east-west | 53.1% routed, core 308.4 x 192.8 um, 1.600:1 | run R14 (sign-off placement) |
| Static IR drop per rail | 3% at 1.25x power-virus power (2.4% at the measured power) | 1.37% (VDD 9.59 mV), 1.42% (VSS 9.94 mV) at the workload's 90.3 mW | run R14 (sign-off ir) |
| Drop at clock-tree cells | 1.6% per rail at the measured power | VDD 1.37%, VSS 1.42%, both at clk_l3_1 | run R14 (make check-clock-drop) |
| Routed design with no router violation | 0 | 0 (ECO skipped: stopped in its route) | run R14 |
| Cells | about 50,000 (estimate) | 96,990 after synthesis, 112,750 routed | run R14 |
| Coverage of RTL lines and branches | 90% | lines 100%, branches 99.2% | CI run at commit bc71733; sign-off coverage passed in run R14 |
| Mutants caught | 85% overall, 70% control | 86.7%, 85.0% | CI run at commit bc71733; sign-off mutants passed in run R14 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, rtl open (second whole run, with `--record`) | run R14 |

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
memory (run R10), and at 6 it still ran out of 48 GB in run R13. With
less capacity on M2 and M3 at global route it peaked at 46.4 GB in run
R14 and took 2 hours 23 minutes. Nothing else should run beside it, and a
machine of 48 GB should have swap space set up as a reserve (R14 ran with
40 GB of swap and used none). The ECO stage runs a whole pass of the
detailed router again when it changes anything; `ECO_SKIP=1` passes the
routed database through (R11, R14).
