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

The block is **signed off**. Run R20 rebuilt the RTL of commit c72db48
with `make signoff` at commit 7cba692, from a clean clone and an empty
build folder, in 5 hours 8 minutes. It ended in **SIGNOFF PASS, 29 checks
passed** (not applicable: frozen, antenna, levels, faults, record), in
func and shift at SS, TT and FF, and every own check passed. Its placed,
routed and final databases are those of run R19 (commit 0f55708), and so
is every figure below (R20 record, section 3). The earlier sign-offs of
R16c, R17, R18 and R19 are kept in their records.

The tree stage of R19 and R20 pads the clk_out pin to the FF gap that the port
budgets measure, makes the clk_out gate SLVT, and times every clock gate
in a second shift repair pass. Its ECO stage put one hold buffer behind
scan_in[2], as in R17, and the worst hold slack at FF is +8.1 ps in
both modes, from u_fifo.g_slot[1].word[36] to a scan input (Quarto-ANS
Integration Notes, section 3).

Commit 7cba692 has R19's flow with three changes: the tree stage's
checks from the review of 0f55708 (commit 85d70a1), one list of Liberty
files for every stage (commit a19037a), and the place stage's mirroring
in a session of its own. Later commits change only two own check
scripts, whose figures on R19's build were unchanged, and the documents.

optimize_mirroring settled two cells differently from run to run while
it ran in the place stage's main session, and every later stage
followed, so R19 reads +16.8 ps of setup on its routed database where
R17 read +29.0 ps. Since commit 7cba692 it runs in a session of its own,
and R20 then wrote R19's placed and routed databases again (R20 record,
sections 1 and 3).
flow/routing_faults.txt gives each group of routing faults the digest of
the routed database it was found on, and the ECO stage applies only its
own database's group (R18 record, sections 1 and 3).

The reviews of the changes are sections 1.11 to 1.16 of the Quarto-ANS
Design Review, and the latest run record is runs/r20_mirroring_session.rst.

![Routed block](runs/images/r19_routed.png)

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
is frozen at c72db48, which runs R15b, R16, R17, R19 and R20 built to a
routed database and sign-off.

## Targets

The table gives each target of the specification against the latest
measured figure and the run or commit that produced it. Runs are recorded
in runs/. R20 was built from the RTL of commit c72db48, synthesized with
-nofsm and -nordff and with its dead flip-flops removed, with the flow of
commit 7cba692 from synthesis to sign-off, and gave the figures of R19.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, cycles per 2,048-token tile | 2,500 | 2,443 | bench workload, CI at commits a19037a and 0e712ff; sign-off bench in runs R20 and R19 |
| Setup, func, every corner, sign-off | 0 ps | +16.8 ps (SS), +166.6 ps (TT), +243.3 ps (FF) | runs R20 and R19 |
| Hold, func, every corner, sign-off | 0 ps | +31.0 ps (SS), +18.6 ps (TT), +8.1 ps (FF) | runs R20 and R19 |
| Setup and hold, shift, every corner, sign-off | 0 ps | setup +1,437.3 ps (SS); hold +31.0 ps (SS), +18.6 ps (TT), +8.1 ps (FF) | runs R20 and R19 |
| Slew 320 ps and load, every corner, sign-off | 0 pins over | 0 pins over (sign-off electrical passed) | runs R20 and R19 |
| Clock insertion delay at SS, clk_core and clk_out | 350 ps | 342.4 ps and 275.1 ps on the routed database | runs R20 and R19 (make check-clock-route) |
| Clock skew at SS, clk_core and clk_out | 80 ps | 57.4 ps and 5.8 ps on the routed database | runs R20 and R19 (make check-clock-route) |
| SLVT cells | 32% | 8.43% of logic cells on the final database | runs R20 and R19 (make check-slvt) |
| Utilization | 54%, 1.6:1, long side east-west | 53.5% routed, core 308.4 x 192.8 um, 1.600:1 | runs R20 and R19 (sign-off placement) |
| Static IR drop per rail | 3% at 1.25x power-virus power (2.4% at the measured power) | 1.33% (VDD 9.31 mV), 1.48% (VSS 10.33 mV) at the workload's 93.11 mW | runs R20 and R19 (sign-off ir) |
| Drop at clock-tree cells | 1.6% per rail at the measured power | VDD 1.221%, VSS 1.475%, both at clk_trunk_26770 | runs R20 and R19 (make check-clock-drop) |
| Routed design with no violation | 0 | 0 router violations; sign-off drc (its deck on 128 of the die's 640 windows) and routing passed | runs R20 and R19 |
| Cells | about 50,000 (estimate) | 95,810 after synthesis, 113,297 routed | runs R20 and R19 |
| Coverage of RTL lines and branches | 90% | lines 100%, branches 99.2% | sign-off coverage in runs R20 and R19 |
| Mutants caught | 85% overall, 70% control | 86.7%, 85.0% | sign-off mutants in runs R20 and R19 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (run with `--record`) | runs R20 and R19 |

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
