.. ----------------------------------------------------------------------
.. r16_dead_flops.rst  Dead flip-flops removed and routing fault ECO
.. ----------------------------------------------------------------------

==========================================================
R16 Dead Flip-Flops Removed and a Routing Fault ECO
==========================================================

Run R16 builds the frozen RTL of commit c72db48 from an empty build
folder on a machine with 15 cores, 48 GB and a 40 GB swap file, with
``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 ECO_SKIP=1
SIGNOFF_ARGS=--record``. It was started with the flow of commit fe82cf6,
which built it through detailed routing, and was finished from the route
stage's database with the ECO stage of commit 82d0eef. It addresses the
two checks that R15b left open. Beside it, the ECO stage's new routing
fault repair was run on R15b's routed database (run R15c).

Synthesis
=========

R15b's rtl check found one register whose next state differed from the
RTL, u_table.scan_seen, and its points list gave 55 flip-flops that were
only in the final netlist. The four flip-flops of scan_seen in the
synthesis netlist were traced gate by gate from their D pins (a scratch
script on build/synth/quarto_ans.v). Bits 0 to 2 implement the RTL's
clear on reset or scan start and the increment on scan_data_due. Bit 3
does too, but the RTL reads only scan_seen[2:0], so the RTL has no
register for bit 3 while the netlist counts it.

synth_registers.tcl sets keep on every register before the ORFS synthesis
script runs, so that no register is merged with another. keep also holds
the bits that nothing reads. Such a bit feeds its own next state through
the word-level adder or multiplexer, so neither opt_clean nor wreduce
sees it as dead (both were tried on table_build alone with splitcells
first, and scan_seen[3] stayed). This was finding S2 of the review of
the synthesis changes.

Commit fe82cf6 adds flow/tcl/synth_prune.tcl after the ORFS synthesis.
It reads the mapped netlist with the kit's Liberty as cell views, clears
keep from the flip-flops and clock gates, and runs opt_clean, which now
works on single-bit cells. In R16's synthesis, as on R15b's netlist, it removed::

    before    95,980 cells    23,818 DFFHQNx1
    after     95,821 cells    23,763 DFFHQNx1

The 55 flip-flops are u_table.scan_seen[3], bits 13 to 15, 29 to 31 and
45 to 47 of u_table.scan_raw, scan_pair, scan_word, feed_next and
feed_word, u_store.read_mask[0] and u_encoder.sum_row5[0] to [7]. All but
scan_seen[3] and sum_row5 are among the registers that R15b's rtl check
listed as only in the final netlist, a list that also held a gate copy
and two lockup latches that the back end adds. The ports and the 11 macros are
unchanged. The same commit corrects the tree stage's comment on the
clk_out gap (finding U2) and raises pad_guess from 25 to 40 ps, above
the delay of a pad (finding U7). R15b padded no branch, and R16 neither.

Routing fault ECO on R15b (run R15c)
====================================

R15b's one routing fault was an M3 corner spacing between
clk_l1_net_123 and scan_en_tree_0_707_net at (244.503, 44.480) um, found
by sign-off's rule check and not counted by the router. Commit d699b5e
lets the ECO stage read such faults from flow/routing_faults.txt, one
sign-off line each. The signal net of each pair loses its wires and is
routed again while a blockage of 60 x 60 nm sits on the fault's layer at
the fault, and the blockage is removed before the database is written.

The stage was run by hand on R15b's routed database with its entry, on
4 threads, while R16 was placed and globally routed::

    ECO: Corner Spacing on M3 at 244.503 44.480 um: scan_en_tree_0_707_net routed again
    Setup WNS (func, SS)                   12.8 ps
    Hold WNS (func, FF)                     3.2 ps
    Nets routed again                         1
    Router violations                         0

