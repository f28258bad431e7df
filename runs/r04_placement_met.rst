.. ----------------------------------------------------------------------
.. r04_placement_met.rst  Placement of the restructured RTL meets setup
.. ----------------------------------------------------------------------

=========================================
R04 Placement of the Restructured RTL
=========================================

The netlist of commit e184a99 (96,232 cells after synthesis, 23,634
flip-flops, 12.1% SLVT) was taken through `make place` with 8 threads. The
stage summaries at the slow corner, ideal clocks, read::

    Setup WNS (func, SS)               12.7 ps
    Setup TNS (func, SS)                0.0 ps
    Cells                             94879
    SLVT share                          7.4 %
    Utilization                        50.8 %
    Setup WNS (shift, SS)            1366.7 ps
    Hold WNS (shift, SS)               26.2 ps

Setup is met in both modes at this stage, against the target of about
-47 ps, so the RTL changes of R02 held through placement. The eight scan
chains have 2,954 or 2,955 flip-flops each, with one lockup latch at the
single clock-domain crossing. check_floorplan passed every item on this
database.

.. table:: Placement before and after the RTL changes

   ===============  ==========  ==========
   Figure           R02         R04
   ===============  ==========  ==========
   WNS (ps)         -206.8      +12.7
   TNS (ps)         -126,703    0
   Cells            96,681      94,879
   Utilization      51.3%       50.8%
   ===============  ==========  ==========

The clock tree and routing trials that followed on the earlier placement
are in r05_clock_and_route_trials. They showed that the turned token
banks have no pin access, so this placement is not the one that will be
routed.

.. image:: images/r04_placement.png
