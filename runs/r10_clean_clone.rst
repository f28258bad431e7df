.. ----------------------------------------------------------------------
.. r10_clean_clone.rst  make signoff from a clean clone, stopped at the ECO
.. ----------------------------------------------------------------------

=========================================
R10 Clean Clone to Detailed Route and ECO
=========================================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=6`` was run in a fresh clone of
the repository, with an empty build folder, to rebuild the block from the
RTL with the fixes that followed run R09 (SLVT clock cells, trunk step of
170 um, tree nets above the leaves on M6 and M7, tie cells one per load,
shift-mode hold repair at the tree stage, and the ECO stage).

The clone was first made at commit 5d8635b. After placement that run was
stopped, the clone was brought to commit b642ca0, and ``make signoff`` was
started again. Synthesis, floorplan, power grid, scan and placement were
taken from the first start, since their stamps are named by the content of
their inputs, which did not change between the two commits. The run then
stopped in its ECO stage (below), so finish, views and sign-off did not
run. The machine was later replaced and the build folder was lost with it:
the figures below were read from the stage reports during the run, and
there is no picture of this run.

Stage figures
=============

.. table:: R10 stage reports

   ======================================  ===========================================
   Stage                                   Figures
   ======================================  ===========================================
   placement                               setup WNS -16.4 ps (SS, ideal clocks),
                                           94,392 cells, utilization 50.1%
   clock tree, func                        setup WNS -1.3 ps (SS), hold WNS +9.9 ps
                                           (FF), 7,403 hold cells, insertion clk_core
                                           374.4 ps, late-arrival spread 73.7 ps
                                           (placement estimate, M5)
   clock tree, shift hold repair           1,228 cells, shift hold WNS +46.0 ps (SS)
                                           and +20.0 ps (FF)
   global route and repair                 6,866 hold buffers at 15 ps margin (about
                                           45 minutes); then setup +3.4 ps, hold
                                           +13.0 ps
   detailed route, extracted               0 router violations, setup WNS +9.9 ps,
                                           TNS 0 (SS), hold WNS +3.9 ps (FF) and
                                           +23.3 ps (SS), insertion clk_core 322.5 ps,
                                           early-late spread 90.9 ps, insertion
                                           clk_out 180.5 ps, 111,932 cells,
                                           utilization 52.9%
   ECO                                     5 slew or load misses found, 2 buffers for
                                           slew and 2 for hold inserted, 7 nets
                                           routed again; stopped in detailed route
   ======================================  ===========================================

The routed database met setup and hold in func mode before the ECO, and
its clk_core insertion of 322.5 ps is below the 350 ps target. The tree
figures at the clock stage read about 50 ps above those after routing,
as in run R09, because the tree stage estimates every clock wire on M5.
The own clock check was not run on this routed database.

ECO stop
========

At about 70% of its first detailed-route pass the ECO stopped with::

    [ERROR DRT-1231] Pin u_encoder.estimate7_2\[16\]$_DFF_P_/SE does not
    have access point.

The cell named is a scan flip-flop that the ECO neither moved nor resized.
The router's detailed route on the whole block took up to 45 GB at 8
threads. The ECO stage now captures the router's log, destroys the wires
of every net on the named cell and routes again, for up to three rounds,
and then once more with every signal wire destroyed and the guides kept
(commit 0c781ec). That change was first run in R11.
