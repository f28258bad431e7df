.. ----------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ----------------------------------------------------------------------

=====================
Quarto-ANS Flow Runs
=====================

Each run that decided something has a record beside this table. Slack is
at the slow corner in func mode with the 5% derates and 28 ps setup
uncertainty of the constraints. Hold is at the fast corner. Area is the
standard-cell area in um2 (macros add 13,806 um2). A dash marks a figure
that the stage does not produce.

.. table:: Runs

   ====  =======  =========  ========  ========  =========  ==============  ===  ==========  =========================================
   Run   Netlist  Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow        DRC  Area (um2)  Record
   ====  =======  =========  ========  ========  =========  ==============  ===  ==========  =========================================
   R01   23:38    synthesis  +7        0         -          -               -    13,400      r01_first_synthesis
   R02   23:38    placement  -206.8    -126,703  -          -               -    -           r02_first_placement
   R02a  23:38    placement  -119.5    -2,829    -          -               -    -           r02_first_placement (repair_timing trial)
   R03   00:54    placement  -14.7     -116      -          0.01% (placer)  -    -           r03_placement_closed
   ====  =======  =========  ========  ========  =========  ==============  ===  ==========  =========================================
