.. ----------------------------------------------------------------------
.. r13_kept_registers.rst  Kept-register netlist taken to sign-off
.. ----------------------------------------------------------------------

=============================================
R13 Kept-Register Netlist Taken to Sign-Off
=============================================

Run R13 builds the netlist that keeps every register apart (commit
65cb869) in the frozen outline, with the grid of commit 9b2df2a, from the
cached synthesis, floorplan, grid and scan stages of that commit. It was
started with ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` at commit
8745e92, on a machine with 15 cores and 48 GB.

Scan enable tree (run R13c)
===========================

The placement of this netlist at 9b2df2a stopped on the stage's scan_en
check (run R13b, in the record of R12). The report of that database with
scan_en released showed the two failing pins on the third level of the
tree::

    scan_en_tree_2_15/A                   320.00  338.14  -18.14 (VIOLATED)
    scan_en_tree_2_13/A                   320.00  324.66   -4.66 (VIOLATED)

Each third-level buffer sat at the centroid of its 8 loads, which spread
over half of the core, so the wire and not the driver set the slew. A
BUFx12f in place of the BUFx6f at the fourth level left 321.3 ps. The
tree was then torn down in a scratch session on the same database and
built again with 24, 8 and 4 loads a buffer from the leaves up, and
BUFx12f above the second level.

.. table:: scan_en tree on the placement of run R13b, at SS

   ==================================  ================  ================  ================
   Figure                              Old tree          New tree, built   New tree, after
                                                                           repair_design
   ==================================  ================  ================  ================
   Fan-out by level (leaves first)     24, 12, 12, ...   24, 8, 4, ...     24, 8, 4, ...
   Buffers                             1,171             1,195             1,196
   Worst slew at a tree input          338.1 ps          687.7 ps          under 320 ps
   scan_en pins over 320 ps            2                 1                 0
   ==================================  ================  ================  ================

The 687.7 ps pin was a fourth-level input on a root net, which
repair_design buffered. The trial did not legalize the cells or measure
the tree's depth, and it did not place without timing weights as CI
does. The same tree in R13's own placement read 220.2 ps worst, with no
violation and 7 levels, and in CI's placement (commit 256447a) 192.6 ps
and 7 levels.

Placement to global route
=========================

The stitch of commit 8745e92 set the 94 clk_out flip-flops inside chain
0 between two lockup latches, and every chain starts and ends on a
clk_core flip-flop::

    Scan chains: 8 chains of 2979 2979 2979 2979 2979 2978 2978 2978 flops, 2 lockup latches, 15 synchronizer first stages kept off chain ends
    scan_en tree: 23829 loads, 1195 buffers in 6 levels

Chain 0 lies in the west columns and the clk_out flip-flops in the east,
so the two latch nets run about 275 and 330 um and took six large
repeaters. Commit 256447a moves the run into the last chain for the next
build (Quarto-ANS Design Review, finding T3).

.. figure:: images/r13_placement.png

   Placed block of run R13, cell outlines (scripts/layout_image.py --cells
   on build/place/quarto_ans.def)

.. table:: Stage figures of run R13

   ============================  ==========================================================
   Stage                         Figures
   ============================  ==========================================================
   placement                     setup WNS -45.0 ps, TNS -358 ps (SS, ideal clocks),
                                 95,037 cells, utilization 50.3%, scan_en worst slew
                                 220.2 ps with 7 levels, shift hold +35.2 ps (SS)
   clock tree, func              190 clock gates with 1,346 copies, setup WNS +1.0 ps,
                                 hold WNS +9.5 ps (FF), 7,506 hold cells, insertion
                                 clk_core 379.0 ps and clk_out 199.0 ps (M5 estimate),
                                 104,531 cells, utilization 52.1%
   clock tree, shift repair      1,792 cells, shift hold +26.7 ps (SS), +20.0 ps (FF)
   global route and repair       no overflow (17.7% of resources), 18 buffers for 11
                                 slew misses, 6,317 hold buffers for 6,298 endpoints
                                 (about 75 minutes), then setup +10.6 ps, hold
                                 +12.1 ps (FF)
   ============================  ==========================================================

Detailed route stopped by memory
================================

The detailed router ran on 6 threads from 05:50. Its first pass took
63 minutes and ended with 32,177 violations, and its memory grew with the
pass from 5.9 GB to 44.8 GB::

    [INFO DRT-0199]   Number of violations = 32177.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    281      0     37      0     17      0     58      0
    EOL                  0      0   1706      0    261      0     89      0      3      0      3      0      0
    Metal Spacing      369      0    825      0   1666      0     39      0      8      0     17      0      2
    Recheck             46      0   6580      0   4089      0    678      0     78      0     55      0      9
    Short                0      2   3403    151    741     33     88      5     38      5     67      6     29
    eolKeepOut           0      0   9306      0    933      0    433      0     12      0      9      0      0
    [INFO DRT-0267] cpu time = 05:57:28, elapsed time = 01:03:01, memory = 44761.12 (MB), peak = 45779.59 (MB)

At 70% of the second pass (16,427 violations, 46,983 MB) the kernel
stopped the router for want of memory::

    Out of memory: Killed process 22379 (openroad.bin) total-vm:49916892kB, anon-rss:49005100kB

so R13 has no routed database, and finish, views, sign-off and the own
checks on the final database did not run. The global-route database
(build/route/quarto_ans_grt.odb) was kept.

M2 held 21,820 of the first pass's violations (68%), most of them
end-of-line keep-out and recheck markers, while global route had put
36.7% of M2's capacity and only 5.3% of M5's to use, with the same 0.25
adjustment on every layer. A global route of the clock-tree database
with 0.65 on M2, 0.5 on M3 and 0.15 on M4 to M7 (run R13d, before
repair) moved the longer routes up, with no overflow:

.. table:: Global route demand by layer, clock-tree database of R13, before repair

   =====================  ==================  ==================
   Figure                 0.25 on M2 to M7    0.65, 0.5, 0.15
   =====================  ==================  ==================
   M2 demand              422,121             237,071
   M3 demand              503,087             410,661
   M4 demand              203,111             370,687
   M5 demand              70,852              164,172
   Overflow               0                   0
   Wire length (um)       959,038             961,658
   Setup WNS (SS)         -27.5 ps            -20.8 ps
   Hold WNS (FF)          -1.8 ps             -4.5 ps
   =====================  ==================  ==================

Commit b19e7f7 takes these adjustments into the route stage. Whether
they bring the router's memory under the machine's 48 GB is not known
until the next run routes in full, which was not started because the
route stage, finish and sign-off take longer than the time left in this
session.

Next run
========

The next run rebuilds from the power grid stage, whose check moved to
placement (commit e5e1233), with the stitch of commit 256447a, which
moves the clk_out flip-flops into the last chain, and the route
adjustments of b19e7f7. Its global route, and the violations and memory
of the detailed router's first pass, decide whether it goes on to
sign-off. Global route and its
repair added 6,317 hold buffers to the 7,506 of the tree stage and took
about 75 minutes. This was not diagnosed. Finding S2 (55 flip-flops kept
that reach no output) is still open.
