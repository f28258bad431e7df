.. ----------------------------------------------------------------------
.. r06_upright_banks.rst  Floorplan with every macro upright
.. ----------------------------------------------------------------------

=======================================
R06 Floorplan With Every Macro Upright
=======================================

Run R05 showed that the token banks have no pin access when turned, so the
floorplan was redrawn with every macro in R0 or MY (the block
specification, section 8.2, gives the places and their reasons). The
histogram macros form one column on the west edge, the token banks stand
upright near the middle with their pin edges facing each other across a
20 um channel that holds the token store, and the output buffers form one
column on the east edge. The power grid stage now runs the router's pin
access on the finished grid and stops if a macro pin has none; on the R04
database it stops with the two DRT-0073 errors, and on this floorplan all
1,626 macro signal pins have access points.

The scan_en net, which drives 23,634 scan enables and is held constant by
case analysis, is now buffered by script: 1,171 buffers in 6 levels with a
worst slew of 258 ps, against 1,991 buffers in 105 levels at R04.

.. table:: Placement before and after the floorplan change

   ==========================================  ==============  ==============
   Figure                                      R04             R06
   ==========================================  ==============  ==============
   Setup WNS / TNS, func, SS (ps)              +12.7 / 0       -16.4 / -114.7
   Setup / hold, shift, SS (ps)                +1,366.7/+26.2  +1,345.5/+37.8
   Cells / SLVT                                94,879 / 7.4%   94,325 / 7.4%
   Utilization, placed                         50.8%           50.1%
   Global route trial overflow, M2 to M7       0, no access    0
   Grid-only IR estimate, VDD / VSS            1.64% / 1.77%   1.85% / 1.78%
   ==========================================  ==============  ==============

Setup stays within the placement target of about -47 ps. The worst path is
tok_data[21] into u_intake.lane_next through the 380 ps input budget. The
bump offset is now (5.3, 22.5) um with 28 sites, 14 for each net, and
check_floorplan passes 29 of 29 items.

Open after this run: 215 max-slew violations remain, most on the clock
gates' test enables, which hang on scan_mode, a net that repair skips for
the same reason as scan_en, and on u_table.div_dividend. The global-route
trial ran before the clock tree and its hold buffers, so the overflow after
them is not yet known.

.. image:: images/r06_floorplan_grid.png

.. image:: images/r06_placement.png