As in R11 and R14, the router made a whole pass over the block for the
one net: 1 hour 7 minutes, with a peak of 47.2 GB (swap in use, since
R16's global route ran beside it). A first start had been stopped at the
first 30% of its pass, because R16's placement was then running and the
memory was full. The finish stage then ran on the result, and
``signoff run signoff/quarto_ans.toml --only routing`` passed all items
of routing (its pending row then failed for having nothing under it).
The entry was then taken out of flow/routing_faults.txt, since it names
nets of R15b's database.

Placement
=========

Synthesis, floorplan, grid, scan and placement took 33 minutes::

    Setup WNS (func, SS)              -28.3 ps
    Setup TNS (func, SS)             -156.5 ps
    Cells                             94067
    SLVT share                          6.9 %
    Utilization                        50.1 %
    scan_en worst slew (SS)           220.8 ps

Setup at placement is 12.3 ps worse than R15b's (-16.0 ps). Removing 55
flip-flops changed the placement as a whole, not only where they stood.

Clock tree
==========

The tree stage ran for 9 minutes. The balance found the clk_core sinks
within its 70 ps window and padded nothing, and 5 BUFx2 went behind the
clk_out port::

    Skew balance: 4 leaf buffers after 390.4 ps set to BUFx12f
    Skew balance round 1: latest 391.5 ps, earliest 328.4 ps, 0 cells padded
    clk_out delay round 1: mean arrival clk_core 362.9 ps, clk_out 138.8 ps
    clk_out delay round 6: mean arrival clk_core 362.9 ps, clk_out 264.8 ps
    Setup WNS (func, SS)                   -5.7 ps
    Hold WNS (func, FF)                     9.9 ps
    Hold repair cells                      6752
    Insertion clk_core (SS)               391.5 ps
    Late arrival spread clk_core (SS)       63.1 ps
    Insertion clk_out (SS)                270.3 ps
    Hold WNS (shift, FF)                   18.9 ps
    Setup WNS (shift, SS)                1307.6 ps
    Shift hold repair cells                1771

The clk_core tree is later and wider than R15b's on the estimate (379.8
and 42.5 ps). From R10, R14 and R15b the routed insertion came 10.9% to
13.9% below the estimate, which for 391.5 ps gives 337 to 349 ps, inside
the 350 ps target by little.

Global route
============

Global route ended with no overflow and 959,544 um of wire::

    M2              495343        236047           47.65%             0 /  0 /  0
    M3             1072458        405405           37.80%             0 /  0 /  0
    M4             1380967        378737           27.43%             0 /  0 /  0
    Total          6717629       1291520           19.23%             0 /  0 /  0
    Global route: setup WNS -29.0 ps, hold WNS 6.5 ps (FF)
    After repair: setup WNS 11.8 ps, hold WNS 14.2 ps (FF)

Setup repair needed 63 resized cells, and hold repair inserted 7,598
buffers (R15b: 7,484), in about 70 minutes for the stage.

Detailed routing
================

The router converged in 1 hour 5 minutes on 6 threads, with a peak of
45.9 GB and nothing beside it::

    Pass   Violations
    0          23,653
    1           2,128
    2             928
    3               9
    4, 5            1
    6               0

The stage summary on the extracted wires (build/route/summary.rpt)::

    Setup WNS (func, SS)               24.8 ps
    Hold WNS (func, SS)                 4.0 ps
    Hold WNS (func, FF)                -0.4 ps
    Insertion clk_core (SS)           347.0 ps
    Insertion clk_out (SS)            287.6 ps
    Router violations                     0
    Cells                            113282
    Utilization                        53.5 %

Setup gained 12.0 ps on R15b's route, but hold at FF missed, at a scan
shift path from u_encoder.g_queue[1].entry_row[92] to the SI pin of
u_encoder.g_row[6].row_bits[24]. The routed insertion came 44.5 ps below
the estimate, 3.0 ps inside the 350 ps target.

Hold ECO
========

``make signoff`` went on through the ECO stage (passed through with
ECO_SKIP=1) and the finish stage, whose ECO session read the route's
SPEF and gave hold -6.4 ps at FF, now at scan_in[2] to the SI pin of
u_cluster.cluster_hist[6][343], a path of one input buffer. The route
session and the ECO session read the same SPEF but time the scan inputs
6 ps apart, since the input budgets count from the mean register arrival
that the SDC works out when it is read (the cause was not traced
further). The run was stopped while the views were written, and
``signoff run signoff/quarto_ans.toml --only slack --out build/so_slack``
on that final database settled the question (11 minutes)::

    FAIL  slack        34 of 36 items passed, 674 s
          fail hold/func/FF: -0.002977 ns (at least 0), scan_in[2] to u_cluster.cluster_hist[6][343]$_DFF_P_/SI; 1 of 50660 endpoints miss, by 0.002977 ns in all
          fail hold/shift/FF: -0.003204 ns (at least 0), scan_in[2] to u_cluster.cluster_hist[6][343]$_DFF_P_/SI; 1 of 50677 endpoints miss, by 0.003204 ns in all

