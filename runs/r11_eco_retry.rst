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

The second detailed route started from 23 violations and ended its 64
iterations with the same 23 (the ECO's log, read before it was
overwritten by the next ECO run)::

    Viol/Layer          M1     M2     M4     M6
    Metal Spacing        4      8      0      0
    Short                0      3      1      7

The router wrote no violation report, and the stage stopped on the
missing file after extraction. The ECO database was not used. ``make
signoff ECO_SKIP=1`` (commit 743cea4) then passed the clean routed
database through the ECO stage unchanged and went on to the finish, the
views and sign-off.

Clock check on the routed database
==================================

make check-clock-route on the routed database and its SPEF, before the
ECO stage (the final database is the same, since the ECO was skipped)::

    Clock     Sinks  Buffers Inverters  Gates    Min ps   Mean ps    Max ps  Skew ps
    clk_core  23553      407        0   1586     266.1     302.4     322.5     56.4
    clk_out      93       20        0      1     175.4     177.9     180.5      5.1
    insertion_clk_core       PASS 322.5 ps at u_table.clusters[3]$_SDFFE_PP0P_/CLK (limit 350 ps)
    skew_clk_core            PASS 56.4 ps (limit 80 ps)
    insertion_clk_out        PASS 180.5 ps at u_rst_out.u_sync.stage1$_DFF_P_/CLK (limit 350 ps)
    skew_clk_out             PASS 5.1 ps (limit 80 ps)
    clock_report PASS 0 checks failed

Shift-mode skew between the clock pins
======================================

scripts/shift_skew.tcl on the routed database with its SPEF gives the
worst shift-mode hold slack between the domains::

    FF clk_core to clk_out hold WNS     96.9 ps  (u_fifo.write_gray[0] -> u_fifo.u_write_gray_sync.stage1[0])
    FF clk_out to clk_core hold WNS     56.1 ps  (u_fifo.read_bin[3] -> u_fifo.u_read_gray_sync.stage1[3])
    SS clk_core to clk_out hold WNS    139.5 ps
    SS clk_out to clk_core hold WNS    207.7 ps

On the clock-tree database, with wires estimated from placement, the
same report gave::

    FF clk_core to clk_out hold WNS    123.0 ps  (u_fifo.write_gray[0] -> u_fifo.u_write_gray_sync.stage1[0])
    FF clk_out to clk_core hold WNS     25.2 ps  (u_fifo.read_bin[3] -> u_fifo.u_read_gray_sync.stage1[3])
    SS clk_core to clk_out hold WNS    163.3 ps
    SS clk_out to clk_core hold WNS    180.2 ps

The routed figures bound the skew that the tester clock may have between clk_out and
clk_core in the Quarto-ANS Integration Notes, section 4.
