.. ----------------------------------------------------------------------
.. r19_clean_rebuild.rst  make signoff with the new tree stage
.. ----------------------------------------------------------------------

============================================
R19 Clean Rebuild with the New Tree Stage
============================================

1. Tree stage
=============

Run R19 rebuilt the block with ``make signoff NUM_THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at commit 0f55708, on a new
machine with an empty build folder. The RTL is that of commit c72db48.
Three changes since R18 reach the database. Synthesis writes the netlist
without attributes (design review, finding Y2), the place stage runs
with address space randomization off (section 4), and the tree stage
has three changes:

1. The clk_out pads are added until the mean clk_out arrival at FF, as
   mean_clock_arrival measures it for the port budgets, is within 120 ps
   of clk_core's (U1). The old loop counted late arrivals at SS.
2. The clk_out clock gate takes the clock flavour, SLVT (U11).
3. The shift repair times every clock gate in a second pass with 10 ps
   in hand, and a last session times func mode after it and stops on an
   output setup miss (U5, U6).

The pad loop stopped after five pads, as R17's old loop had::

    clk_out delay round 6, SS: mean arrival clk_core 337.3 ps, clk_out 239.7 ps, gap 97.6 ps
    clk_out delay round 6, FF: mean arrival clk_core 245.3 ps, clk_out 134.5 ps, gap 110.8 ps
    clk_out delay: 5 pad buffers BUFx2_ASAP7_75t_R
    clk_out gate u_fifo.u_held_gate.u_icg: ICGx1 in the clock flavour

The shift repair put 1,781 hold buffers on the paths of the seven output
register gates, and the second pass, with all 2,352 gates timed, found
hold at +6.9 ps (FF) and added 5 more::

    Shift mode, every gate timed: hold WNS 28.3 ps (SS), 6.9 ps (FF)
    [INFO RSZ-0032] Inserted 5 hold buffers.

The 10 ps of the second pass rest on a timing session on R18's final
database with the SPEF of its views stage, in shift mode at FF with the
SE pin of every gate set to 0. It found 9,364 endpoints under 20 ps
(7,777 SI pins, 1,317 D pins, the rest SRAM pins) and 7 under 10 ps,
all of which sign-off had passed. Finding Q1's 17,294 endpoints were
therefore those under the 20 ps margin, not misses. The session's worst
slack, +9.2 ps, is above the +7.7 ps of sign-off on the same database,
and the difference was not traced.

The table compares the tree stage summaries of R17 and R19, both built
from the RTL of commit c72db48.

.. table:: Tree stage, R17 against R19

   ====================================  ==============  ==============
   Figure                                R17             R19
   ====================================  ==============  ==============
   clk_out pads                          5               5
   FF gap after the pads (port budgets)  not measured    110.8 ps
   clk_out latest arrival (SS)           270.3 ps        258.7 ps
   clk_out late arrival spread (SS)      16.6 ps         5.0 ps
   clk_core insertion (SS)               391.5 ps        391.5 ps
   clk_core late arrival spread (SS)     63.1 ps         63.1 ps
   Setup WNS, func, SS, before shift     -5.7 ps         -5.7 ps
   Hold WNS, func, FF                    +9.9 ps         +9.9 ps
   Shift repair cells, second pass       none            5
   Setup WNS, func, SS, final            not measured    -22.3 ps
   Output setup, func, SS, final         not measured    +13.5 ps
   Hold WNS, func, FF, final             not measured    +10.0 ps
   Utilization                           52.3%           52.3%
   ====================================  ==============  ==============

The clk_out tree arrives 11.6 ps earlier and its spread is 11.6 ps
smaller, with the same five pads and the clk_out gate now SLVT. The shift repair
takes func setup from -5.7 ps to -22.3 ps at u_intake.group[0], a token
input path, and the global-route repair works it up again (section 2).
The outputs keep +13.5 ps at tok_ready, and out_last keeps +205.3 ps.

2. Route, ECO and sign-off
==========================