Its figures gave hold +0.2 ps at SS and TT on the same path, and setup
+24.8 ps at SS.

Every other hold endpoint had 7.7 ps or more at FF. Rather than a repair
with buffers, whose detailed route would again take more than an hour,
commit 82d0eef adds a first step to the ECO stage: the cells of each
path under 5 ps of hold at FF are moved to a slower threshold voltage
(SLVT to LVT to RVT), the path's cell with the most setup slack first,
and a swap stays only where the endpoint gains and setup through the
cell keeps 15 ps. The flavours of an ASAP7 cell share one layout, so no
wire changes. On R16's routed database::

    Hold Vt swap round 1: 2 endpoints under 5.0 ps, 2 cells swapped, hold WNS -2.7 ps (FF), setup WNS 24.8 ps (SS)
    Hold Vt swap round 2: 1 endpoints under 5.0 ps, 0 cells swapped, hold WNS -2.7 ps (FF), setup WNS 24.8 ps (SS)

The input buffers of scan_in[2] and scan_in[1] (input6560 and
input6559) went from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R. The
scan_in[2] path has no other cell to slow, and its flip-flop at RVT did
not help, so in the flow's view it stays at -2.7 ps at FF, where the
sign-off view before the swap read 3.4 ps more. The stage found no net
with changed wiring.

Sign-off
========

