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

The stage then stopped after extraction on a missing violation report:
tee had passed the router the literal file name ``$drc_file``, under
which the report of the 23 violations (12 metal spacing, 11 shorts, such
as net4108 against net22465 on M2 at (139.6, 169.8) um) was written in
the working folder. Commit 02e1af2 hands tee the command as a list. The ECO database was not used. ``make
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

Finish and sign-off
===================

With ``ECO_SKIP=1`` the ECO stage passed the routed database through and
extracted it again; finish (fill, GDS, picture) and the views followed.
The whole sign-off run then read the final database, GDS and netlist in
func and shift at SS, TT and FF. Run in the clone outside the repository's
usual place, its lock check had no locked copy to compare and was not
applicable.

.. figure:: images/r11_routed.png

   Routed block of run R11, supply nets and fill hidden
   (scripts/png_shrink.py from the finish stage's picture).

The verdict was SIGNOFF FAIL with 17 checks passed (placement, macros,
grid, routing, drc on 128 of 640 windows, lvs, corners, sdc, constrained,
exceptions, design, bench, coverage, mutants, size, goals, rebuilt). Six
checks failed only because a pending row written after run R09 no longer
had a failure under it: gatesim, equiv, power, ir, parasitics and clocks
now pass on their items, and their rows are removed. Six stayed open:

.. table:: Open sign-off items of run R11

   ===========  ==============================================================
   Check        Figure
   ===========  ==============================================================
   slack        func setup and hold met at every corner (setup +9.9 ps at
                SS, hold +3.9 ps at FF); shift-mode output hold at out_data
                misses by 0.3 ps at SS (2 of 75 pins), 24.5 ps at TT (62)
                and 40.3 ps at FF (64), worst u_fifo.held_data[50] to
                out_data[50]
   electrical   5 pins over the 320 ps slew limit at SS, worst place5314/A
                at 342.1 ps; these are the misses that the skipped ECO would
                have repaired
   structure    lockup latch scan_lockup_7_0 not listed under [[allow]]
   crossings    u_fifo.held_data[45] (clk_out) to scan_out[7] (clk_core) in
                func mode: scan chain 7 ends on a clk_out flip-flop
   rtl          9,492 of 23,494 registers' next states and 320 of 876 macro
                inputs differ from the RTL; not yet diagnosed. The final
                netlist passes gatesim and is proved equal to the
                synthesized one (equiv)
   record       runs/signoff.csv had no row
   ===========  ==============================================================

The main figures of the run (report.json)::

    setup_slack_func_SS_ns    0.009926    hold_slack_func_FF_ns     0.003908
    hold_slack_shift_SS_ns   -0.000277    hold_slack_shift_FF_ns   -0.040311
    clock_latency_ns          0.279982    clock_skew_ns             0.144482
    clock_slew_ps            52.383       port_skew_ns              0.116722
    power_mw                 89.98        (macros 62.57, clock 9.41)
    ir_drop_pct               2.143       ir_drop_mv               15.001
    placed_cells            111932        cell_area_um2         17428.8
    utilisation_pct          52.89        wire_length_um       753753

The power set-up uses the test=workload run over its steady window (12,053
to 21,268 ns) and the 28 VDD and 30 VSS bump feed points of the floorplan.
The macros' power is their own Liberty power with the estimates of the
specification added to each (macro_mw), so power and drop are estimates.
An earlier text of this record said that the macros' power was only their
Liberty power, which the sign-off figures do not bear out.

Own checks
==========

make signoff runs the own checks after sign-off. The clock-cell drop check
failed, and make stopped the list there, so the four-state simulation,
the scan shift simulation and the shift-skew report were run after it by
hand in the same clone (``make -k check-xprop check-scan-shift
shift-skew``, on the final database).

::

    slvt_share PASS 8.19 % of 111932 logic cells (limit 32.0 %)
    insertion_clk_core       PASS 322.5 ps (limit 350 ps)
    skew_clk_core            PASS 56.4 ps (limit 80 ps)
    insertion_clk_out        PASS 180.5 ps (limit 350 ps)
    skew_clk_out             PASS 5.1 ps (limit 80 ps)
    clock_cell_drop_VDD FAIL 1.796 % (12.58 mV) at clk_l1_8 (14.256, 91.53), 2.246 % at 1.25 x power (limit 1.60 %, 2.00 % at 1.25 x)
    clock_cell_drop_VSS PASS 1.499 % (10.49 mV) at clk_leaf_255 (20.25, 42.66), 1.873 % at 1.25 x power (limit 1.60 %, 2.00 % at 1.25 x)

The worst clock cells on VDD lie in the west band, next to the trunk::

    Rail  Cell                               Master                Drop mV  Drop %  x 1.25 %
    VDD   clk_l1_8                           BUFx12_ASAP7_75t_SL     12.58   1.796    2.246
    VDD   clk_trunk_06834                    BUFx16f_ASAP7_75t_SL    12.36   1.766    2.207
    VDD   clk_leaf_3                         BUFx4f_ASAP7_75t_SL     12.12   1.732    2.165
    VSS   clk_leaf_255                       BUFx4f_ASAP7_75t_SL     10.49   1.499    1.873

IR maps under the workload (make ir-maps), drop from blue (none) to red
(the worst figure) on the bar below each map, bump feed points marked +:

.. figure:: images/r11_ir_VDD.png

   VDD, worst 15.00 mV (2.14% of 0.7 V).

.. figure:: images/r11_ir_VSS.png

   VSS, worst 14.14 mV (2.02% of 0.7 V).

The four-state simulation, the scan shift simulation and the shift-skew
report, run after the stop::

    xprop_rtl PASS samples: 333 clk_core (tok_ready), 250 clk_out (out_valid, out_last), from cycle 4
    xprop_netlist PASS samples: 333 clk_core (tok_ready), 250 clk_out (out_valid, out_last), from cycle 4
    scan_shift PASS 8 chains of 2955 2955 2954 2954 2954 2954 2954 2954 flops, delay equal to length,
        compared: 526 scan_out bits, 378160 flop and latch states over the last 16 edges
    FF clk_core to clk_out hold WNS     96.9 ps
    FF clk_out to clk_core hold WNS     56.1 ps

Record and the two new entries
==============================

A second whole run, ``signoff run signoff/quarto_ans.toml --record -j 4``
with its own out folder, ran beside the first on the same build and gave
the same verdict and figures; it wrote runs/signoff.csv (16 figures),
which is committed. ``signoff run --only structure,crossings`` with the
[[allow]] entry for the lockup latches and the [[crossing]] entry for the
scan-out pin of chain 7 then passed both checks on their items (the
latch listed, the crossing taken on its reason as scheme other, which
sign-off prints as not verified), so their pending rows are removed. The
checks left open are slack, electrical and rtl.
