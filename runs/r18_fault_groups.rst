.. ----------------------------------------------------------------------
.. r18_fault_groups.rst  Routing faults tied to their routed database
.. ----------------------------------------------------------------------

=================================================
R18 Routing Faults Tied to Their Routed Database
=================================================

1. R17's route under sign-off's routing check
=============================================

R17's ECO stage routed _041981_ again for a fault that sign-off had found
on R16's route, because flow/routing_faults.txt named the fault by the
route stage's input hash, which R17 shares with R16 (design review,
finding Y1). To learn whether R17's own route had that fault, sign-off's
routing check was run by hand on R17's routed database (run R17r). A
worktree of commit a89a766 was given a build folder in which
final/quarto_ans.odb linked to R17's build/route/quarto_ans.odb, and
``signoff run signoff/quarto_ans.toml --only routing -j 8`` was run in
it with an output folder of its own::

    PASS  routing      6 of 6 items passed, 895 s
    figures: wire_length_um=7.4962e+05

R17's route had no routing fault, so the reroute was not needed there.
Commit e319eb6 gives each group of faults the first 16 hexadecimal
digits of the SHA-256 of the DEF that the route stage wrote, beside the
input hash, and the ECO stage applies only the group of its own routed
database. R16's group now reads::

    route bc17a4f99e6c10b4 def 66cc05e871741d58

The same commit has the views stage write quarto_ans.spef.source, with
the SHA-256 of the database the SPEF was extracted from. The settling
check, the routed clock report and the shift skew report refuse a SPEF
without that record or with another database's, in place of the file
time test of the settling check (design review, finding X6).

