.. ----------------------------------------------------------------------
.. r11_eco_retry.rst  Rebuild with the ECO that routes again after DRT-1231
.. ----------------------------------------------------------------------

====================================
R11 Rebuild with the ECO Route Retry
====================================

Run R10's build folder was lost with its machine, so the block was built
again in a fresh clone of commit 0c781ec, with an empty build folder:
``make place NUM_THREADS=8``, then ``make signoff NUM_THREADS=8
SIGNOFF_JOBS=6``, which took the stages up to placement from the first
command by their content stamps. Commit cadb38d, which adds a report and
changes no stage input, was pulled into the clone during the clock-tree
stage.

At the same thread count every stage report up to the routed database
equals run R10's, figure for figure: the clock-tree summary (setup
-1.3 ps, hold +9.9 ps at FF, 7,403 hold cells, insertion 374.4 ps), the
shift-mode repair (1,228 cells, hold +46.0 ps at SS and +20.0 ps at FF)
and the routing summary::

    Setup WNS (func, SS)                9.9 ps
    Setup TNS (func, SS)                0.0 ps
    Hold WNS (func, SS)                23.3 ps
    Hold WNS (func, FF)                 3.9 ps
    Insertion clk_core (SS)           322.5 ps
    Arrival spread clk_core (SS)       90.9 ps
    Insertion clk_out (SS)            180.5 ps
    Router violations                     0
    Cells                            111932
    Utilization                        52.9 %

The ECO found the same 5 slew or load misses, routed 7 nets again, and
its detailed route stopped on DRT-1231 at the same pin of
``u_encoder.estimate7_2[16]``. The new retry destroyed the wires of the 5
nets on that cell and started the detailed route again::

    ECO: DRT-1231 on u_encoder.estimate7_2\[16\]$_DFF_P_, attempt 1; wires of its 5 nets destroyed

When this record was written the second detailed route had passed 70%
with 59 violations left to repair, and finish, views and sign-off had
not run.

Shift-mode skew between the clock pins
======================================

scripts/shift_skew.tcl on the clock-tree database, with wires estimated
from placement, gives the worst shift-mode hold slack between the
domains::

    FF clk_core to clk_out hold WNS    123.0 ps  (u_fifo.write_gray[0] -> u_fifo.u_write_gray_sync.stage1[0])
    FF clk_out to clk_core hold WNS     25.2 ps  (u_fifo.read_bin[3] -> u_fifo.u_read_gray_sync.stage1[3])
    SS clk_core to clk_out hold WNS    163.3 ps
    SS clk_out to clk_core hold WNS    180.2 ps

These bound the skew that the tester clock may have between clk_out and
clk_core in the Quarto-ANS Integration Notes, section 4.