Global route had no overflow. Its repair met setup and hold with 7,596
hold buffers at the 15 ps margin::

    Global route: setup WNS -29.0 ps, hold WNS 6.3 ps (FF)
    [INFO RSZ-0032] Inserted 7596 hold buffers.
    After repair: setup WNS 10.6 ps, hold WNS 14.2 ps (FF)

The detailed router ended with 0 violations at up to 45.2 GB. The
routed database has the DEF digest 0a237f616324c8fb, for which no
routing fault is listed, and the ECO stage left R16's group out. It
swapped one cell's threshold voltage and put one hold buffer on the
scan_in[2] path, as in R17, at up to 47.2 GB::

    ECO: routed database of route 6a50385b53a46ffa, DEF digest 0a237f616324c8fb
    ECO: 0 routing faults of this routed database and 2 of others listed in flow/routing_faults.txt
    Hold Vt swap round 1: 1 endpoints under 5.0 ps, 1 cells swapped, hold WNS -1.4 ps (FF), setup WNS 16.8 ps (SS)
    [INFO RSZ-0032] Inserted 1 hold buffers.

Sign-off ran with 8 jobs and ended in SIGNOFF PASS. Its routing check,
the last to finish, found no fault on the new route::

    PASS  routing      6 of 6 items passed, 2147 s
    SIGNOFF PASS quarto_ans: 29 passed; not applicable: frozen, antenna, levels, faults, record

make signoff then ran the own checks, and all passed::

    slvt_share PASS 8.43 % of 113297 logic cells (limit 32.0 %)
    insertion_clk_core       PASS 342.4 ps at u_hist_l1_s0.u_macro/clk (limit 350 ps)
    skew_clk_core            PASS 57.4 ps (limit 80 ps)
    insertion_clk_out        PASS 275.1 ps at out_data[0]$_DFF_P_/CLK (limit 350 ps)
    skew_clk_out             PASS 5.8 ps (limit 80 ps)
    clock_cell_drop_VDD PASS 1.221 % (8.54 mV) at clk_trunk_26770 (162.486, 95.31)
    clock_cell_drop_VSS PASS 1.475 % (10.33 mV) at clk_trunk_26770 (162.486, 95.58)
    xprop_rtl PASS / xprop_netlist PASS
    scan_shift PASS 8 chains of 2971 2971 2971 2970 2970 2970 2970 2970 flops
    scan_mode_settle PASS worst setup slack 2324.6 ps at tok_ready over 6382 endpoints
    SS clk_core to clk_out hold WNS     75.8 ps: clk_out may arrive this much later
    FF clk_core to clk_out hold WNS     77.0 ps: clk_out may arrive this much later
    FF clk_out to clk_core hold WNS     75.3 ps: clk_out may arrive this much earlier

The whole make took 4 hours 35 minutes. The stages through placement
took 22 minutes and the tree stage 12. Global route took 80 minutes with
CI and the scratch tree stage of section 3 beside it, detailed routing
62, the ECO stage 42 and sign-off 44. runs/signoff.csv holds this run's
figures (``--record``). The table compares R17 and R19.

