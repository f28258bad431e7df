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