``make signoff`` was then started again at commit 82d0eef. Only the ECO
stage and the later ones ran (the input hashes of the earlier stages were
unchanged), and ``signoff run signoff/quarto_ans.toml -j 8 --record`` took
48 minutes on the final database. It read signoff/pending without the
rows for rtl and routing::

    PASS  rtl          7 of 7 items passed, 1179 s
          note: not a full proof: 1 of 71711 compare points rest on 20000 random cycles (u_encoder.product7[15])
    PASS  slack        36 of 36 items passed, 1298 s
    PASS  ir           2 of 2 items passed, 1435 s
    FAIL  routing      5 of 7 items passed, 2701 s
          fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and _041981_ at 50.224 109.329 um
          fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and _041981_ at 50.224 109.329 um
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL quarto_ans (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

The rtl check passes for the first time: the register u_table.scan_seen
and the undecided points of R15b are settled, and one compare point
rests on random cycles. The two input buffers on RVT took hold at FF
from -3.0 to +0.8 ps (func) and from -3.2 to +0.5 ps (shift).

.. table:: Sign-off slack of R16 (ps, worst of each report), against R15b

   =====  ======  ==============  ==============  ============  ============
   Mode   Corner  Setup R15b      Setup R16       Hold R15b     Hold R16
   =====  ======  ==============  ==============  ============  ============
   func   SS      +12.8           +24.8           +24.2         +13.4
   func   TT      +172.6          +177.4          +16.1         +7.2
   func   FF      +242.7          +251.5          +3.2          +0.8
   shift  SS      +1,405.2        +1,432.5        +23.9         +13.2
   shift  TT      +1,552.3        +1,563.9        +16.0         +7.1
   shift  FF      +1,637.9        +1,641.4        +3.2          +0.5
   =====  ======  ==============  ==============  ============  ============

The routing check found a signal wire of _041981_ too close to a VDD
shape on M4, counted once as spacing and once as end-of-line keep-out,
which the router's own count missed as it had missed R15b's fault. The
static drop was 1.33% on VDD (9.31 mV, at u_alias.u_macro) and 1.54% on
VSS (10.79 mV, at clk_trunk_26770), and the workload's power 93.11 mW
(R15b: 93.06 mW). Cell area is 17,764 um2 (R15b: 17,797 um2).

The own checks that ``make signoff`` runs after the sign-off run::

    slvt_share PASS 8.46 % of 113282 logic cells (limit 32.0 %)
    insertion_clk_core       PASS 347.0 ps at u_hist_l1_s0.u_macro/clk (limit 350 ps)
    skew_clk_core            PASS 57.4 ps (limit 80 ps)
    insertion_clk_out        PASS 287.6 ps at out_data[0]$_DFF_P_/CLK (limit 350 ps)
    skew_clk_out             PASS 18.4 ps (limit 80 ps)
    clock_cell_drop_VDD PASS 1.277 % (8.94 mV) at clk_trunk_26770 (162.486, 95.31), 1.596 % at 1.25 x power (limit 1.60 %, 2.00 % at 1.25 x)
    clock_cell_drop_VSS PASS 1.541 % (10.79 mV) at clk_trunk_26770 (162.486, 95.58), 1.926 % at 1.25 x power (limit 1.60 %, 2.00 % at 1.25 x)
    xprop_rtl PASS samples: 333 clk_core (tok_ready), 250 clk_out (out_valid, out_last), from cycle 4
    xprop_netlist PASS samples: 333 clk_core (tok_ready), 250 clk_out (out_valid, out_last), from cycle 4
    scan_shift PASS 8 chains of 2971 2971 2971 2970 2970 2970 2970 2970 flops, delay equal to length, compared: 525 scan_out bits, 380240 flop and latch states over the last 16 edges

make signoff ended with an error because the sign-off run failed. The
clk_core sinks run from 289.6 to 347.0 ps with a mean of 320.1 ps, and
the clk_out sinks from 269.2 to 287.6 ps (mean 280.8 ps). The
shift-mode skew report (scripts/shift_skew.tcl, which judges nothing)
gives hold WNS from clk_core to clk_out of 79.0 ps (SS) and 78.8 ps (FF),
and from clk_out to clk_core of 279.0 ps (SS) and 72.6 ps (FF), against
R15b's 104.6, 86.1, 236.5 and 61.1 ps.

.. table:: Routed figures of R16 against R15b

   ==========================  ===========  ===========
   Figure                      R15b         R16
   ==========================  ===========  ===========
   Flip-flops                  23,818       23,763
   Cells routed                113,502      113,282
   clk_core insertion          333.0 ps     347.0 ps
   clk_core skew               42.2 ps      57.4 ps
   clk_out insertion           249.1 ps     287.6 ps
   Drop at clock cells, VSS    1.126%       1.541%
   Static drop, worst rail     1.38%        1.54%
   rtl check                   1 differs    PASS
   Routing faults (sign-off)   1            2 at one spot
   ==========================  ===========  ===========

The new placement cost the clock tree: insertion is 3.0 ps inside its
350 ps target and the drop at the central trunk buffer clk_trunk_26770
is 0.059 points inside the 1.6% limit, both closer than in R15b. The
worst VSS drop of the block now lies at that trunk buffer.

.. figure:: images/r16_routed.png

   Routed block of run R16, supply nets and fill hidden
   (scripts/png_shrink.py from the finish stage's picture).

.. figure:: images/r16_ir_VDD.png

   Static drop on VDD under the workload, 0 to 9.31 mV (scripts/ir_map.py,
   feed points marked).

.. figure:: images/r16_ir_VSS.png

   Static drop on VSS under the workload, 0 to 10.79 mV.

Open
====

The routing fault of R16 is listed in flow/routing_faults.txt under the
route stage's hash bc17a4f99e6c10b4, so the next ``make signoff`` reruns
the ECO stage, routes _041981_ again with a blockage on M4 at the fault,
and finishes and signs off the result. That run, about 2 hours 10
minutes on this machine, was not made in R16. R16's hold slack at FF
(+0.8 ps func, +0.5 ps shift) leaves no margin for flat timing of the
chip, and the Quarto-ANS Integration Notes, section 3, say so. The
routed_design pending row of R15b was removed, since the ECO stage now
acts with ECO_SKIP=1 and no timing repair with buffers was needed.
Findings U1, U5, U6, U8, U9 and U11 of the review of the tree changes
and V1 of the review of the ECO stay open.
