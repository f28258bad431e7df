.. ----------------------------------------------------------------------
.. r16c_routing_eco.rst  R16's routing faults repaired by the ECO stage
.. ----------------------------------------------------------------------

==========================================================
R16c Routing Fault ECO on R16 and Sign-off
==========================================================

Run R16c finishes run R16 (R16 record) from its route stage's database,
input hash bc17a4f99e6c10b4, with the flow of commit 1b1292d, whose ECO
stage is that of commit 82d0eef. flow/routing_faults.txt listed R16's two
M4 faults at one spot, and signoff/pending was emptied before the sign-off
run. The commands were, on the machine of R16 (15 cores, 48 GB and a
40 GB swap file)::

    make views NUM_THREADS=8 ECO_SKIP=1
    make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 ECO_SKIP=1 SIGNOFF_ARGS=--record

A first ``make views`` stopped in the detailed route when the session
ended, and the second ran the ECO stage from its start.

ECO stage
=========

The stage repeated R16's two threshold voltage swaps (input6559 and
input6560, BUFx2 from LVT to RVT), then destroyed the wires of
_041981_, put a 60 x 60 nm blockage at (50.224, 109.329) um and ran the
detailed router on 6 threads. It took 38 minutes and peaked at 46.7 GB,
with nothing else running, and ended with 0 violations::

    Setup WNS (func, SS)                   24.8 ps
    Hold WNS (func, FF)                    -2.7 ps
    Routing faults listed                     2
    Nets routed again                         1
    Nets with changed wiring             114036
    Clock nets with changed wiring         2948
    Router violations                         0
    Timing repair skipped (ECO_SKIP)        yes

The two counts of changed wiring are wrong. The stage compared each
net's wire length as ``getLength`` returns it, and in Tcl that call
returns a pointer whose text differs on every call, so every net looked
changed. A compare of the NETS sections of the route stage's DEF and the
ECO stage's DEF (a scratch Python script, then the stage's new
def_wiring procedure in tclsh) gives 25 nets whose wiring changed, 14 of
them marked USE CLOCK::

    _019686_ _020046_ _038889_ _041981_ clk_out clk_out_pad_net_06771
    clk_out_pad_net_16772 clk_out_pad_net_26773 clk_out_pad_net_36774
    clk_out_pad_net_46775 clk_out_regs clknet_0_clk_out clknet_0_clk_out_regs
    clknet_0_u_fifo.held_clk clknet_3_4__leaf_u_fifo.held_clk delaynet_0_
    delaynet_1_ net13754 net13870 net14465 net5774 out_data[5]
    scan_en_tree_0_942_net scan_en_tree_1_119_net u_fifo.held_clk

As in R15c, most of the changed clock nets belong to the clk_out tree.
Commit 70d76ab makes the stage write the DEF before the route and
compare each net's DEF wiring, from its ROUTED part on, with the DEF
after it.

Sign-off
========

::

    PASS  slack        36 of 36 items passed, 1394 s
    PASS  drc          3 of 3 items passed, 1649 s
    PASS  ir           2 of 2 items passed, 1811 s
    PASS  routing      6 of 6 items passed, 2651 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS quarto_ans: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed, the rtl check with the one compare point on random
cycles of R16 (u_encoder.product7[15]). The figures went to
runs/signoff.csv with ``--record``: against R16 only the hold slack
(0.000109 ns) and the wire length (749,638 um) changed.

.. table:: Sign-off slack of R16c (ps, worst of each report), against R16

   =====  ======  ==============  ==============  ============  ============
   Mode   Corner  Setup R16       Setup R16c      Hold R16      Hold R16c
   =====  ======  ==============  ==============  ============  ============
   func   SS      +24.8           +24.8           +13.4         +13.4
   func   TT      +177.4          +177.4          +7.2          +7.2
   func   FF      +251.5          +251.5          +0.8          +0.8
   shift  SS      +1,432.5        +1,432.4        +13.2         +14.2
   shift  TT      +1,563.9        +1,563.9        +7.1          +6.8
   shift  FF      +1,641.4        +1,641.3        +0.5          +0.1
   =====  ======  ==============  ==============  ============  ============

The worst hold in both modes at every corner is the same path, from
scan_in[2] through the two RVT input buffers to
u_cluster.cluster_hist[6][343]/SI. It passes by 0.1 ps at FF in shift
mode. The flow's view of the ECO stage reads this path at -2.7 ps, and
the Vt swaps have no slower cell left on it. Buffer repair in the ECO
stage was tried on the same database after this run and stopped at once
(below). The static drop was 1.33% on VDD (9.31 mV) and 1.54% on VSS
(10.79 mV at clk_trunk_26770), and the workload's power 93.11 mW, as in
R16.

Own checks and reports
======================

