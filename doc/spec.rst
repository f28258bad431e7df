.. ----------------------------------------------------------------------
.. spec.rst  Quarto-ANS block specification
.. ----------------------------------------------------------------------

==============================
Quarto-ANS Block Specification
==============================

1. Design
=========

Quarto-ANS is the JPEG XL ANS entropy encoder of the image-server encoder
chip, which carries two copies. It takes tokens from a 32-bit valid/ready
link, counts them per context in two histogram lanes, clusters the 32
contexts into up to 8 clusters by entropy cost, normalizes each cluster to
a total of 4096 with a 32-bucket alias table, and rANS-encodes each tile
last token first with one 32-bit state per group. The encoded tile leaves
as 64-bit words on a second clock through an asynchronous FIFO.

A tile is 8 groups of up to 256 tokens (2,048 tokens) that share one set of
codes. Tiles pass through overlapped stages, so that intake of one tile,
clustering of the one before and encoding of the one before that run at the
same time. The block must sustain one full tile per 2,500 clk_core cycles.

The block is one flat level, ``quarto_ans``, in ASAP7 with the kit's
fakeram macros. Ports, word formats, registers and the order of conflicting
requests are given in the Quarto-ANS Interface document. This document
gives the micro-architecture, the schedule, the floorplan, clocking, power
and test.

2. Targets
==========

The block is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
and for hold also at the fast corner. Its targets are listed below.

.. table:: Targets

   ========================================  =====================================
   Item                                      Target
   ========================================  =====================================
   clk_core                                  943 ps (1.06 GHz), setup uncertainty 28 ps, hold 8 ps
   clk_out                                   1,250 ps (800 MHz), asynchronous to clk_core
   scan shift                                10 ns (100 MHz), 8 chains
   token link input delay                    380 ps
   output stream output delay                625 ps
   clock insertion delay                     350 ps or less
   clock skew                                80 ps or less
   SLVT cells                                32% of cells or less
   utilization                               54%, outline 1.6:1, long side east-west
   static IR drop                            3% per rail at 1.25 times the power-virus power
   drop at any clock-tree cell               2% per rail, same load
   throughput                                2,500 clk_core cycles per 2,048-token tile
   ========================================  =====================================

3. Clocks, resets and modes
===========================

Two clocks are asynchronous to each other. clk_core runs everything up to
the write side of the output FIFO, and clk_out runs the read side and the
output port. The only crossings are the FIFO's Gray pointers, the flush
request and acknowledge, and the two reset pins. Each crosses through a
two-flop synchronizer (``sync_cell``).

Every internal flip-flop has a synchronous reset, because the ASAP7 scan
flip-flops have no asynchronous one. Each reset pin is synchronized in its
own domain by ``reset_sync``, so the clocks must run while a reset is
asserted. In shift mode the synchronizer is bypassed and the pin drives the
reset directly.

The FIFO pointers are reset only when both domains are in reset. A reset of
one domain alone keeps the pointers and raises a flush. FIFO writes stop
before the request is raised. The read side sees the request through its
synchronizer, waits at least three clk_out cycles so that the last write
pointer change has also arrived, takes the synchronized write pointer as its
read pointer, and acknowledges. The drain then restarts at the next tile
header. The tile that was being drained is dropped, its header-sent flag is
set and all of its output-buffer rows are released before the restart, so
that clustering and encoding never wait for a tile that will not be sent.

At the end of a core reset the four histogram macros are cleared in
parallel, which takes 256 cycles, because power-up, scan shift and an
interrupted tile leave counts in them.

The block has two modes, ``func`` and ``shift``. In shift, scan_en and
scan_mode are 1, both clock pins carry the tester's shift clock, every clock
gate is held open through its test enable, and each reset synchronizer is
bypassed. The RTL gates every register group that idles with an ICGx1 cell
behind the ``clock_gate`` wrapper.

4. Units
========

The RTL has one module per file. The units are listed in data-flow order.

