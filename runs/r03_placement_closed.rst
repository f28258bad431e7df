.. ----------------------------------------------------------------------
.. r03_placement_closed.rst  Placement within the stage target
.. ----------------------------------------------------------------------

=================================
R03 Placement Within the Target
=================================

The 00:54 netlist, with most of the restructured units in, was placed with
the same scripts. The floorplan stage sized the core at 309.1 x 193.3 um
from the synthesized cell area (the derivation is in the block
specification, section 8.1) and placed the bumps at an offset of
(5.6, 22.7) um, 28 sites. The stage summary reads::

    Setup WNS (func, SS)              -14.7 ps
    Setup TNS (func, SS)             -115.9 ps
    Cells                             96720
    SLVT share                          6.9 %
    Utilization                        50.7 %

This is within the placement target of about -47 ps. The worst path runs
from tok_data[21] into ``u_intake.index`` through the 380 ps input budget.
Shift mode had +1,351.8 ps of setup and +35.1 ps of hold with ideal clocks.

The grid-only static IR estimate at a uniform 1.25 W/mm2 (74.7 mW over the
core, before placement, macros left out because OpenROAD's analysis ties a
macro's load to one M1 point) gave 12.77 mV (1.82%) on VDD and 13.37 mV
(1.91%) on VSS, worst on the east edge rows. It is an estimate and not the
sign-off figure.

Not run in this record: the sign-off early check, because the placement
stage stopped on two reset-synchronizer endpoints that only a
set_max_delay bounds. The stop now accepts such an endpoint (commit
fbaba8f) and still fails when a clock is removed.

.. image:: images/r03_floorplan_grid.png

.. image:: images/r03_placement.png