The own checks that ``make signoff`` ran after the sign-off run::

    slvt_share PASS 8.46 % of 113282 logic cells (limit 32.0 %)
    insertion_clk_core       PASS 347.0 ps at u_hist_l1_s0.u_macro/clk (limit 350 ps)
    skew_clk_core            PASS 57.4 ps (limit 80 ps)
    insertion_clk_out        PASS 289.2 ps at out_data[0]$_DFF_P_/CLK (limit 350 ps)
    skew_clk_out             PASS 19.7 ps (limit 80 ps)
    clock_cell_drop_VDD PASS 1.277 % (8.94 mV) at clk_trunk_26770 (162.486, 95.31), 1.596 % at 1.25 x power (limit 1.60 %, 2.00 % at 1.25 x)
    clock_cell_drop_VSS PASS 1.541 % (10.79 mV) at clk_trunk_26770 (162.486, 95.58), 1.926 % at 1.25 x power (limit 1.60 %, 2.00 % at 1.25 x)
    xprop_rtl PASS samples: 333 clk_core (tok_ready), 250 clk_out (out_valid, out_last), from cycle 4
    xprop_netlist PASS samples: 333 clk_core (tok_ready), 250 clk_out (out_valid, out_last), from cycle 4
    scan_shift PASS 8 chains of 2971 2971 2971 2970 2970 2970 2970 2970 flops, delay equal to length, compared: 525 scan_out bits, 380240 flop and latch states over the last 16 edges

clk_core's sinks run from 289.6 to 347.0 ps (mean 320.1 ps), unchanged,
and clk_out's from 269.5 to 289.2 ps (mean 282.0 ps; R16: 269.2, 280.8
and 287.6 ps), since the router moved wires of the clk_out tree. The
shift-mode skew report gives hold WNS from clk_core to clk_out of
78.7 ps (SS) and 78.5 ps (FF), and from clk_out to clk_core of 279.2 ps
(SS) and 72.8 ps (FF).

Two reports joined ``make checks`` while this run was in its sign-off
step, and its checks step, which make starts after the sign-off run,
ran them on the R16c database with the scripts of commit 70d76ab::

    scan_mode_settle corner SS clock gates 2352
    scan_mode_settle latest clock gate SE 7185.8 ps at u_encoder.g_queue[5].u_gate.u_icg_copy10/SE
       Chip area for module '\quarto_ans': 27625.365760

The first is the latest arrival of a scan_mode edge at a clock gate's
enable, at SS with extracted parasitics, for the Quarto-ANS Integration
Notes, section 4. The second is the Liberty area at SS of the pruned
netlist, macros included, which has 95,821 cells and 23,763 DFFHQNx1
(the ORFS report of the netlist before the prune gives 27,650.72 um2).

From the instance power table of the sign-off power check (R16c), the
2,946 clock-tree cells that its clock group lists, 2,351 of them ICGx4
gate copies, take 12.40 mW of the workload's 93.11 mW.

Buffer repair in the ECO stage
==============================

After R16c, ``make views NUM_THREADS=8`` (ECO_SKIP=0, flow of commit
70d76ab) was started on the same route database to give the path above
a hold buffer. The stage stopped in its timing repair::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 473 EST-0104

The stage loads the placement estimate and then the route stage's SPEF,
swaps threshold voltages, and then repairs. The repair with buffers last
ran in R14, where it put in 2 hold buffers before the ECO was stopped by
hand in its detailed route (R14 record), before the Vt swaps joined the
stage (commit 82d0eef); R15b, R16 and R16c ran with ECO_SKIP=1. The
cause was not traced. The fault is open, and the attempt wrote no
database.

Run R16d
========

After the R16c record was committed, the ECO stage of commit 6d7e134,
which lists changed nets from the DEFs, ran again on R16's route
database, then the finish, the views and the whole sign-off with
``--record``::

    make views NUM_THREADS=8 ECO_SKIP=1
    make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

make found no earlier stage to rerun, because the content hashes of
their inputs were unchanged. The stage's log now gives::

    ECO: wiring changed on 25 nets, 14 of them clock nets

with the 25 nets listed above. The sign-off ended in SIGNOFF PASS with
29 checks passed, the figures written to runs/signoff.csv were the same
as R16c's, and the own checks gave the same lines as above, so R16d is
taken to have built the same database. The two DEFs were not compared
directly, since R16c's was overwritten.

After R16d, make check-scan-mode-settle (commit of this record) timed
every path from scan_mode, with the case analysis of scan_mode and
scan_en removed, against the 10 ns tester period at SS::

    scan_mode_settle latest clock gate SE 7185.8 ps at u_encoder.g_queue[5].u_gate.u_icg_copy10/SE
    scan_mode_settle PASS worst setup slack 2353.2 ps at tok_ready over 6382 endpoints, input delay 0 ps, tester period

With scan_mode changing 5 ns after the clock edge (make
check-scan-mode-settle-bad) it fails at -2,646.8 ps.

.. figure:: images/r16c_routed.png

   Routed block of R16c (make views, build/final/images).

.. figure:: images/r16c_ir_VDD.png

   Static drop on VDD under the workload, sign-off ir of R16c (make ir-maps).

.. figure:: images/r16c_ir_VSS.png

   Static drop on VSS under the workload, sign-off ir of R16c (make ir-maps).