.. table:: Units

   ================  ======================  =================================================================
   Unit              Module                  Function
   ================  ======================  =================================================================
   Intake            tok_intake              link handshake, configuration registers, group and tile framing,
                                             status, deals tokens alternately to the lanes
   Histogram lane    hist_lane (2)           16-bit count read-modify-write with forwarding on the lane's macro
                                             of the counting set; clears after reset
   Token store       token_store             refill behind the encoder on two striped macros, read-ahead
   Clustering        cluster_engine,         merge of the lanes, context costs, farthest-first seeds, greedy
                     cost_lane               assignment, context map, set clear
   u_chist port      chist_arbiter           fixed-priority access for clustering, table build and drain
   Table build       table_build             normalization to 4096, alias tables, encoder tables
   Encoder           ans_encoder             8 interleaved group states, reciprocal division, slot mapping,
                                             renormalization, raw-bit packing, backward row writes
   Output            out_drain, async_fifo   header, group streams, FIFO across to clk_out, flush
   Wrappers          sram_*, clock_gate,     macros, ICGx1 clock gates, two-flop synchronizers
                     sync_cell, reset_sync
   ================  ======================  =================================================================

The cost lanes are the size parameter COST_LANES (planned 8, accepted 6 to
12). Each lane evaluates one term n L(n) per cycle with a log lookup and a
multiplier. A cost increase needs the 32 symbol terms and the term of the
merged total, so a separate unit of the same kind computes the total's term,
and 8 lanes finish an evaluation in 4 cycles.

The encoder updates each group state once every 8 cycles. Within those 8
cycles fall the renormalization, the reciprocal multiply for x / f and its
correction, the remainder, the slot mapping and the new state. The slot
mapping needs one u_alias read and a parallel compare against the
cluster's piece boundaries, which the table build loads into registers, so
no search runs inside the loop.

5. Memories
===========

The block has 11 macros. Their contents and access patterns are listed
below.

.. table:: Memories

   =============================  ================  ================================================  =======================================
   Instance                       Macro             Contents                                          Access
   =============================  ================  ================================================  =======================================
   u_hist_l0_s0, u_hist_l1_s0,    fakeram_256x64    lane 0/1 counts of histogram set 0/1,             lane read-modify-write at the full link
   u_hist_l0_s1, u_hist_l1_s1                       4 counts of 16 bits a word, word 8 ctx + sym/4    rate, then merge, clustering reads, clear
   u_tok_b0, u_tok_b1             fakeram7_2048x39  token store banks 0 and 1                         one write or one read a cycle each
   u_chist                        fakeram7_128x64   cluster histograms, then frequencies, one half    clustering writes, table build reads and
                                                    per tile parity                                   rewrites, drain reads
   u_freq                         fakeram_256x64    per cluster and symbol: frequency, reciprocal,    table build writes, encoder reads one
                                                    own cutoff, piece base                            entry a token
   u_alias                        fakeram7_256x32   per cluster and bucket: alias entry               table build writes, encoder reads one
                                                                                                      entry a token
   u_obuf_0, u_obuf_1             fakeram_256x128   output buffer, groups 0 to 3 and 4 to 7,          encoder writes rows on even cycles,
                                                    64 rows of 128 bits a group                       drain reads on odd cycles
   =============================  ================  ================================================  =======================================

u_freq and u_alias are single-buffered. The table build of a tile writes
them only after the encoder has finished the tile before.

The stock fakeram simulation models OR each write into the old word, and
fakeram7_128x64 ships none, so the project keeps its own models with plain
writes, starting at X, in ``tb/macros/``. A read returns data for exactly one
cycle; the output is X after a write or an idle cycle.

6. Tile schedule
================

6.1 Token store
---------------

The two token macros hold two tiles between them, and a tile must wait
there through its own clustering and table build. Used as plain ping-pong
buffers, each macro would be written for 2,048 cycles, wait through
clustering, and be read for 2,048 cycles, which gives a period of about
3,300 cycles. The store therefore refills behind the encoder: tile k+2
writes each token into the slot that the encoder of tile k has just read.

Each token has a position p = 256 group + index. The encoder reads step t
at position Q(t) = 256 (t mod 8) + 255 - floor(t / 8), so it visits the 8
groups in turn, last token first. Generation m of a tile half stores
position p in slot Q^m(p). Q is a rotation of the 11 position bits by 3
with the low 8 bits inverted, so Q^m is a rotation and an XOR mask that is
updated once per tile. A slot's bank is the parity of its 11 bits and its
word address is the tile-parity bit followed by slot bits 10 to 1.

