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

![Placed block](runs/images/r06_placement.png)

The block is **not signed off**, and the RTL is not frozen. The placed
design is within its stage target in both modes, on a floorplan with
every macro upright so that all macro pins have router access (run R06).
The clock tree, now a scripted trunk with the clock gates cloned at the
leaves, closes setup and hold at its stage but misses the insertion and
skew targets (run R07). Global routing then has no overflow and setup and
hold stay closed on its parasitics (run R08). Detailed routing, the GDS
and the full sign-off run have not been run yet.

## Targets

The table gives each target of the specification against the latest
measured figure and the run or commit that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, cycles per 2,048-token tile | 2,500 | 2,443 | bench workload, commit e184a99 |
| Setup, func, SS, after placement (ideal clocks) | about -47 ps at this stage | -16.4 ps | run R06 |
| Setup and hold, shift, after placement | 0 ps | +1,345.5 ps setup, +37.8 ps hold | run R06 |
| Setup and hold, func, after global routing | 0 ps | +2.7 ps setup (SS), +9.6 ps hold (FF), no overflow; not detail-routed | run R08 |
| Clock insertion delay, clk_core | 350 ps | 442.7 ps (stock tree: 613.5 ps) | runs R07, R05 |
| Clock skew, clk_core | 80 ps | 85.7 ps late-arrival spread (stock tree: 226.9 ps) | runs R07, R05 |
| SLVT cells | 32% | 12.1% synthesis, 7.4% placed | run R06 |
| Utilization | 54%, 1.6:1, long side east-west | 54.0% planned (50.1% placed), 1.600:1 | run R06 |
| Static IR drop per rail | 3% at 1.25x power-virus power | grid-only estimate 1.85%, no sign-off run | run R06 |
| Drop at clock-tree cells | 2% per rail | not run | - |
| Cells | about 50,000 (estimate) | 96,232 after synthesis | run R01, commit e184a99 |
| Sign-off lock, design, bench, coverage, mutants | pass | pass (lines 100%, branches 99.1%) | commit e184a99 |
| Sign-off early run on the placed database | pass | PARTIAL, every judged check passes | run R04, and CI on each landing |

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

The project needs the `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3. The build folder is
`build/`.

## Use

    .ci/run            # continuous integration: model tests, bench, mutants, flow to placement
    make synth         # ORFS synthesis at the slow corner
    make place         # floorplan, power grid, scan and placement
    make ci-flow       # the flow through placement with its stops, and the floorplan check

Each stage reruns when the content of its inputs changes.