.. table:: Routed and signed-off figures, R17 against R19

   =======================================  ==============  ==============
   Figure                                   R17             R19
   =======================================  ==============  ==============
   Global route, after repair, setup (SS)   +11.8 ps        +10.6 ps
   Detailed route, hold (FF, flow's view)   -0.3 ps         +0.9 ps
   Setup, func, SS / TT / FF                +29.0 ps /      +16.8 ps /
                                            +178.9 ps /     +166.6 ps /
                                            +251.9 ps       +243.3 ps
   Hold, func, SS / TT / FF                 +30.0 ps /      +31.0 ps /
                                            +18.0 ps /      +18.6 ps /
                                            +7.9 ps         +8.1 ps
   Hold, shift, FF                          +7.7 ps         +8.1 ps
   clk_core insertion / skew (SS)           347.0 / 57.6    342.4 / 57.4
   clk_out insertion / skew (SS)            287.0 / 17.7    275.1 / 5.8
   Drop, VDD / VSS                          1.33% / 1.54%   1.33% / 1.48%
   Clock-cell drop, VDD / VSS               1.278% /        1.221% /
                                            1.542%          1.475%
   Power on the workload                    93.11 mW        93.11 mW
   Cells, routed                            113,284         113,297
   Cell area                                17,765 um2      17,766 um2
   SLVT share                               8.45%           8.43%
   Wire length                              749,626 um      749,790 um
   =======================================  ==============  ==============

The worst func setup path is now u_table.dirty[6] to
u_chist.u_macro/wd_in[37], 12.2 ps below R17's worst. R16 and R17,
built from one netlist with the same tree stage, differed by 4.2 ps.
The path was not compared with R17's in detail. The worst hold path at FF, in both modes, runs from
u_fifo.g_slot[1].word[36] to the scan input of u_fifo.g_slot[5].word[42],
no longer from a scan input port. The clk_out tree routed with 5.8 ps of skew, with its clock gate now
SLVT. The shift skew later than clk_core
is 75.8 ps at SS, below the 78 ps that the integration notes allowed
after R17, so section 4 of the Quarto-ANS Integration Notes now allows
75 ps.

The routed block and the IR maps of the workload are below.

.. image:: images/r19_routed.png

.. image:: images/r19_ir_VDD.png

.. image:: images/r19_ir_VSS.png

3. Review fixes on R19's tree database
======================================

The review of these changes (design review, section 1.15) led to commit
85d70a1, which changes the checks of the tree stage but none of its
steps. The tree stage of that commit (all three sessions, 8 threads) was
run in a scratch folder on R19's placed database while R19's global
route ran. Its database has the same SHA-256 as R19's tree database
(d510d5c7846b8671), and its summaries equal R19's but for the run time.
Both shift passes found every SE pin (7 and 2,352 gates).

The func session of each commit was then run on that database with the
clk_out output budget raised from 625 to 850 ps in a copy of the func
SDC. The old session read the first path group and passed, and the new
one stopped::

    0f55708  Output setup (func, SS, final)         13.5 ps  tok_ready          exit 0
    85d70a1  Output setup (func, SS, final)        -19.7 ps  out_last           exit 1
    Error: cts_func.tcl, 75 cts_func: func setup at the outputs misses by 19.7 ps after the shift repair

The pad loop's new stop (after eight pads) was not run on a planted
input.

4. Placement without address space randomization
================================================

Commit 8790aaa ran the place stage under ``setarch -R`` as a trial
against finding Z9, in which optimize_mirroring settles _127456_ and
u_store.data[7][19] differently from run to run. Three scratch runs of
the stage with it, each from R17's scan database at 8 threads, mirrored
30,488, 30,487 and 30,489 cells and still disagreed on the same two
cells. R19's own place stage mirrored 30,488 cells and set the two
cells to FS and S, as R16 had, where R17 had S and FS. Commit 85d70a1
removed the trial, and the cause is still not found.

5. Planted failures and what stays open
=======================================

``make -k check-own-bad`` was run on R19's build at commit 0212f8a
(20 minutes, beside CI), and every check failed on its planted input as
it should::

    slvt_share FAIL 53.44 % of 94067 logic cells (limit 32.0 %)
    insertion_clk_core       FAIL 391.5 ps at u_encoder.g_piece[7].g_entry[3].bound[7]$_DFF_P_/CLK (limit 1 ps)
    clock_cell_drop_VDD FAIL 1.729 % (12.10 mV) at clkbuf_2_1_0_clk_core
    xprop_rtl FAIL XPROP FAIL: 212 samples X or Z
    scan_shift FAIL SCAN FAIL: 18 mismatches
    scan_mode_settle FAIL worst setup slack -2675.4 ps at tok_ready over 6382 endpoints, input delay 5000 ps
    parasitics               FAIL build/checks/bad/other.spef was extracted from another database (...)

The tree stage of commit 85d70a1 was run on R19's
placed database, but its place stage, now without setarch, and the
stages after the tree were not run, and a rebuild at that commit will
give its own route, whose faults, if sign-off finds any, must be listed
under that route's digest. The placement still does not repeat bit for
bit (Z9).