Reads and writes fall on the two banks in the same Thue-Morse pattern,
offset in time, and want the same bank on about a third of the cycles.
Reads therefore issue out of order: a read-ahead buffer indexed by step
issues each cycle the earliest unread step of the next 4 that falls on the
bank the write leaves free, and the encoder consumes the steps in order.
Thue-Morse has no three equal values in a row, so such a step always
exists.

6.2 Period
----------

The period P is set by three bounds, where C is the clustering time, B the
whole table build, B_w its writes after the previous encode, E the
encoder's time for a tile, and d the distance by which tile k+2's intake
trails the encoder of tile k. The
table gives each bound at 8 lanes for the slowest tiles measured, the
repeated-group tiles of test=heavy (section 6.3).

.. table:: Period bounds

   ===============================  ==============================================  ==========
   Bound                            Reason                                          8 lanes
   ===============================  ==============================================  ==========
   P >= C                           one clustering engine                           2,222
   P >= E + B_w                     u_freq and u_alias are single-buffered          2,344
   2P >= 2,048 + C + B + d          tile k+2 trails the encoder of tile k           2,477
   ===============================  ==============================================  ==========

The third bound sets the period. Tiles k and k+2 share it, so the tiles
of each parity form a chain, and the slower chain sets the period when
two kinds of tile alternate. With the mean C and B of the slower chain
the bound is 2,477 cycles for test=heavy, which measures 2,481, and 2,450
for test=workload. The workload's window ends before the schedule has
settled, so its figure of 2,443 lies below that bound.

6.3 Measured cycles
-------------------

The cycle counts below are measured on the RTL at 8 lanes by
``make stage-cycles``, which runs the testbench with a wrapper that times
each unit's handshakes, over the testbench window of each run (tiles 2 to
6 of test=workload, 11 to 27 of test=heavy). C runs from the intake's
handover of a tile to the cluster result, B from that result to the
encoder's start, without the wait for the encoder to finish the tile
before, and B_w is the table writes of B. E runs from the encoder's first
step of a tile to its last state update, after which the table build may
write again, and d from the encoder's last step of tile k to the last
token of tile k+2. The encoder's last rows reach u_obuf up to about 27
cycles after E ends. The period is the testbench
figure ``cycles_per_tile``. The schedule model (``model/schedule.py``)
gives the figures of its last column for the worst of 8 random full tiles.

.. table:: Stage cycles at 8 lanes

   ======  ================  ================  ==============
   Item    test=workload     test=heavy        schedule model
   ======  ================  ================  ==============
   C       2,216 to 2,220    2,213 to 2,222    2,250
   B       606 to 650        620 to 688        516
   B_w     286               286               260
   E       2,058             2,058             2,050
   d       1                 1                 2
   P       2,443             2,481             2,408
   ======  ================  ================  ==============

The table build takes longer in the RTL than in the model. Its
normalization took 320 to 402 cycles of B in these runs, against the
model's 256, and depends on where each cluster's largest count lies. The
u_chist word that holds the largest count is written back only after the
remainder has been added to it, and the next cluster's feed waits for that
word. When the largest count of every cluster lies in symbols 0 to 3, as in the
repeated-group tiles of test=heavy, the first word of every cluster waits,
and the normalization takes 402 cycles.

7. Output buffer
================

Each group has a fixed region of 64 rows of 128 bits in its u_obuf macro,
which holds the worst case of 7,216 bits. The encoder assembles each
group's stream backwards in a 128-bit holding row and writes whole rows
downwards from the group's row pointer, with the end of the stream at bit
127 of the first row written. The next tile's rows continue below the last
row of the previous tile, wrapping within the region. The drain reads a
group's rows upwards from its start row and shifts out the pad, so that
the stream starts at bit 0 of the group's first output word.

Finished rows wait in a queue of 10 rows for the write cycles of u_obuf,
which fall on even cycles. When all 8 groups finish a row on consecutive
steps, at most 5 rows are queued, and the encoder's credit also counts up
to 4 steps in flight, so the queue does not stall the encoder while the
drain keeps up.

A group region counts its rows in use. The encoder stalls before it writes
a row into a full region, and the drain releases a group's rows together
once it has read them all. A tile's rows are therefore released in the
order in which the drain sends its groups.

.. note::

   The plan wrote tile k downwards from the top of each region and tile
   k+1 upwards from the bottom. A single downward direction with
   wrap-around needs no reversed storage and gives the same capacity when
   the output keeps up. Under long output back-pressure the encoder can
   stall somewhat earlier, because a region frees its rows one group at a
   time.

