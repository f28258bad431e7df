.. ----------------------------------------------------------------------
.. r09_first_routed.rst  First detailed route and sign-off run
.. ----------------------------------------------------------------------

===================================
R09 First Routed Block and Sign-Off
===================================

The R07 tree database (commit eba70e1) was routed by ``make route`` with
8 threads, finished by ``make views`` and judged by the whole sign-off
run, ``signoff run signoff/quarto_ans.toml -j 6``. It is the first routed
database and GDS of the full block.

.. figure:: images/r09_routed.png

   Routed block, supply nets and fill hidden (scripts/png_shrink.py from
   the finish stage's picture).

Detailed routing took 51 minutes with a peak of 44.9 GB, which leaves no
room on this machine for a second routing job beside it. The router's
violation count by iteration was::

    32007  3173  1534  24  2  2  0

The routing stage's report on extracted parasitics::

    Setup WNS (func, SS)               -6.5 ps
    Setup TNS (func, SS)              -13.4 ps
    Hold WNS (func, FF)                -3.3 ps
    Insertion clk_core (SS)           395.3 ps
    Router violations                     0
    Cells                            106220

The clock check after routing (make check-clock-route) gives 395.3 ps of
insertion and 70.3 ps of skew for clk_core, so the skew now passes and the
insertion does not.

Sign-off ended in SIGNOFF FAIL, with 18 checks passed. Routing, DRC (128 of
640 windows), LVS, grid, placement, macros, timing constraints, sdc,
exceptions, bench, coverage and mutants pass. The failures have four
causes:

1. The scan enable tree named each net like its buffer. The SPEF reader
   takes an internal node such as ``scan_en_tree_0_565:200`` for a pin of
   that instance, so 1,171 nets lost their parasitics, and Yosys refused
   the final netlist. That failed gatesim on the final netlist, equiv,
   rtl, structure, crossings, power, ir and parasitics::

       ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with
       the same name was already created

2. One tie cell drove 68 pins, 12 of them the D inputs of
   ``u_table.div_dividend``, at 4.1 ns of slew, which repair_design leaves
   alone on a constant net (electrical). Three enables of cloned clock
   gates were 57 ps over the 320 ps slew limit.
3. Shift mode times both clock pins as the one tester clock, and the
   clk_out tree arrived about 140 ps before clk_core's. Paths from clk_out
   registers into clk_core synchronizers missed hold by up to 133 ps, and
   the stream outputs by 31 to 53 ps. In func mode, setup missed by 6.5 ps
   on 5 endpoints and hold by 3.3 ps on one SRAM address (slack).
4. Clock slew at TT reached 61.8 ps at 5 register clock pins, against
   60 ps (clocks). runs/signoff.csv had no row yet (record).

.. table:: Fixes that followed (commits 9976cf5 to 5d8635b)

   ==============================  ====================================================
   Cause                           Fix
   ==============================  ====================================================
   Net named like its buffer       scan enable nets take a ``_net`` suffix
   Tie cell with 68 loads          repair_tie_fanout after placement, one tie per load
   clk_out ahead of clk_core       buffers at the clk_out pin bring its mean arrival
                                   to within 8 ps of clk_core's
   Setup and hold after routing    15 ps hold and 10 ps setup in hand at global route,
                                   and an ECO stage on the routed database
   Insertion and clock slew        SLVT clock cells, trunk step of 170 um, tree nets
                                   above the leaves routed on M6 and M7
   ==============================  ====================================================

The ECO stage was tried on this database: it found 15 slew or load misses,
inserted 2 buffers for slew and 7 for hold, resized 4 cells and stripped
29 nets, and was stopped in its detailed route at 30 GB when the machine ran
out of memory beside the sign-off run. Its result on this database is not
known. Power and IR were not measured in this run.
