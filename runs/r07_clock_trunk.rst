.. ----------------------------------------------------------------------
.. r07_clock_trunk.rst  Clock trunk with cloned gates at the leaves
.. ----------------------------------------------------------------------

=========================================
R07 Clock Trunk With Gates at the Leaves
=========================================

The stock tree of R05 padded every branch to the deepest gated subtree. The
clock tree stage now builds the structure of design review R11 by script,
on the R06 placement:

1. Each clk_core clock gate is split by location into copies that drive
   at most 20 flip-flops within 30 um, placed at the centre of their
   group and sized to ICGx4, so every gate is the last stage of the tree.
   Ungated flip-flops and each SRAM clock pin get leaf buffers of the same
   kind.
2. A trunk of four BUFx16f runs from the pin at the northwest corner down
   the west side and east to the centre of the leaves, 251.5 um in all.
3. Three levels of BUFx12, BUFx16f and BUFx24 distribute the trunk to the
   leaves. clk_out keeps the stock tree builder.
4. The test enables of the gate copies, which hang on scan_mode, are
   grouped under buffer chains, and hold is repaired again after
   legalization.

The stage summary at SS (placement wire estimates, not routed) reads::

    Setup WNS (func, SS)                    3.5 ps
    Setup TNS (func, SS)                    0.0 ps
    Hold WNS (func, FF)                     9.9 ps
    Hold repair cells                      8822
    Insertion clk_core (SS)               442.7 ps
    Late arrival spread clk_core (SS)       85.7 ps
    Insertion clk_out (SS)                222.0 ps

and the project's clock check on the same database::

    insertion_clk_core       FAIL 442.7 ps at u_encoder.state7_1[10]$_DFF_P_/CLK (limit 350 ps)
    skew_clk_core            FAIL 85.7 ps (limit 80 ps)
    insertion_clk_out        PASS 222.0 ps at u_fifo.held_data[41]$_DFF_P_/CLK (limit 350 ps)
    skew_clk_out             PASS 22.4 ps (limit 80 ps)

.. table:: Clock tree before and after

   ==========================================  ===============  ==============
   Figure                                      R05 (stock)      R07 (trunk)
   ==========================================  ===============  ==============
   Insertion clk_core, SS (ps)                 613.5            442.7
   Late arrival spread clk_core, SS (ps)       226.9            85.7
   Setup WNS / TNS, SS (ps)                    -146.2 / -36.6k  +3.5 / 0
   Hold WNS, FF (ps)                           -68.4            +9.9
   Hold repair cells                           13,034           8,822
   Cells                                       112,886          105,171
   ==========================================  ===============  ==============

Setup and hold now close at this stage, but insertion and skew still miss.
On the worst branch the trunk takes about 180 ps to the tap, the three
levels about 60 ps each and the leaf about 50 ps. The farthest flip-flop
lies about 495 um from the pin, and buffered clock wire costs about 0.5 ps
per um with the M5 estimate, so 350 ps needs either a trunk routed on M6
and M7 (the trunk is placed but not yet held to those layers) or a
shorter path from the corner entry. Most of the hold buffers sit on scan-in
pins between leaf groups. 13 slew violations remain, 12 of them on
u_table.div_dividend behind one tie cell with 68 loads.

Not run: routing, extraction, sign-off, the shift-mode timing after the
tree, and an equivalence check of the cloned and resized gates.