8. Floorplan
============

8.1 Outline
-----------

The outline follows from 54% utilization, counted as standard cells, taps
and macros over the core, in a 1.6:1 rectangle with the long side
east-west. The floorplan stage derives it from the synthesized netlist.
The figures below are those of run R06 (the netlist of commit d2e41c5).

.. table:: Outline derivation

   ==========================================  ============  =====================================
   Item                                        Area (um2)    Source
   ==========================================  ============  =====================================
   synthesized standard cells                  14,054        synthesis report
   with every flip-flop as SDFHx1              15,777        exact, from the cell areas
   clock tree and repair, 12% on top           17,986        allowance, including 5 BUFx2 of hold
                                                             repair at each SRAM input
   taps                                        312           exact
   macros                                      13,806        LEF sizes of the 11 macros
   core at 54%                                 59,441        (17,986 + 312 + 13,806) / 0.54
   ==========================================  ============  =====================================

This gives a core of 308.4 x 192.8 um (1.600:1). The core is taller than
a 2048x39 macro (166.6 um), so the two token banks stand upright. They were first laid as east-west strips along the
north and south edges (R90 and R270), but in those orientations the
router finds no access point for their pins (run R05), so every macro now
stands in R0 or MY.

The outline is fixed at RTL freeze. The table below gives it with the
placed cell area of the frozen RTL (make place at commit b642ca0).

.. table:: Outline at RTL freeze

   ====================================  ==============================
   Item                                  Value
   ====================================  ==============================
   die                                   310.608 x 194.940 um
   core                                  308.448 x 192.780 um, 1.600:1
   core origin from the die origin       (1.080, 1.080) um
   placed standard cells                 94,392 cells, 15,745.7 um2
   taps                                  215.8 um2
   macros                                13,806.4 um2
   utilization after placement           50.1%
   bump offset (first VDD bump)          (5.3, 22.5) um from the die origin
   ====================================  ==============================

The floorplan script sets this core outright. It still derives a core
from the netlist's area and reports it: the netlist that keeps every
register apart for the comparison with the RTL asked for 309.312 x
193.320 um, which would have moved the first bump to (5.7, 22.7) um, and
its planned utilization in the frozen core is 54.3%.

8.2 Macros and pins
-------------------

The macros are placed by the floorplan script from their instance names.
Their pins all lie on one edge of each fakeram, on M4, and each is turned
so that its pins face the logic that uses it. The stage runs the router's
pin access on the finished grid and stops if any macro pin has no access
point.

.. table:: Macro placement

   ==============================  ===========  ==========================================================
   Instance                        Orientation  Place
   ==============================  ===========  ==========================================================
   u_hist_l0_s0, u_hist_l0_s1      MY           one column on the west edge, lane 0 to the north,
   u_hist_l1_s0, u_hist_l1_s1                   a 10 um gap between the lanes for the token link,
                                                pins facing east into each lane's logic
   u_chist                         MY           east end of the clustering half, pins facing east
   u_tok_b0                        MY           upright near the middle, pins facing east
   u_tok_b1                        R0           upright 20 um east of u_tok_b0, pins facing west, so
                                                that the token store sits in the channel between them
   u_freq, u_alias                 R0           east half, u_freq above u_alias, pins facing west
   u_obuf_0, u_obuf_1              R0           one column on the east edge, u_obuf_0 to the north,
                                                pins facing west
   ==============================  ===========  ==========================================================

The banks stand flush with the south edge, which leaves a 26 um channel to
the north for the clock and for east-west cells. Each macro has a 2 um halo,
no row beside a macro is shorter than 14 um, and the token channel carries a
half-density placement blockage.

The token link and rst_core_n enter on the west edge in the gap between
the histogram lanes (y 92 to 96 um), and the output stream, clk_out and
rst_out_n on the east edge between the two output buffers (y 88 to
107 um). clk_core enters on the north edge 2 to 8 um from the northwest
corner, through a 6.8 um channel above the histogram column, and the scan
pins lie on the south edge at x 22 to 58 um.

8.3 Bump offset
---------------

