.. ----------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ----------------------------------------------------------------------

=====================================
Quarto-ANS Integration Notes
=====================================

1. Placement on the chip
========================

The chip carries two copies of the block. Each copy is placed in
orientation R0 only, because its power grid, bump feed points and clock
entry were designed and analysed for that orientation.

The chip's bump array has a pitch of 50 um and alternates VDD and VSS in a
checkerboard. Taking a VDD bump as the array's origin, the bump at
(50 i, 50 j) um is VDD when i + j is even and VSS when it is odd. The
block's origin (the lower-left corner of its die area) must lie at

    (50 a - X0, 50 b - Y0) um, with a + b even,

where (X0, Y0) = (5.3, 22.5) um is the bump offset derived in the Quarto-ANS
Block Specification, section 8.3. The bump at (X0, Y0) from the block's
origin is then a VDD bump. The condition that a + b is even puts VDD, not
VSS, at that analysed position, so that every bump above the block carries
the net that the IR analysis assumed. A copy moved by 50 um in one
direction only would exchange every VDD and VSS bump above it, and is not
allowed. Two copies therefore differ in position by (50 a, 50 b) um with
a + b even, for example 100 um along a row.

2. Clocks and resets
====================

clk_core enters at the north edge beside the northwest corner, where the
chip's clock spine ends. clk_out enters on the east edge. The two clocks
are asynchronous to each other.

Both resets are synchronized inside the block, so each clock must run
while its own reset is asserted, and clk_out may stop only as the
Quarto-ANS Interface, section 2, allows. At power-up both resets must be asserted
together for at least 8 cycles of each clock. A reset of one domain alone
is allowed at any time and has the effect given in the Quarto-ANS
Interface document, section 7.

3. Port timing
==============

The port budgets below are measured from the mean clock arrival at the
block's registers, at each corner from that corner's own mean, and
include the 5% OCV derate.

.. table:: Port budgets

   ==========  ===============  ===============  ================================
   Ports       Input delay      Output delay     Driver and load
   ==========  ===============  ===============  ================================
   tok_*       380 ps of 943    380 ps of 943    BUFx2_ASAP7_75t_R, 10 fF
   out_*       625 ps of 1,250  625 ps of 1,250  BUFx2_ASAP7_75t_R, 10 fF
   ==========  ===============  ===============  ================================

The clock arrivals of the routed block at SS (run R21, make
check-clock-route) are given below for the chip's clock balancing. Five
BUFx2 pads behind the clk_out pin, which the block needs in shift mode,
are part of the clk_out figures (Quarto-ANS Block Specification,
section 9).

.. table:: Clock arrivals at SS

   =========  ============  ============  ============
   Clock      Earliest      Mean          Latest
   =========  ============  ============  ============
   clk_core   292.9 ps      314.1 ps      338.2 ps
   clk_out    241.0 ps      243.8 ps      245.4 ps
   =========  ============  ============  ============

The block's worst hold slack at FF is +4.6 ps in both modes (run R21,
sign-off), from scan_in[1] to the scan input of
u_cluster.g_bank[0].g_field[19].field[13]. At SS it is +22.1 ps and at
TT +13.0 ps. A chip's flat timing can read hold
inside a block a few picoseconds worse than the block alone, so the chip
must time both copies flat with their SPEF and repair any such miss at
its level.

4. Test
=======

The block has eight scan chains, from scan_in[i] to scan_out[i] on the
south edge. In shift mode scan_mode and scan_en are 1 and both clock pins
carry the same 100 MHz tester clock. The tester clock may reach clk_out
at most 75 ps later and at most 65 ps earlier than clk_core, measured
at the block's pins. The worst hold slack left in shift mode on the
functional paths between the two domains allows 85.5 ps later and 65.7
ps earlier, at SS and FF, on the routed database of run R21 with
extracted parasitics (make shift-skew: 97.3 ps later at SS and 85.5 ps
at FF, 251.2 ps and 65.7 ps earlier). The scan chains themselves cross between the domains through lockup latches
and hold at any skew below half the tester period. Each chain inverts
the shifted data at every flip-flop, because SDFHx1 has only an inverting output. The chain
order is written by the flow into the build folder with each layout.

scan_mode reaches the test enables of the 2,419 clock gates through
chains of buffers in series, and the reset multiplexers of both domains,
whose outputs feed ordinary logic, from the middle of one chain. No
timing check in either mode covers these paths, since scan_mode is
constant in each. The table gives them on the routed database of run
R21 at SS, with extracted parasitics, the 5% late derate and a BUFx2
driving the pin (make check-scan-mode-settle).

.. table:: Paths from scan_mode at SS

   ========================================  ==============================
   Figure                                    Value
   ========================================  ==============================
   Latest arrival at a clock gate's enable   7.47 ns
   Endpoints timed                           6,490
   Worst setup slack, 10 ns tester period    +2.15 ns (out_last)
   ========================================  ==============================

Both clocks must be stopped while scan_mode changes and for 10 ns after,
one tester period, because a gate whose enable is still changing can
pass a short clock pulse. The chains grow with every gate copy, so the
check runs on every layout.

5. Power
========

The block's supply pins are its M9 straps under the bump array. Its IR
analysis uses one feed point on each strap that crosses a 16 um square
centred on a bump of the strap's net. The drop limit of 3% per rail
(2% at clock-tree cells) is the block's share. Drop in the chip's bumps and
package adds to it, and the chip's own budget must allow for that.
