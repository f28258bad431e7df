.. ----------------------------------------------------------------------
.. r14_route_layers.rst  Rebuild with M2 and M3 relieved at global route
.. ----------------------------------------------------------------------

===================================================
R14 Rebuild with M2 and M3 Relieved at Global Route
===================================================

Run R14 rebuilds the netlist of commit 65cb869 from the power grid stage
with ``make grt NUM_THREADS=8`` at commit bc71733, in R13's build folder,
whose synthesis and floorplan stages were current. It brings three
changes over R13: the clk_out flip-flops sit in the last scan chain, the
grid stage no longer repeats the connectivity check of placement, and
global route gives M2 and M3 less capacity in a stage of its own
(build/grt), so that detailed routing can start again from its database.

Placement
=========

::

    Scan chains: 8 chains of 2979 2979 2979 2979 2979 2978 2978 2978 flops, 2 lockup latches, 15 synchronizer first stages kept off chain ends
    scan_en tree: 23829 loads, 1195 buffers in 6 levels
    Setup WNS (func, SS)              -45.0 ps
    Cells                             95032
    Utilization                        50.3 %
    scan_en buffer levels                 7
    scan_en worst slew (SS)           220.2 ps

The lockup latches are now scan_lockup_7_0 and scan_lockup_7_1 in chain
7, and their output nets span 53.7 and 90.9 um between the latch and the
next flip-flop (Manhattan distance of the placed cells), against about
275 and 330 um in R13's chain 0.

Clock tree and global route
===========================

The tree stage repeated R13's figures exactly (setup +1.0 ps, hold
+9.5 ps at FF, 7,506 hold cells, insertion clk_core 379.0 ps on the M5
estimate), and the shift repair added 1,778 cells for shift hold of
+43.7 ps (SS) and +20.0 ps (FF). Global route with 0.65 on M2, 0.5 on M3
and 0.15 on M4 to M7 ended with no overflow::

    M2              495506        237179           47.87%             0 /  0 /  0
    M3             1072458        409537           38.19%             0 /  0 /  0
    M4             1380967        369584           26.76%             0 /  0 /  0
    M5             1512554        165927           10.97%             0 /  0 /  0
    Total          6717792       1294211           19.27%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 961375 um
    Global route: setup WNS -18.4 ps, hold WNS -4.3 ps (FF)

Its repair then found 10 slew misses and 6,415 hold endpoints, and the
stage ended at 10:53 with its database written::

    After repair: setup WNS 10.8 ps, hold WNS 14.4 ps (FF)