The chip's bump array has a 50 um pitch. Along each axis the block takes
as many bump sites as fit and centres them, with the lower-left site on
VDD. On the outline above this gives an offset of (5.3, 22.5) um from the
block's origin to the first VDD bump, and 28 sites, 14 for each net. The
Quarto-ANS Integration Notes give the placement rule that follows from
it.

9. Clock tree
=============

clk_core enters at the north edge beside the northwest corner, and its
sinks spread over the whole core. The stock tree builder, run from the pin,
padded every branch to the deepest of 174 gated subtrees and reached
613.5 ps of insertion and 226.9 ps of spread (run R05), so the tree is
built by script in the form that the design review (R11) gives as the
fallback:

1. Each clock gate is cloned per group of at most 10 flip-flops within
   30 um, placed at the centre of its group and sized to ICGx4, so that
   every gate is the last stage before its flip-flops. Ungated flip-flops
   and each SRAM clock pin get leaf buffers of the same kind, and the SRAM
   clock pins hang on the register tree. Groups of 20 left a gate copy
   about 45 ps at SS and twice the spread (run R15).
2. A trunk of BUFx16f buffers runs from the pin down the west side and
   east to the centre of the leaves, with one buffer at the pin and one at
   least every 170 um.
3. Three levels of buffers distribute the trunk to the leaves.
4. The gates' test enables, which hang on scan_mode, are grouped under
   buffer chains, because repair leaves a net held by case analysis alone.
5. A leaf buffer later than 99.9% of the sinks is sized to BUFx12f, and a
   BUFx2 pad goes ahead of any branch whose earliest sink is more than
   70 ps before the latest, on the placement estimate.
6. BUFx2 pads behind the clk_out pin bring the mean clk_out arrival to
   within 120 ps of the mean clk_core arrival at FF, as the port budgets
   measure the mean arrival, for shift mode (see below).

Every clock cell but the pads of items 5 and 6 is SLVT, the clk_out
gates included, while the flip-flops keep the Vt that synthesis gave
them. The pads are RVT, since they are delay cells and RVT gives more
delay per cell. This is about 2% of the cells, and it took the insertion at the
tree stage from 442.7 ps to 379.2 ps. The router puts the clock nets that
drive no register, the trunk and the three distribution levels, on M6 and
M7, whose resistance per micron is about 60% of M5's. At global route this
took a further 27 ps off the insertion. Leaf nets use the signal layers.

clk_out has a small tree from the stock builder in the east band. The
targets are an insertion delay of 350 ps or less and a skew of 80 ps or
less at SS for each clock, where skew is the spread of the late clock
arrivals over every flip-flop and SRAM clock pin. They are judged on the
routed database. After the tree, clock wires are estimated on M5, which
reads about 50 ps above the routed figure, so the after-tree report is for
reference only.

.. table:: Clock figures at SS by run

   ==========================  =========  ===========  ===========
   Tree                        Run        Insertion    Skew
   ==========================  =========  ===========  ===========
   stock builder, placed       R05        613.5 ps     226.9 ps
   scripted, LVT, placed       R07        442.7 ps     85.7 ps
   scripted, LVT, routed       R09        395.3 ps     70.3 ps
   scripted, SLVT, placed      R10        374.4 ps     73.7 ps
   scripted, SLVT, routed      R10        322.5 ps     not measured
   scripted, SLVT, routed      R11        322.5 ps     56.4 ps
   scripted, SLVT, routed      R14        337.6 ps     81.5 ps
   groups of 10, placed        R15        379.8 ps     42.5 ps
   ==========================  =========  ===========  ===========

On the routed database of run R11 both clocks meet their targets:
clk_core has 322.5 ps of insertion and 56.4 ps of skew over 23,553 sinks,
and clk_out 180.5 ps and 5.1 ps over 93 sinks (make check-clock-route).