2. ECO stage and sign-off on R17's route
========================================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` was
run in the working folder at commit e319eb6 on R17's build folder. The
stages up to the route were current by their input hashes, so make ran
the ECO stage and everything after it. Two scratch runs of the place
stage (section 3) ran beside the ECO stage. The ECO stage left R16's
group out and repaired hold as in R17::

    ECO: routed database of route bc17a4f99e6c10b4, DEF digest 04883374dab02895
    ECO: left out, found on route bc17a4f99e6c10b4 def 66cc05e871741d58: Metal Spacing/M4: VDD and _041981_ at 50.224 109.329 um
    ECO: 0 routing faults of this routed database and 2 of others listed in flow/routing_faults.txt
    Hold Vt swap round 1: 1 endpoints under 5.0 ps, 1 cells swapped, hold WNS -2.1 ps (FF), setup WNS 29.0 ps (SS)
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO: wiring changed on 15 nets, 13 of them clock nets

The table compares the stage summaries of R17 and R18.

.. table:: ECO stage, R17 against R18

   ================================  ==============  ==============
   Figure                            R17             R18
   ================================  ==============  ==============
   Routing faults applied            2               0
   Nets routed again                 3               2
   Nets with changed wiring          18              15
   Hold buffers                      1               1
   Hold WNS, func, FF, after ECO     +5.3 ps         +5.3 ps
   Router violations                 0               0
   Peak memory                       46.9 GB         46.7 GB
   Time                              about 50 min    52 min
   ================================  ==============  ==============

The views stage wrote the SPEF's source record, and its digest equals
sha256sum of the final database (66c373ea25bd6ca4). The sign-off run
took 43 minutes and ended in SIGNOFF PASS::

    PASS  routing      6 of 6 items passed, 2618 s
    SIGNOFF PASS quarto_ans: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure of report.json that R17's record gives came out the same:
setup +29.0 ps (func, SS), hold +7.9 ps (func, FF) and +7.7 ps (shift,
FF), 93.11 mW on the workload, 1.33% drop on VDD and 1.54% on VSS,
17,765 um2 of cells at 53.5% utilization and 749,626 um of wire.
runs/signoff.csv holds this run's figures (``--record``), which equal
R17's. The whole make took 2 hours 4 minutes.

make signoff then ran the own checks, and all passed::

    slvt_share PASS 8.45 % of 113284 logic cells (limit 32.0 %)
    insertion_clk_core       PASS 347.0 ps at u_hist_l1_s0.u_macro/clk (limit 350 ps)
    skew_clk_core            PASS 57.6 ps (limit 80 ps)
    insertion_clk_out        PASS 287.0 ps at out_data[0]$_DFF_P_/CLK (limit 350 ps)
    skew_clk_out             PASS 17.7 ps (limit 80 ps)
    clock_cell_drop_VDD PASS 1.278 % (8.94 mV) at clk_trunk_26770
    clock_cell_drop_VSS PASS 1.542 % (10.79 mV) at clk_trunk_26770
    xprop_rtl PASS / xprop_netlist PASS
    scan_shift PASS 8 chains of 2971 2971 2971 2970 2970 2970 2970 2970 flops
    scan_mode_settle PASS worst setup slack 2344.1 ps at tok_ready over 6382 endpoints
    FF clk_core to clk_out hold WNS     79.0 ps: clk_out may arrive this much later
    FF clk_out to clk_core hold WNS     73.2 ps: clk_out may arrive this much earlier

``make -k check-own-bad`` was then run on R18's build (14 minutes), and
every check failed on its planted input as it should, the three new
cases of a SPEF from another database included::

    slvt_share FAIL 53.44 % of 94067 logic cells (limit 32.0 %)
    insertion_clk_core       FAIL 391.5 ps at u_encoder.g_piece[7].g_entry[3].bound[7]$_DFF_P_/CLK (limit 1 ps)
    clock_cell_drop_VDD FAIL 1.729 % (12.10 mV) at clkbuf_2_1_0_clk_core
    xprop_rtl FAIL XPROP FAIL: 212 samples X or Z
    scan_shift FAIL SCAN FAIL: 18 mismatches
    scan_mode_settle FAIL worst setup slack -2655.9 ps at tok_ready over 6382 endpoints, input delay 5000 ps
    scan_mode_settle: build/checks/bad/stale.spef has no source record build/checks/bad/stale.spef.source
    scan_mode_settle: build/checks/bad/other.spef was extracted from another database (build/cts/quarto_ans.odb, sha256 42723eaec24293be), not build/final/quarto_ans.odb (sha256 66c373ea25bd6ca4)
    parasitics               FAIL build/checks/bad/other.spef was extracted from another database (...)
    shift_skew: build/checks/bad/other.spef was extracted from another database (...)

The routed block and the IR maps of the workload are below.

.. image:: images/r18_routed.png

.. image:: images/r18_ir_VDD.png

.. image:: images/r18_ir_VSS.png

3. Placement repeat runs
========================

R16 and R17 placed the same netlist with the same cell positions, and
differed only in the orientation of two cells. To find the step, the
place stage (flow/tcl/place.tcl at 8 threads) was run again in scratch
build folders, once from R17's scan database and once from R16's. The
databases of the two scan stages differ in the checkout path that they
carry (finding Y2). All four placements have the same positions and
the same HPWL before optimize_mirroring (570,216.6 um), and differ only
in the orientation of _127456_ and u_store.data[7][19]. The table also
gives the three runs of the test below, which placed every cell at the
same position too.

.. table:: Mirrored cells in seven runs of the place stage

   ====================  ==============  ==================  ===========================
   Run                   Cells mirrored  HPWL after (um)     _127456_ / data[7][19]
   ====================  ==============  ==================  ===========================
   R16                   30,488          562,941.3           FS / S
   R17                   30,488          562,941.2           S / FS
   Scratch, R17's scan   30,489          562,941.2           S / S
   Scratch, R16's scan   30,487          562,941.3           FS / FS
   One thread, run 1     30,489          562,941.2           S / S
   One thread, run 2     30,489          562,941.2           S / S
   One thread, run 3     30,488          562,941.2           S / FS
   ====================  ==============  ==================  ===========================

The two cells are settled by optimize_mirroring differently from run to
run on the same input, so the checkout path does not set the placement.
optimize_mirroring alone, run twice on R16's placed database from two
folders of different path length, gave the same result both times. A
scratch copy of the stage that set one thread for detailed_placement and
optimize_mirroring (8 for the rest) was then run three times from R17's
scan database, and gave two results, so the thread count of those two
steps is not the cause. What differs within a whole run of the stage
was not found. The fault list no longer depends on it, and the
placement is left as it is until the place stage changes, since any
change there reruns every later stage (design review, finding Z9).

4. Order of the placement estimate
==================================

The ECO stage's repair with buffers had stopped on EST-0104 while the
placement estimate was made before both the threshold voltage swaps and
the start of the incremental global route (design review, finding X3).
Three scratch sessions on R16's routed database ran the stage's first
part, up to repair_design, with the estimate in a different place:

.. table:: repair_design after the placement estimate

   ==========================================================  ==============
   Estimate made                                               repair_design
   ==========================================================  ==============
   Before the swaps and the incremental route (the old order)  EST-0104
   After the two swaps, before the incremental route           ran
   Before the incremental route, with no swaps                 ran
   ==========================================================  ==============

The threshold voltage swaps made after the estimate cause the error. The
stage's order, with the estimate after both, stays as it is.

5. Open after R18
=================

The route stage still does not repeat bit for bit (Z9), and the netlist
and databases still carry the checkout path (Y2). A rebuild from a clean
clone will give its own routed database, which none of the listed groups
matches, and any routing fault it has will be found by sign-off and
must then be listed under that database's digest. Findings W9, U1,
U5, U6 and U11 stay open.
