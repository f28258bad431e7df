.. ----------------------------------------------------------------------
.. r17_clean_clone.rst  make signoff from a clean clone, ECO with buffers
.. ----------------------------------------------------------------------

=================================================
R17 Clean Clone Build with the ECO Hold Repair
=================================================

1. ECO trial on R16's routed database
=====================================

The ECO stage's repair with buffers had stopped on OpenROAD error
EST-0104 in R16c. Scratch OpenROAD sessions on R16's routed database
(route stage input hash bc17a4f99e6c10b4), each stopped after the repair,
showed where::

    TRACE before: global_route -start_incremental
    TRACE before: repair_design
    [ERROR EST-0104] inconsistent parasitics state

The stage made its placement estimate at its start, before the threshold
voltage swaps and the start of the incremental global route. With no
estimate, repair_design ran with warning EST-0027 and repair_timing
inserted one hold buffer. With the estimate made after the start of the
incremental route, and the SPEF read again after it, the repair gave the
same result, and that order was committed. A session that kept the early
estimate and added ``estimate_parasitics -global_routing`` after the start
stopped on EST-0104 as before.

The stage of the committed flow (with ECO_SKIP=0, now the default) was
then run by hand on R16's routed database, with 8 threads and the
detailed router on 6, while the clean clone build of section 2 was placed
and its tree built. It took 50 minutes with up to 4 GB of swap in use::

    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -2.684 |  -2.684 | u_cluster.cluster_hist[6][343]$_DFF_P_/SI
        final |       0 |       1 |            0 |    +0.0% |   6.790 |   0.000 | st_entry[10]$_DFF_P_/D
    ECO: 3 nets to route again
    ECO: wiring changed on 27 nets, 14 of them clock nets
    ECO: 0 nets routed again with the same wiring, the first 100:

The hold buffer hold23123 stands between the scan_in[2] pin and the
input buffer input6560, so the pin's net and the new net23121 are the two
nets beyond R16c's 25. The router ended its first pass with 48
violations and its last with 0.