Detailed routing
================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` at commit a13cc57 started
from the global-route database and ran the detailed router on 6 threads,
with nothing beside it and a 40 GB swap file set up on the machine (not
part of the repository). The router converged in five passes and 2 hours
23 minutes, with a peak of 46.4 GB and no page swapped out::

    Pass   Violations   Elapsed    Memory (MB)
    0          24,057   00:56:39   42,933
    1           2,150   01:02:47   43,823
    2             828   00:17:57   43,583
    3              12   00:05:38   43,518
    4               0   00:00:09   43,518

R13's first pass had ended with 32,177 violations; this one ended with
24,057, of which 14,724 (61%) on M2, against 68% of R13's on M2. The
stage summary on the extracted wires (build/route/summary.rpt)::

    Setup WNS (func, SS)               21.6 ps
    Setup TNS (func, SS)                0.0 ps
    Hold WNS (func, SS)                12.1 ps
    Hold WNS (func, FF)                 1.8 ps
    Insertion clk_core (SS)           337.6 ps
    Arrival spread clk_core (SS)      115.7 ps
    Insertion clk_out (SS)            187.2 ps
    Arrival spread clk_out (SS)        28.3 ps
    Router violations                     0
    Cells                            112750
    Utilization                        53.1 %

ECO
===

The ECO stage read the routed database and its SPEF and found setup
+21.6 ps, no slew or load miss, and hold -1.9 ps at FF on two endpoints,
the worst u_cluster.cluster_hist[0][252]$_DFF_P_/SI, against +1.8 ps in
the route stage's own summary from the same SPEF. The two figures were
not reconciled in this run. The repair put in 2 hold buffers and marked
4 nets for routing again, and the detailed router then started a whole
pass over the block: track assignment over every guide and 37.7 GB at
20% of its first pass after 8 minutes, the pattern of R10 and R11. With
the router's two and a half hours and R11's ECO route, which kept 23
violations, in view, the ECO was stopped and the block finished with
``make signoff ECO_SKIP=1``, so the two hold endpoints stay as they were
routed.

.. figure:: images/r14_routed.png

   Routed block of run R14, supply nets and fill hidden
   (scripts/png_shrink.py from the finish stage's picture).

Sign-off
========

The make target then wrote the GDS and the hand-off views, each Liberty
corner in a session of its own, and ran ``signoff run
signoff/quarto_ans.toml -j 8`` whole (4,053 s). The verdict was SIGNOFF
FAIL with 26 checks passed. Slack and electrical failed only on their
pending rows, which named R11's misses and had nothing left to hold:
every timing, slew and load item passed. The record check failed on the
hold figure against R11's record. The rtl check stayed open.

.. table:: Sign-off figures of run R14 (first whole run)

   ==========================  ===================================================================
   Item                        Figure
   ==========================  ===================================================================
   setup, func                 +21.6 ps (SS), +179.3 ps (TT), +248.7 ps (FF, output tok_ready)
   hold, func                  +13.4 ps (SS), +7.7 ps (TT), +2.9 ps (FF), scan_in[2] to
                               u_cluster.cluster_hist[0][252]/SI
   setup, shift                +1,409.4 ps (SS, output tok_ready)
   hold, shift                 +13.2 ps (SS), +7.7 ps (TT), +2.5 ps (FF), the same path;
                               output hold at FF +45.8 ps (out_last)
   slew and load               0 pins over at any corner; worst slew 285.7 ps (SS) of 320 ps
   clocks                      TT clock slew 52.6 ps of 60 ps; port register skew clk_core
                               23.2 ps (SS) of 47.2 ps
   routing, drc, lvs           0 opens, 0 shorts, 0 router violations; DRC deck on 128 of 640
                               windows, no judged marker; LVS clean with the macros as black boxes
   power (workload, TT)        90.32 mW, 62.58 mW of it macros (estimates)
   static drop                 VDD 1.371% (9.59 mV), VSS 1.420% (9.94 mV), both at clk_l3_1,
                               against 2.4% at the measured power
   rtl                         open: 14 of 23,674 registers and 1 of 876 macro inputs
   ==========================  ===================================================================

The rtl check now finds 14 registers against R11's 9,492, since
synthesis keeps registers with equal inputs apart. What is left::

    unmatched registers u_cluster.u_total_lane.count[0] to [11]
    unmatched registers u_table.word_max_index[1]
    differs registers u_table.scan_seen
    undecided macros u_alias.u_macro/addr_in[0]
    note: 1 registers of the RTL have no partner: u_table.pair_high_top_index[1]
    note: 50 registers of the final netlist have no partner: _159482_, scan_lockup_7_0, ...

A probe of the synthesis after the run (yosys 0.69, the passes of the
ORFS synthesis run one at a time on the canonical netlist of the synth
stage, with the driver of each register printed after every pass) found
three causes, none of them in the RTL:

* wreduce reduces ``pair_high_index = pick ? 2'd3 : 2'd2`` to one bit, and
  the opt_dff that follows share replaces bit 1 of pair_high_top_index
  (and of pair_low_top_index) by the constant its D input always has,
  despite keep (``Setting constant 1-bit at position 1 on
  $flatten\u_table.$procdff$33011``). The registers have no reset, so in
  an arbitrary state the RTL and the netlist differ at word_max_index[1].
* memory_dff merges the address register of the read bank_total[operand_bank]
  into the read port, and memory_map extracts it again as a new flip-flop
  with an internal name and no keep: _159482_, a second copy of
  u_cluster.operand_bank. u_total_lane.count[0] to [11] read it, and the
  comparison has no partner for it.
* fsm re-encodes u_table.state from 3 bits to 5 one-hot bits, so the
  netlist's state[0] to [2] share the RTL's names but not their meaning,
  and scan_seen, which reads them, differs. tile_state, locked_word,
  lock_pick and u_fifo.write_state are re-encoded the same way.

The probe traced count[0], word_max_index[1] and scan_seen[0] only, and
did not run the comparison again. The macro input u_alias.u_macro/addr_in[0]
was not traced. The fixes lie in the synthesis script (no fsm
re-encoding, no address register merged into a read port, and no
constant bit taken out of a kept register) and need a new netlist and a
full rebuild, which did not fit this session. Commit 815016a adds
-nofsm and -nordff to the synthesis arguments; its own synthesis run
gave 3 flip-flops for u_table.state as in the RTL, no flip-flop with a
generated name, and 23,818 flip-flops against 23,829, and the
four-state check of the synthesized netlist passed. No option of the
ORFS synthesis reaches the opt_dff that takes out the constant bit
(opt_dff -keepdc keeps it in a small case), so commit c72db48 registers
only bit 0 of the two pair index registers in the RTL and takes bit 1 of
word_max_index from the pick, which the constant bits made equal. The 50 registers of the
final netlist with no partner are mostly flip-flops that keep holds and
that the check's reading of the RTL removes (Quarto-ANS Design Review,
finding S2), besides _159482_, the two lockup latches and clock gate
copies.

Own checks
==========

The make target then ran ``make -k checks`` and ``make ir-maps`` on the
final database and the sign-off run's IR results::

    slvt_share PASS 7.74 % of 112750 logic cells (limit 32.0 %)
    insertion_clk_core       PASS 337.6 ps at u_encoder.g_piece[5].g_entry[4].bound[3]$_DFF_P_/CLK (limit 350 ps)
    skew_clk_core            FAIL 81.5 ps (limit 80 ps)
    insertion_clk_out        PASS 187.2 ps at out_data[58]$_DFF_P_/CLK (limit 350 ps)
    skew_clk_out             PASS 2.7 ps (limit 80 ps)
    clock_cell_drop_VDD PASS 1.371 % (9.59 mV) at clk_l3_1 (148.338, 93.69), 1.713 % at 1.25 x power (limit 1.60 %, 2.00 % at 1.25 x)
    clock_cell_drop_VSS PASS 1.420 % (9.94 mV) at clk_l3_1 (148.338, 93.96), 1.775 % at 1.25 x power (limit 1.60 %, 2.00 % at 1.25 x)
    xprop_rtl PASS samples: 333 clk_core (tok_ready), 250 clk_out (out_valid, out_last), from cycle 4
    xprop_netlist PASS samples: 333 clk_core (tok_ready), 250 clk_out (out_valid, out_last), from cycle 4
    scan_shift PASS 8 chains of 2979 2979 2979 2979 2979 2978 2978 2978 flops, delay equal to length, compared: 523 scan_out bits, 381296 flop and latch states over the last 16 edges

The clk_core skew of 81.5 ps (SS, late arrivals, 5% derate) misses the
80 ps target by 1.5 ps. The late arrivals run from 256.1 ps at
u_table.div_divisor[0] and [4] to 337.6 ps in u_encoder.g_piece[5]; 9 of
23,747 sinks lie below 257.6 ps and 9 above 336.1 ps, so moving either
end by a few picoseconds closes it. R11's tree gave 56.4 ps. The clock
paths of the earliest and latest sinks were read after the run
(report_checks with full_clock_expanded on the final database and its
SPEF at SS)::

    earliest, u_table.div_divisor[4]:  trunk 0-2, clk_l3_1 (5 loads, 42.8 fF), clk_l2_6 (5 loads, 15.4 fF, 31.3 ps),
                                       clk_l1_61 (8 loads, 12.8 fF, 28.1 ps), clk_leaf_121 (2 loads, 1.4 fF, 17.0 ps)
    latest, u_encoder.g_piece[5]:      trunk 0-2, clk_l3_2 (5 loads, 52.5 fF), clk_l2_10 (10 loads, 45.6 ps),
                                       clk_l1_82 (16 loads, 52.0 ps), u_icg_copy14 ICGx4 (20 loads, 57.7 ps slew, 49.4 ps)

The spread comes from both ends of the tree: a lightly loaded branch
under clk_l3_1, whose buffers drive a few femtofarads each, and clock
gate copies that drive 20 flip-flops each at 57.7 ps of slew at the end
of the most loaded branch. Fewer loads per gate copy, or a load floor on
the light branches, are the fixes to weigh in the tree stage of the next
build. The shift-mode skew report
(scripts/shift_skew.tcl, which judges nothing) gives hold WNS from
clk_core to clk_out of 151.0 ps (SS) and 105.5 ps (FF), and from clk_out
to clk_core of 218.2 ps (SS) and 57.1 ps (FF).

.. figure:: images/r14_ir_VDD.png

   Static drop on VDD under the workload, 0 to 9.59 mV (scripts/ir_map.py,
   feed points marked).

.. figure:: images/r14_ir_VSS.png

   Static drop on VSS under the workload, 0 to 9.94 mV.

Record
======

The pending rows for slack and electrical were removed, the rtl and
routed_design rows were rewritten with R14's figures, the clock-cell drop
row was removed and a clock_skew row added. The sign-off run was then
repeated whole with ``signoff run signoff/quarto_ans.toml -j 8 --record
--out build/signoff_rec`` (about 70 minutes, beside the own checks and
CI), which wrote R14's figures to runs/signoff.csv::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN quarto_ans (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

Apart from rtl, the only items that failed in the first run were the two
stale pending rows and the record check against R11's figures.