In shift mode both clock pins carry the tester clock, and the clk_out tree
arrives before clk_core's: 124.5 ps between the mean arrivals at SS in run
R11, and 220 ps on R15's placement estimate before the pads of item 6. Paths from clk_out registers into
the clk_core synchronizers, and the stream outputs, are then timed as
paths of one clock. The clock stage ends with a shift-mode hold repair at
SS and FF with 20 ps in hand, which puts the delay on those paths. The
clock gates' SE pins are held at 1 by scan_mode in shift mode, and
OpenSTA then passes no clock edge through the gate. The repair session
sets the SE pins of the gates that clock an output port's register to 0,
so that those registers are timed (the stream outputs are launched by the
gated u_fifo.held_data). They
are asynchronous in func mode, or have hundreds of picoseconds of setup
slack there. A delay chain at the clk_out pin that balanced the two
means at SS was tried first and dropped, because it leaves clk_out about
35 ps ahead at FF (Quarto-ANS Design Review, finding P1). Once groups of
10 and the balance of item 5 had moved the mean clk_core arrival later,
the repair alone put up to 12 BUFx2 on a stream output to meet hold at FF,
and func setup at those outputs then missed by 64.8 ps after global route
(run R15). Four pads of item 6 added 114.6 ps at SS but only 49.3 ps at
FF (run R15b), so the pads are counted at FF, where the repair meets
hold, and the repair closes the rest of the gap at both corners
(Quarto-ANS Design Review, findings U1 and U2). The shift repair then
times every clock gate once more, as sign-off does, with 10 ps in hand
(finding U5). That pass can also delay func paths with less setup
slack, so a last session of the clock stage times func mode after it,
and the stage stops when an output port misses setup at SS (finding
U6). clk_out is
asynchronous to clk_core in func mode and its ports count from its own
mean arrival, so the pads change no func path and add to the clk_out
insertion only.

10. Power grid and IR
=====================

Signals use M1 to M7. The grid uses M1 and M2 rails, M5 and M6 straps, M7
straps, and wide M8 and M9 straps under the chip's VDD/VSS bump array at a
50 um pitch. The array alternates VDD and VSS in a checkerboard, and each
bump feeds the M9 straps of its net that lie wholly inside a 16 um square
centred on it. These feed points are the sources of the IR analysis. M8 and M9
carry no signals, so their straps are 2.0 um wide, the most that M8
allows, at a 6.25 um pitch with 1.125 um between the nets. The pitch
divides the bump pitch and a VDD strap is centred on every bump column,
so every pad covers whole straps in the same pattern (38 VDD and 28 VSS
feed points). The grid stage's estimate with 1.25 W/mm2 spread over the core
compares the straps as follows.

.. table:: Grid-only drop estimate of the top straps

   ==========================================  ==========  ==========
   Top straps                                  VDD (mV)    VSS (mV)
   ==========================================  ==========  ==========
   1.6 um at 8.0 um (run R11)                  12.93       12.48
   2.0 um at 6.4 um (run R12)                  10.58       11.90
   2.0 um at 6.25 um, VDD on the bump columns  10.28       11.08
   ==========================================  ==========  ==========

Static drop must stay within 3% per rail at 1.25 times the power-virus
power, which is 2.4% at the measured power, and within 2% per rail (1.6%
at the measured power) at every clock-tree cell. The power-virus load is
the steady window of test=workload, in which the token link is saturated
with random contexts while the previous tile clusters and encodes. The
measured power is the sign-off power of that window. Sign-off adds to
each SRAM's own Liberty power the estimate of its power at full access
rate: 4 mW for a 2048x39, 2.5 mW for each 256-word macro and 1.5 mW for
the 128x64. In run R19 the macros' Liberty power was 33.08 mW, about
3.0 mW each and nearly the same for every macro, and the estimates added
29.5 mW, so the SRAM power in the IR analysis (62.58 mW) is about twice
the estimates alone. The drop is overstated rather than understated by
this. Every IR figure that rests on the estimates is an estimate too.

11. Test
========

Full scan uses SDFHx1 flip-flops, swapped in by an odb script after the
floorplan and stitched by location after global placement into 8 chains of
near-equal length. The flip-flops are ordered by location within each
clock domain. The 94 clk_out flip-flops are placed in the middle of the
last chain, with a lockup latch (DLLx1) on the launching clock at each end
of that run, so every chain starts and ends on a clk_core flip-flop and
the chains shift correctly at any skew between the two clock pins below
half the tester period. The functional paths
between the domains are repaired for hold in shift mode (section 9), and
hold there only within the skew between the clock pins that the
Quarto-ANS Integration Notes allow. The first stage of a synchronizer
never ends a chain or drives a lockup latch. SDFHx1 has only an inverting output, so every chain
inverts at each flip-flop.

12. Flow
========