.. table:: ECO stage on R16's routed database

   ================================  ==============  ==============
   Figure (flow's view)              R16c, no        Trial, with
                                     buffers         buffers
   ================================  ==============  ==============
   Setup WNS, func, SS               +24.8 ps        +24.8 ps
   Hold WNS, func, FF                -2.7 ps         +6.8 ps
   Hold WNS, func, SS                -               +30.4 ps
   Nets routed again                 1               3
   Router violations                 0               0
   ================================  ==============  ==============

No finish, views or sign-off run was made on the trial's database.

2. Build from a clean clone
===========================

The repository was cloned at commit d7b7f66 into a new folder, whose
``build`` link pointed to an empty folder, and ``make signoff
NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` was started on the
machine of R16 (15 cores, 48 GB and a 40 GB swap file). When the route
stage had written its stamp, that make was stopped, the clone was brought
to commit 6dfd9df (the ECO change of section 1), and the same command was
started again. Commit 6dfd9df changes no input of a stage before the ECO,
so make took synthesis to routing from the first start by their content
hashes and ran the ECO stage and all that follows.

.. table:: Stage times of R17

   =================================================  ==============
   Stages                                             Time
   =================================================  ==============
   Synthesis, floorplan, grid, scan and placement     35 min
   Clock tree (the trial of section 1 beside it)      12 min
   Global route and repair                            56 min
   Detailed route (6 threads, peak 45.6 GB)           71 min
   ECO, finish and views                              60 min
   Sign-off run and own checks                        68 min
   Whole                                              5 h 2 min
   =================================================  ==============

The build is not a bit-for-bit repeat of R16. The netlist differs from
R16's only in the source paths of its attributes, and the placed netlist
is the same, but two cells of the placed DEF are mirrored the other way,
the tree stage added 6,753 hold cells where R16 added 6,752, and the
routed block has one cell more. Global route gave the same figures as
R16 (setup -29.0 ps before repair, +11.8 ps and hold +14.2 ps after it).

.. table:: Routed and ECO stage figures, flow's view

   ================================  ==============  ==============
   Figure                            R16             R17
   ================================  ==============  ==============
   Setup WNS, func, SS, routed       +24.8 ps        +29.0 ps
   Hold WNS, func, FF, routed        -0.4 ps         -0.3 ps
   Router violations, route          0               0
   Vt swaps in the ECO               2               1
   Hold buffers in the ECO           0               1
   Hold WNS, func, FF, after ECO     -2.7 ps         +5.3 ps
   Router violations, ECO            0               0
   Cells, routed                     113,282         113,283
   ================================  ==============  ==============

The ECO stage routed _041981_ again, because flow/routing_faults.txt
still lists R16's two M4 faults under the same route hash, which R17's
route stage also has. Whether R17's own route had a fault there is not
known, since sign-off ran only after the reroute. The stage's hold buffer
again stands behind scan_in[2]::

    0 |  0 |  0 |  0 | +0.0% | -2.083 | -2.083 | u_cluster.cluster_hist[6][343]$_DFF_P_/SI
    final | 0 | 1 | 0 | +0.0% | 5.334 | 0.000 | u_cluster.cluster_hist[7][195]$_DFF_P_/SI
    ECO: wiring changed on 18 nets, 13 of them clock nets
    ECO: 0 nets routed again with the same wiring, the first 100:

3. Sign-off
===========

The sign-off run ended in SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 1502 s
    PASS  routing      6 of 6 items passed, 2799 s
    SIGNOFF PASS quarto_ans: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check was not applicable, since it found no locked limits
beside a clone outside the project's working folder. ``signoff run signoff/quarto_ans.toml --only lock`` in
the working folder at commit 6dfd9df passed its 2 items. runs/signoff.csv
holds the figures of this run (``--record``).

.. table:: Sign-off figures, R16c against R17

   ================================  ==================  ==================
   Figure                            R16c                R17
   ================================  ==================  ==================
   Setup, func, SS / TT / FF         +24.8 / +177.4 /    +29.0 / +178.9 /
                                     +251.5 ps           +251.9 ps
   Hold, func, SS / TT / FF          +13.4 / +7.2 /      +30.0 / +18.0 /
                                     +0.8 ps             +7.9 ps
   Setup, shift, SS                  +1,432.4 ps         +1,435.6 ps
   Hold, shift, SS / TT / FF         +14.2 / +6.8 /      +30.0 / +18.0 /
                                     +0.1 ps             +7.7 ps
   Static drop, VDD / VSS            1.33% / 1.54%       1.33% / 1.54%
   Power, workload                   93.11 mW            93.11 mW
   Cell area                         17,764 um2          17,765 um2
   Utilization                       53.5%               53.5%
   Wire length                       749,638 um          749,626 um
   ================================  ==================  ==================

The worst hold path at FF is now scan_in[1] to
u_cluster.cluster_hist[7][195]/SI in both modes (+7.9 ps func, +7.7 ps
shift). At SS and TT the worst hold path lies inside the block, from
u_encoder.g_piece[3].g_entry[3].bound[7] to the scan input of
u_encoder.g_piece[5].g_entry[3].bound[7]. The drc check again ran its
deck on 128 of the die's 640 windows.

4. Own checks
=============

make signoff ran the own checks after the sign-off run, and all passed::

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

make -k check-own-bad was then run on R17's build (9 minutes), and every
check failed on its planted input as it should::

    slvt_share FAIL 53.44 % of 94067 logic cells (limit 32.0 %)
    insertion_clk_core       FAIL 391.5 ps at u_encoder.g_piece[7].g_entry[3].bound[7]$_DFF_P_/CLK (limit 1 ps)
    clock_cell_drop_VDD FAIL 1.729 % (12.10 mV) at clkbuf_2_1_0_clk_core
    xprop_rtl FAIL XPROP FAIL: 212 samples X or Z
    scan_shift FAIL SCAN FAIL: 18 mismatches
    scan_mode_settle FAIL worst setup slack -2655.9 ps at tok_ready over 6382 endpoints, input delay 5000 ps
    scan_mode_settle: build/checks/bad/stale.spef is older than build/final/quarto_ans.odb

The routed block and the IR maps of the workload are below.

.. image:: images/r17_routed.png

.. image:: images/r17_ir_VDD.png

.. image:: images/r17_ir_VSS.png

5. Open after R17
=================

flow/routing_faults.txt still lists R16's faults under the route hash
that R17 shares, so every ECO of this route routes _041981_ again. The
entry stays, since the hash cannot tell R16's route from R17's, and
removing it would leave R16's faults open if R16's route were built
again. The route stage does not repeat exactly from a clean clone, so a
fault list tied to the input hash can name faults that a rebuild does
not have, or miss new ones.
