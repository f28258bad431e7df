.. ----------------------------------------------------------------------
.. r14_route_layers.rst  Rebuild with M2 and M3 relieved at global route
.. ----------------------------------------------------------------------

===================================================
R14 Rebuild with M2 and M3 Relieved at Global Route
===================================================

Run R14 rebuilds the netlist of commit 65cb869 from the power grid stage
with ``make grt NUM_THREADS=8`` at commit bc71733, in R13's build folder,
whose synthesis and floorplan stages were current. It brings three
changes over R13: the clk_out flip-flops sit in the last scan chain, the
grid stage no longer repeats the connectivity check of placement, and
global route gives M2 and M3 less capacity in a stage of its own
(build/grt), so that detailed routing can start again from its database.

Placement
=========

::

    Scan chains: 8 chains of 2979 2979 2979 2979 2979 2978 2978 2978 flops, 2 lockup latches, 15 synchronizer first stages kept off chain ends
    scan_en tree: 23829 loads, 1195 buffers in 6 levels
    Setup WNS (func, SS)              -45.0 ps
    Cells                             95032
    Utilization                        50.3 %
    scan_en buffer levels                 7
    scan_en worst slew (SS)           220.2 ps

The lockup latches are now scan_lockup_7_0 and scan_lockup_7_1 in chain
7, and their output nets span 53.7 and 90.9 um between the latch and the
next flip-flop (Manhattan distance of the placed cells), against about
275 and 330 um in R13's chain 0.

Clock tree and global route
===========================

The tree stage repeated R13's figures exactly (setup +1.0 ps, hold
+9.5 ps at FF, 7,506 hold cells, insertion clk_core 379.0 ps on the M5
estimate), and the shift repair added 1,778 cells for shift hold of
+43.7 ps (SS) and +20.0 ps (FF). Global route with 0.65 on M2, 0.5 on M3
and 0.15 on M4 to M7 ended with no overflow::

    M2              495506        237179           47.87%             0 /  0 /  0
    M3             1072458        409537           38.19%             0 /  0 /  0
    M4             1380967        369584           26.76%             0 /  0 /  0
    M5             1512554        165927           10.97%             0 /  0 /  0
    Total          6717792       1294211           19.27%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 961375 um
    Global route: setup WNS -18.4 ps, hold WNS -4.3 ps (FF)

Its repair then found 10 slew misses and 6,415 hold endpoints, and the
stage ended at 10:53 with its database written::

    After repair: setup WNS 10.8 ps, hold WNS 14.4 ps (FF)

Detailed routing (make route, which starts from build/grt) and sign-off
did not run in this session and are the next work.