Synthesis runs in OpenROAD-flow-scripts at the slow corner, with the
flip-flops that have no scan twin excluded. Every register is kept apart
during synthesis, and the flip-flops that nothing reads are removed from
the mapped netlist afterwards. The team's own Tcl stages then
run in openroad, each reading the previous stage's database and writing
its own: floorplan (outline, macros, pins, taps, bump offset), power grid,
scan swap, placement with scan stitching, clock tree, global route with
repair, detailed route, ECO and finish. The ECO closes a hold miss left
after routing by threshold voltage swaps, which change no wire, and
routes again the nets of sign-off routing faults listed for the routed
database. Constraints are kept by mode, in ``constraints/func.sdc`` and
``constraints/shift.sdc``.

13. Verification
================

The reference model (``model/quarto_model.py``) implements the interface
specification bit for bit, and its decoder (``model/decoder.py``) decodes
every group back and checks the symbols, raw bits and final state. The
case generator (``model/gen_cases.py``) writes the token inputs and the
expected output words of each case into ``tests/cases``. The top-level
testbench compares every output word with them and checks the port rules
at every reset. Tiles 0 and 1 after a core reset meet no histogram set or
token store slot that is still in use (section 8 of the Quarto-ANS
Interface), so from the first rise of tok_ready until tile 1 ends the
testbench fails on any low cycle except the one after the last word of
tile 0. It also fails when tok_ready is high in the cycle after the last
word of a tile.

After rst_core_n falls, the testbench takes words of the old stream for
two clk_core periods and then two clk_out periods (section 7.1 of the
Quarto-ANS Interface), and from then on the first word must be the header
of tile 0. The window is measured in time, because the number of clk_out
edges that it holds depends on the phase of the two clocks. At the rated
periods it holds at most four, and where the testbench drops the pin,
0.21 ns after a clk_out edge, three. After rst_out_n falls, the first word
must be a tile header, and the testbench takes the tile number from it.
The number must be that of the tile after the one at the port, or the
tile after that, since the drain may have begun the next tile (section
7.2 of the Quarto-ANS Interface). Every word from that header on is
compared.

The runs are listed below.

.. table:: Testbench runs

   ===========================  ============================================================
   Run                          What it covers
   ===========================  ============================================================
   test=workload                10 full tiles at the full link rate, random contexts,
                                cycles per tile over at least 3 tile periods
   test=core_reset              rst_core_n alone in mid-traffic, a token waiting when
                                tok_ready first rises, the same tokens giving the same words
   test=out_reset               rst_out_n alone in mid-header and in mid-payload, and 4
                                words before the end of tile 4 after out_ready was low for
                                7,000 cycles, where the drain has begun tile 5 and the first
                                header is that of tile 6
   test=out_stall               out_ready low for 7,000 cycles in mid-header and for 9,000
                                cycles after a complete header (two descriptors waiting
                                behind the tile at the port),
                                in 5 workload tiles. Then 4 tiles of 33 rows a group
                                (context 0 and symbol 0 with 16 raw bits) and a tile as in
                                test=heavy, with out_ready low for 10,000 cycles from word
                                10 of the first, so that the second fills every group
                                region and the encoder's flush waits on a full row queue
                                (section 7)
   test=errors                  reserved counts, a group-end on a reserved word, a 257-token
                                group, invalid configuration words
   test=framing                 short, empty and early-ended groups and tiles, one-token and
                                zero-token tiles, cluster limits 1 to 8, TILE_END, a limit
                                written in a tile's initial state, a tile boundary on one lane
   test=repeat                  2,048 tokens of one context and symbol, one-symbol clusters,
                                repeated words and neighbours in one histogram word
   test=random, seeds 1 and 2   workload tokens with random link gaps and out_ready
   test=random_framing, seed 3  framing cases with random gaps
   test=random_errors, seed 4   error cases with random gaps
   test=heavy, seed 5           31 full tiles with 16 raw bits on every token. The first 28
                                at the full rate, every other one a single random group of
                                all 32 contexts sent 8 times, with the largest count of
                                every cluster in symbols 0 to 3, cycles per tile from tile
                                11 over at least 16 tile periods. The last 3 with out_ready
                                high a quarter of the time, so that encoder regions fill
   ===========================  ============================================================

The testbench cannot see the row queue. On a copy of the RTL with a
counter added, the flush in test=out_stall waited 8,365 cycles with 9 of
the 10 rows queued.

