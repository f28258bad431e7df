.. ----------------------------------------------------------------------
.. r02_first_placement.rst  First placement misses by 207 ps
.. ----------------------------------------------------------------------

=====================================
R02 First Placement Misses by 207 ps
=====================================

The 23:38 netlist was taken through floorplan, grid, scan swap, timing-driven
global placement, scan stitching, repair_design and legalization. The stage
summary at the slow corner reads::

    Setup WNS (func, SS)             -206.8 ps
    Setup TNS (func, SS)          -126702.5 ps
    Cells                             96681
    Utilization                        51.3 %

The same paths had +7 to +42 ps of slack after synthesis with ideal wires.
The report shows where placement lost about 200 ps:

- ``u_chist`` read data (240 ps after the clock) ran through about 30
  cell levels into ``u_table.word_max`` (-206.8 ps).
- ``u_cluster.update_bank`` drove the whole cluster-histogram update:
  250 ps of buffers, then a 12-bit carry chain of MAJx2 cells in series
  (-193.0 ps, 1,156 endpoints).
- The encoder's multiplier stages missed by up to -130.7 ps.

A trial of repair_timing on this placement (not part of the flow) showed
how far sizing and buffering go: WNS -119.5 ps and TNS -2.8 ns, so the
remaining depth had to come out of the RTL.

The RTL was restructured unit by unit (commit e184a99): a register after
each SRAM read, one copy of each wide select per group of loads, carry-save
sums over two stages, one-hot donor search in the table build, and the
token word decoded against outcomes prepared a cycle earlier. Synthesis
slack at ideal wires rose as listed below.

.. table:: Worst synthesis slack by unit (ps)

   ===========  =======  ======
   Unit         Before   After
   ===========  =======  ======
   u_cluster    +7       +253
   u_encoder    +14      +261
   u_table      +42      +259
   u_intake     +117     +185
   u_store      +82      +279
   u_drain      +100     +298
   ===========  =======  ======

.. image:: images/r02_placement.png