Two runs measure the throughput. They hold tok_valid high on every
clk_core cycle from power-up, so that the first word is offered while
tok_ready is still low, and out_ready high on every clk_out cycle until
the last full-rate tile has been sent. The clk_core cycle of each tile's
out_last is recorded. The steady window ends at the last full-rate tile
that is complete before the last token is accepted. It starts at tile 2
in test=workload and at tile 11 in test=heavy. The run prints
``FIGURE cycles_per_tile`` as the window's cycles over its tile periods,
rounded, and fails when the figure is above the 2,500 cycles of section 1
or the window is shorter than stated above. In the tiles of
test=heavy whose 8 groups are the same, every group fills an output row
at the same token, and the 8 rows fall due on consecutive steps of the
encoder. The largest count of every cluster in these tiles lies in the
first u_chist word, where the normalization waits longest (section 6.3),
and the case generator stops when a cluster of these tiles breaks that
rule. Tile k and tile k+2 bound the period together (section 6.2), so the
repeated tiles meet both effects in every pair of periods.

The schedule of test=heavy settles slowly after power-up. From tile 13 on,
the token link takes a uniform tile in 2,346 cycles and a repeated one in
2,613 to 2,619 cycles, while tiles 2 to 12 swing between 2,346 and 2,815
cycles. The out_last of tile k comes about 1,150 cycles after the link has
taken the last token of tile k+2, because the encoder of tile k paces that
intake (section 6.2). The window from tile 11 to tile 27 therefore holds
only settled periods, and its 16 periods end at 8 uniform and 8 repeated
tiles. The figures are given below.

.. table:: Cycles per tile

   ===========================  ===============
   Run                          Cycles per tile
   ===========================  ===============
   test=workload                2,443
   test=heavy, seed 5           2,481
   ===========================  ===============

The sign-off command runs these on the RTL, measures their line and branch
coverage, and draws mutants. In the sign-off run of R21 the runs covered
100% of 2,373 lines and 99.3% of 1,165 branches, and caught 26 of the 30
mutants drawn over all modules and 18 of the 20 drawn in control logic. The six survivors are listed below
with the reason that each one leaves the output words unchanged. The
reasons come from reading the RTL, and assertions for each of them held
on a copy of the RTL over the 12 bench runs of commit eba70e1 and 12
further random runs. That is no proof, and the command's own proof
does not settle them within its time limit on a design of this size, so
they still count as survivors and no test was added. The reason given for
the cluster 7 mutant rests on the schedule of 8 cost lanes and must be
checked again if COST_LANES changes. The tok_intake mutant with
!reading_half stuck at 0 in free_group holds tok_ready low in the cycle
after each group that closes in tile 0, and the tok_ready check above
catches it in all 12 runs.

.. table:: Surviving mutants

   ====================================================  ==============================================
   Mutant                                                Reason it survives
   ====================================================  ==============================================
   token_store: stale ts_entry on an empty step          every use of the entry in the encoder is
                                                         qualified by the step's empty flag
   table_divider: stage_valid[0] loses its reset         a stale valid leaves the divider 13 cycles
                                                         after the reset, while table_build is still
                                                         idle and ignores the divider's output
   tok_intake: set 0 release clears set_handed[1]        set_handed[1] is set only while
                                                         cluster_engine owns set 1. The engine owns
                                                         one set at a time, so the bit is already 0
                                                         when set 0 is released
   cluster_engine: merge_raw0 bit 11 stuck at 0          a lane takes at most 1,024 tokens of a tile,
                                                         so the bit is always 0
   cluster_engine: update_write inverted in cluster 7    cluster 7 takes its new value one cycle late.
                                                         When a decision is written, the next context
                                                         has issued only its first few evaluations,
                                                         so cluster 7 is not read until much later
   cluster_engine: redo_flag clear condition stuck at 0  redo_flag is set only during assignment, and
                                                         the last decision of a tile clears it
                                                         because no later context has been issued
   ====================================================  ==============================================

The project's own checks cover what the sign-off does not measure: the
SLVT share, clock insertion and skew, the drop at clock-tree cells, a
four-state simulation in which no control output is X after reset, and a
scan shift simulation through every chain. Each is seen to fail on a
planted bad input.

The FIFO's wait of three clk_out cycles before it copies the write pointer
(section 3) cannot be shown by a zero-delay simulation and is untested.
