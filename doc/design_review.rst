.. ----------------------------------------------------------------------
.. design_review.rst  Review findings and what covers them
.. ----------------------------------------------------------------------

========================
Quarto-ANS Design Review
========================

1. Findings
===========

The plan was reviewed before design work, its cases were reviewed a second
time against the requirements, and the changes that the specification
made to the plan were reviewed once more before the RTL was integrated.
Each finding below was worked through as a concrete case. The table gives
the failing case, its severity, the fix (or the reason for none) and the
test or run that covers it. Bench runs are named as the testbench's
``+test`` argument. A cell that says "not yet run" names a check that
exists in the flow but has not produced its result.

Severity is high for wrong output, a hang or a missed target, medium for a
target at risk or an undefined outcome, and low for unclear text.

1.1 Plan review
---------------

.. table:: Findings of the plan review

   ====  ========  ============================================================  ============================================================  ==========================================================
   ID    Severity  Failing case                                                  Fix                                                           Covered by
   ====  ========  ============================================================  ============================================================  ==========================================================
   R1    high      Encoder reads and refill writes want the same token bank      Reads issue out of order from a read-ahead buffer indexed     Schedule model encode trial (2,050 cycles against 2,731
                   on about a third of the cycles; in-order queues take          by step. The buffer holds 8 steps, since 4 gave 2,291         in order). Assertion in token_store that no bank sees two
                   2,306 or more cycles a tile.                                  cycles a tile in the RTL.                                     accesses a cycle. workload cycles_per_tile.
   R2    high      The drain's header reads of u_chist and the encoder's         u_obuf takes encoder writes on even and drain reads on        Assertions in chist_arbiter and out_drain. workload,
                   u_obuf writes meet other users on single-port macros.         odd cycles. u_chist has a fixed priority.                     out_stall and heavy runs.
   R3    high      Output held off for microseconds lets clustering of tile      A header-sent flag per u_chist half and context map.          out_stall (out_ready low for over 5,000 clk_core cycles),
                   k+2 overwrite tile k's header data.                           Clustering waits for it.                                      heavy.
   R4    high      A group stream rarely ends on a word boundary, so written     Lengths are kept in bits, the drain shifts out the pad,       Decoder round trip in the model tests. Every bench run
                   backwards it starts mid-word.                                 and the header gives lengths in bits.                         compares every output word.
   R5    high      A core reset leaves counts in the histogram macros.           The four macros are cleared in 256 cycles after every         core_reset (the same tokens sent again after the reset
                                                                                 core reset, with tok_ready low.                               must give the same words; a token waits at the first
                                                                                                                                               cycle of tok_ready). Gate simulation from random and
                                                                                                                                               all-ones starts: passes, run R11.
   R6    high      A reserved word loses its group-end flag, and a group can  T  he flag acts on a dropped word, and a group closes at      e  rrors, random_errors.
                   pass 256 tokens.                                              256 tokens, both with a status bit.
   R7    high      A core reset alone lets stale FIFO words out.                 FIFO pointers reset only with both resets; every reset        core_reset, out_reset, with the bench's check that
                                                                                 ends in a flush handshake.                                    out_valid stays low until the next header.
   R8    high      The stock fakeram models OR writes into the old word, and     Own plain-write models, starting at X, for the five           repeat (runs of one context and symbol, neighbours in one
                   fakeram7_128x64 has none.                                     macro types.                                                  word). Macro pins against Liberty: sign-off macros check,
                                                                                                                                               passes, run R11.
   R9    high      33 terms per cost increase make 8 lanes take 5 cycles, and    A separate term unit for the merged total.                    Schedule model, workload cycles_per_tile 2,422.
                   the period passes 2,500.
   R10   high      A 50 um checkerboard from (25, 25) gives 15 bump sites and    Bump offset chosen for the most sites, written into the       Grid-only IR estimate at the floorplan. Sign-off ir with
                   about 3.3% drop.                                              integration notes with its polarity. M8 and M9 sized for      the bump feed points: 2.14%, run R11.
                                                                                 the checkerboard.
   R11   medium    Below a hand-built trunk, gated and ungated branches are      The stock tree builder from the pin comes first, with M5      Clock check after routing: 322.5 ps and 56.4 ps
                   not balanced; skew reaches 69 to 98 ps.                       wire RC and BUFx12; it missed, so the trunk of F2.            in run R11, both within their limits.
   ====  ========  ============================================================  ============================================================  ==========================================================

1.2 Second review of the plan
-----------------------------

.. table:: Findings of the second review

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   S1    high      An output reset during tile k's header leaves its           Dropping a tile sets its header-sent flag if the header     out_reset (once in mid-header at tile 1 word 30, once in
                   header-sent flag clear, so clustering of tile k+2 waits     was not finished, and releases all of its output-buffer     mid-payload). Drain unit bench reset_out.
                   forever.                                                    rows, before the drain restarts.
   S2    high      The flush can copy a write pointer that is one word old,    FIFO writes stop before the request is raised, and the      Drain unit bench reset runs. A zero-delay simulation
                   so one word of the dropped tile leaves.                     read side waits 3 clk_out cycles after it sees the request  cannot show a late pointer bit, so the wait itself is
                                                                               before it copies the pointer.                               untested: listed as open.
   S3    high      Scan chains cross from clk_core to clk_out without a        A lockup latch at every crossing in both directions, and    Floorplan and scan check (lockups at each crossing). Scan
                   lockup latch, and the pins' skew in shift is unbounded.     flops grouped by clock before ordering.                     shift simulation: not yet written.
   S4    medium    A second copy 350 um east has the same offset but every     The integration notes fix the polarity (a VDD bump at the   Quarto-ANS Integration Notes, section 1. No run.
                   bump of the other net.                                      analysed site) and allow orientation R0 only.
   S5    medium    The error status cannot be read.                            The status byte is in every tile header.                    errors, random_errors check the status byte.
   S6    low       Group lengths are given in words in one place and in bits   Bits, in 16-bit fields, stated once in the interface        Decoder round trip. Every bench run.
                   in another.                                                 specification.
   ====  ========  ==========================================================  ==========================================================  ==========================================================

1.3 Review of the specification's changes
-----------------------------------------

.. table:: Findings on the changes

   ====  ========  ============================================================  ============================================================  ==========================================================
   ID    Severity  Failing case                                                  Fix                                                           Covered by
   ====  ========  ============================================================  ============================================================  ==========================================================
   C1    medium    A clear of the histogram set after clustering, and the        The cluster engine clears words in cycles it does not         workload cycles_per_tile 2,422.
                   64-word u_chist write, are not in the cycle budget; a         otherwise use, so the clear is off the critical chain.
                   plain clear makes the period 2,570.
   C2    medium    Each side deciding on its own whether both were in reset      Every reset of either domain ends in a flush, whether or      Drain unit bench reset_both. Top-level bench: each reset
                   can leave the pointers unequal after a short core reset.      not the other side is in reset.                               alone only.
   C3    low       The last token of a tile and the first of the next can reach  tok_ready is low for one cycle after the last word of every   framing (a tile ending on lane 0 with the same word as the
                   one lane in consecutive cycles.                               tile.                                                         next tile's first token).
   C4    low       A CLUSTER_LIMIT written before the first tile after reset     A limit written while a tile is in its initial state applies  framing (limit 2 written before a tile's first token).
                   cannot apply to it.                                           to that tile.                                                 Model test test_limit_in_initial_state.
   C5    low       The port view of a one-sided reset (out_valid dropped,        Stated in the interface specification, section 7.             core_reset, out_reset.
                   FIFO words discarded, which tile comes next) is unstated.
   C6    low       One 257-token group frames every later tile one group         Stated, with TILE_END as the sender's recovery.               errors.
                   late.
   C7    low       The stated length bound was loose.                            7,216 bits and 57 rows stated.                                Model tests.
   ====  ========  ============================================================  ============================================================  ==========================================================

1.4 Found by the first flow runs
--------------------------------

These faults were not found by a review but by flow runs: the first clock
tree and routing trials (run R05) and the first routed block with its
sign-off run (run R09).

.. table:: Findings of the first runs

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   F1    high      The token banks turned R90 and R270 have no pin access      The banks stand upright, which the plan allows once the     Pin access of every macro at the floorplan stage. Detailed
                   point (DRT-0073); a bare fakeram7_2048x39 routes only in    core is taller than 166.6 um.                               routing with no router violation (runs R09 and R10).
                   R0, MY and R180.
   F2    high      The stock tree pads every branch to the deepest of 174      A scripted trunk with the clock gates cloned at the         Clock insertion and skew check after routing: 395.3 ps and
                   gated subtrees: 613 ps of insertion and 227 ps of spread.   leaves, the plan's fallback of R11.                         70.3 ps in R09 (LVT); 322.5 and 56.4 ps in R11 (SLVT).
   F3    high      The scan enable tree names each net like its buffer. A      Scan enable nets take a _net suffix.                        Sign-off parasitics, equiv, rtl, structure, crossings and
                   SPEF reader takes scan_en_tree_0_565:200 for pin 200 of                                                                 gatesim on the final netlist (run R11).
                   that instance, so 1,171 nets lose their parasitics, and
                   Yosys refuses the final netlist (run R09).
   F4    high      One tie cell drives 68 pins, 12 of them flip-flop inputs,   repair_tie_fanout after placement gives each load its own   Sign-off electrical (run R11).
                   at 4.1 ns of slew, and repair leaves constant nets alone    tie cell.
                   (run R09).
   F5    high      In shift mode both clock pins carry the tester clock, and   A shift-mode hold repair at SS and FF with 20 ps in hand    Shift slack, all corners (R11: out_data hold open; R14: met,
                   clk_out arrives about 140 ps before clk_core. Hold from     ends the clock stage. A delay chain at the clk_out pin was  +2.5 ps at FF).
                   clk_out registers into the clk_core synchronizers misses    tried first and dropped (finding P1).
                   by up to 133 ps, and the stream outputs by 31 to 53 ps
                   (run R09).
   F6    medium    Clock slew reaches 61.8 ps at TT at 5 register clock pins,  SLVT clock cells, and the tree above the leaves routed on   Sign-off clocks (run R11).
                   against 60 ps (run R09).                                    M6 and M7.
   ====  ========  ==========================================================  ==========================================================  ==========================================================

1.5 Review of the changes after the first full pass
---------------------------------------------------

The changes that followed run R09 (SLVT clock cells and a longer trunk
step, the tree above the leaves on M6 and M7, a delay chain at the clk_out
pin for shift mode, a tie cell per load, the ECO stage and larger repair
margins) were reviewed by working cases through static timing of the new
tree at SS and FF in both modes, on placement and global-route
parasitics. No fault was found in the SLVT cells, the routing layers or
the tie cells.

.. table:: Findings of the review of the changes

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   P1    high      The clk_out delay chain, balanced at SS, is mostly cell     The chain is dropped. Shift-mode hold is repaired at SS     Shift slack (R11: out_data hold open; R14: met, +2.5 ps at
                   delay, which shrinks more at FF than the wire-heavy         and FF on the synchronizer inputs and stream outputs (F5).  FF).
                   clk_core tree: means of 345.1 and 344.2 ps at SS become
                   244.8 and 209.6 ps at FF, and hold from clk_out registers
                   into clk_core synchronizers misses by up to 27.1 ps at FF.
                   No chain length closes both corners.
   P2    high      With the chain, rst_out_n to its synchronizer misses hold   As P1.                                                      Sign-off slack in shift mode (run R11).
                   by 15.4 ps at SS in shift mode, because the capture clock
                   moved 145 ps later against the tester reference.
   P3    medium    The chain was sized on the M5 clock wire estimate, while    As P1.                                                      Clock check after routing (run R11).
                   routing on M6 and M7 moves clk_core about 22 ps earlier,
                   and clk_out insertion came within 3 ps of 350 ps.
   P4    medium    After the tree, clock wires are estimated on M5, so the     make signoff judges the clock limits on the final           make signoff (run R11).
                   after-tree clock check fails by construction (374.4 ps on   database. The after-tree report stays a separate target.
                   a tree that reads 346.2 ps at global route).
   P5    high      The ECO took only nets on new, resized or moved cells. Pin  Repair without those moves, and every net whose pins        ECO stage (R11: its route kept 23 violations).
                   swaps, clones and buffer removal change the wiring of       changed is stripped and routed again as well.
                   cells that stay, which leaves shorts or opens.
   P6    medium    The ECO repaired with no wire estimate for new nets, and    Placement estimate for new nets with the extraction kept    ECO stage summary (not yet run).
                   with 3 ps margins against a routing loss of 9 to 13 ps.     for the others, and 5 ps margins on the short new wires.
   P7    medium    The ECO judges func mode only and never stops on timing.    Not fixed. Shift mode is repaired at the clock stage with   Sign-off slack (run R11).
                                                                               20 ps in hand, and sign-off judges both modes.
   P8    medium    Hold repair at global route could take back the 10 ps       Hold repair keeps the setup margin.                         Routing stage summary (run R10).
                   setup margin.
   P9    medium    The integration notes set no limit on skew between the two  The integration notes state the allowed skew.               Quarto-ANS Integration Notes, section 4.
                   clock pins in shift mode, which the cross-domain hold
                   margins depend on.
   P10   low       Stale text: the clock tree section, the corner of the port  Text corrected.                                             This table and the documents.
                   budgets in the integration notes, no rows for the R09
                   faults.
   ====  ========  ==========================================================  ==========================================================  ==========================================================

1.6 Review of the changes after run R11
---------------------------------------

The flow changes that followed run R11 (wider M8 and M9 straps, an extra
70 ps of shift-mode hold at the output ports, slew and load margins at
global route, the router on at most 6 threads, and make -k for the own
checks) were reviewed by working cases through the technology LEF, the
generated feed points and the stage reports of the clock-tree database.
Finding Q1 led to the cause of run R11's shift hold miss, which was then
found by static timing of that database and fixed in the repair session.
The findings are those of one reviewer's reading, and the cases were not
all run.

.. table:: Findings of the review of the changes after run R11

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   Q1    high      The 70 ps output margin added only 15 hold cells, and the   Registers behind clock gates were untimed in the shift      Sign-off slack in shift mode (not yet run).
                   outputs already read 95 to 135 ps at FF at the clock        repair session, since OpenSTA passes no clock edge through
                   stage, so the margin could not close R11's -40.3 ps at      an ICG whose SE is held at 1, so out_data had no path
                   out_data.                                                   there (-56.0 ps once timed). The SE pins of the seven
                                                                               gates that clock output registers are set to 0 in that
                                                                               session, and the margin is dropped. With every gate so
                                                                               timed, 17,294 endpoints missed hold at FF, where R11's
                                                                               sign-off had found misses only at the outputs. That
                                                                               difference is not diagnosed.
   Q2    medium    The margin's buffers made out_last the worst func setup     The margin is dropped (Q1).                                 Routing stage summary and sign-off setup (not yet run).
                   endpoint at global route (-9.7 ps before repair), and the
                   comment claimed 800 ps of setup slack where out_data has
                   about 420 ps and out_last 14.5 ps.
   Q3    medium    The grid estimate names no clock cell, and most of the      Not changed. The wider straps lower the drop everywhere;    make check-clock-drop (not yet run).
                   12.58 mV at clk_l1_8 may be local current that the top      whether that is enough at the clock cells is measured.
                   straps do not carry.
   Q4    medium    With a 6.4 um pitch that does not divide the 50 um bump     A 6.25 um pitch with a VDD strap centred on every bump      Grid stage estimate (Quarto-ANS Specification,
                   pitch, 6 of 72 feed points lie up to 0.58 um outside their  column, and a strap feeds only when it lies wholly under    section 10); sign-off rebuilt and ir (not yet run).
                   pads, and one VSS strap reaches 20 nm under its pad.        the pad (38 VDD and 28 VSS points, S1). After run R12.
   Q5    medium    The func-only repairs after the tree can act on paths       Not changed. Sign-off judges both modes.                    Sign-off slack in shift mode (not yet run).
                   that the shift repair delayed, and no stage reports shift
                   mode after routing.
   Q6    low       The output delay was restored with a reference pin          The margin and its restore are dropped (Q1).                This table.
                   chosen again, and only its minimum.
   Q7    low       The committed feed points and the grid are two files that   Committed together. Sign-off compares the two (rebuilt).    Sign-off rebuilt (not yet run).
                   can disagree.
   Q8    low       The ECO's repair_design keeps no slew margin for its new    Not changed, because the ECO's other nets keep their        Sign-off electrical (not yet run).
                   nets.                                                       extracted parasitics.
   Q9    low       At NUM_THREADS=8 the router now runs on 6 threads, so run   Stated in the run record of R12.                            Run R12 record.
                   R12's routing is no repeat of R11's.
   Q10   low       check-clock-drop depends on check-clock-route only by its   Not changed. The check fails when its cell list is older    make signoff (not yet run).
                   place in the list, which make -j could reorder.             than the database, so a wrong order cannot pass.
   Q11   low       Stale text on the straps and the shift repair.              Text corrected.                                             This table and the documents.
   ====  ========  ==========================================================  ==========================================================  ==========================================================

1.7 Review of the synthesis, outline and grid changes
-----------------------------------------------------

The synthesis that keeps every register apart, the crossing entry under
the new register name, the frozen outline in the floorplan script and
the first 6.25 um strap pitch were reviewed by tracing both synthesized
netlists, the floorplan and grid stage results and the technology LEF.
No flow, synthesis or sign-off run was made for the review.

.. table:: Findings of the review of the synthesis, outline and grid changes

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   S1    high      At a 6.25 um pitch from a 2.0 um offset, the VDD straps     Offset 1.095 um, which centres a VDD strap on every bump    Grid stage estimate; make check-clock-drop (R14: VDD 1.37%,
                   sat 0.905 um off the bump columns, so each VDD pad covered  column: 38 VDD and 28 VSS feed points, 10.28 and            VSS 1.42%).
                   only two whole straps, the west pads one, and the VDD       11.08 mV on the grid stage estimate.
                   estimate rose from 10.58 to 11.77 mV where the clock
                   enters.
   S2    medium    keep on every flip-flop keeps 55 flip-flops that reach no   Commit fe82cf6 removes them after mapping (section 1.10).   Synthesis cell count and the rtl check (R14: open, most of
                   output or macro pin, 17 of which drive nothing                                                                          the 50 with no partner; R16: passed).
                   (u_encoder.sum_row5[0..7] and nine scan_word bits), and
                   they become scan cells.
   S3    medium    The crossing entry names out_data, but the chain end moves  Every chain starts and ends on a clk_core flip-flop. The    Placement stage (stitch stop), make check-floorplan
                   with placement and could be held_valid or held_last, and    clk_out flip-flops sit inside one chain between two         (chain_ends), scan shift simulation, sign-off crossings
                   out_data is also a port's name.                             lockup latches, and the crossing entry is removed           (run R13).
                                                                               (commit 8745e92).
   S4    low       About 5,900 flip-flops take the name of the net that they   Stated in the run record. The stale name u_fifo.held_data   This table.
                   drive, not always their register's (held_data becomes       stays where it names R11's netlist.
                   out_data, second synchronizer stages become u_*_sync.q).
   S5    low       The planned 54.3% counts the taps of the larger derived     Open. The target applies to the routed design, 52.9% in     Routed utilization (R14: 53.1%).
                   core; the frozen core has about 216 um2 of taps, which      R11.
                   gives 54.1%.
   S6    low       The frozen outline stands only in the floorplan script and  Open. The limits are the specification's to extend.         This table.
                   the specification, and the locked limits carry no core or
                   die figure.
   S7    low       The record and Q4 gave the new VDD figure without R12's     Both grids stand in a table in the specification,           This table.
                   on the same outline.                                        section 10.
   ====  ========  ==========================================================  ==========================================================  ==========================================================

1.8 Review of the scan enable tree and chain order
--------------------------------------------------

The scan_en tree of fan-out 24, 8 and 4 and the chain order that keeps
the clk_out flip-flops inside one chain (commit 8745e92) were reviewed by
reading the stitch, the placement stage, both SDC files, the sign-off
configuration, the shift simulation and the floorplan check, and the
Liberty of DLLx1 and SDFHx1, with the placement of run R13 as it was
written. No flow or sign-off run was made for the review. The lockup
latches were found correct in both directions, as were the order with no
clk_out flip-flop and with too many, the removed crossing entry and the
scan port constraints.

.. table:: Findings of the review of the scan enable tree and chain order

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   T1    medium    The tree has six levels of its own against a fixed stop at  The stop allows three levels over the tree's own            Placement stage (CI placement, commit 256447a).
                   eight, and repair_design added up to two on CI's            (commit 256447a).
                   placement.
   T2    medium    A synchronizer first stage could stand ahead of a lockup    One swap procedure keeps first stages off chain ends and    Placement stage (stitch stop); sign-off crossings.
                   latch and feed it as well as its second stage.              off latch inputs, and the stitch stops if one remains
                                                                               (commit 256447a).
   T3    low       The clk_out flip-flops lie in the east columns but went     They go into the middle of the last chain (commit           Placement of run R14: latch nets of 53.7 and 90.9 um.
                   into chain 0 on the west side, which gave two latch nets    256447a). Run R13 keeps the order of 8745e92.
                   of about 275 and 330 um with six repeaters.
   T4    low       scan_out[7] in func mode loses the slack that the removed   No change. The path is read in sign-off timing.             Sign-off timing (run R14: func output setup met, worst
                   exception gave it, estimated at about 110 ps left.                                                                      +70.9 ps at tok_ready, SS).
   T5    low       Section 11 of the specification, the tree's comments, the   Text corrected, and the trial recorded as run R13c.         This table and the documents.
                   sign-off configuration's latch comment and this table were
                   stale, and the trial that chose the fan-out had no record.
   T6    low       The floorplan check did not hold chains to the new end      make check-floorplan records chain_ends, and its bad        make check-floorplan-bad (commit 256447a).
                   rule.                                                       database moves the last flop of chain 0 onto clk_out.
   ====  ========  ==========================================================  ==========================================================  ==========================================================

1.9 Review of the clock tree changes of run R15
-----------------------------------------------

The three changes to the tree stage of run R15 (commit 80030a5, the skew
balance after the tree, commit bb6b778, leaf groups of at most 10 loads,
and commit e42daca, the pad buffers behind the clk_out pin) were reviewed
by reading the tree stage script and its shift repair session in full,
the global route stage, both SDC files, the Liberty step of the finish
stage, section 9 of the Quarto-ANS Block Specification, the Quarto-ANS
Integration Notes and the records of runs R14 and R15. Static timing was
run in OpenROAD on the tree stage's database of run R15b, with
placement-estimate parasitics: func mode at SS and FF, shift mode at SS
and FF once as the repair session times it (the six gates of output
registers timed through) and once with every clock gate timed through,
and the scan_mode chain at SS with its case analysis removed. No flow
stage, routed database, TT corner, power analysis or sign-off was run,
because R15b was then in global route.

Findings P1 and P2 do not return. The mean clk_out arrival stays
106.3 ps (SS) and 115.9 ps (FF) before clk_core's, and the repair closes
both corners. In shift mode rst_out_n keeps a hold slack of +116.5 ps
(SS) and +105.0 ps (FF) to its synchronizer, and no clk_core to clk_out
path has less than +123.6 ps. In func mode no path inside the block
moves with the clk_out delay, because the port budgets count from the
mean clk_out arrival and the crossings ignore clock latency (setup at SS
of +192.8 ps at the outputs and of +183.1 ps on the crossings). The
balance's tree walk follows the trunk, the clock gates by their CLK pins
and the SRAM leaf buffers correctly, and its pin look-up finds the
bracketed names of gate copies. The findings below give the figures of
those sessions.

.. table:: Findings of the review of the clock tree changes of run R15

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   U1    medium    The clk_out pads are sized on late arrivals at SS, SRAM     The loop ends on the mean clk_out arrival at FF as          R19 tree stage: 5 pads, FF gap 110.8 ps, SS gap 97.6 ps
                   pins included, while the SDC's mean takes the midpoint of   mean_clock_arrival measures it, the measure of the port     (R19 record, section 1).
                   early and late arrivals without macros, and the repair      budgets, and logs the SS gap. The specification, section
                   that the pads relieve is set at FF. The four BUFx2 add      9, was corrected.
                   114.6 ps at SS and 49.3 ps at FF. By the SDC's mean the
                   gap left is 106.3 ps at SS and 115.9 ps at FF, so at FF
                   the pads remove less than a third of it, not the larger
                   part that the specification states.
   U2    low       The gap of 120 ps is not derived. The tree stage's comment  Open. Derive the gap in the specification from the output   Not covered.
                   takes it from about 130 ps in R14, which R14's record does  budget, the hold buffer's SS to FF ratio and the repair
                   not give (the integration notes give R11's routed means,    margin, and give it once.
                   124.5 ps apart at SS). The bound is the FF hold deficit at  The comment is corrected with the next
                   the outputs that the 625 ps output budget can absorb. In    change of the tree stage, since any edit of
                   R15a, 516.5 ps of hold buffers at SS closed about 182 ps    its script reruns the stage.
                   at FF, and 441.7 ps would have met the 10 ps global-route
                   margin, which puts the bound near 135 ps at FF. R15b's
                   worst output needed about 67 ps before its repair
                   (out_data[40] holds 89.8 ps of buffers at FF for +23.0
                   ps).
   U3    medium    The integration notes let the tester clock reach clk_out    Open. Repair the clk_out to clk_core paths in shift mode    Shift skew report (make shift-skew) on R15b's routed
                   up to 56 ps before clk_core in shift mode (R11). In R15b    with the allowed skew added to the margin, or give the      database, not yet run.
                   the shift repair leaves clk_out to clk_core hold at +23.8   smaller allowance in the integration notes, section 4,
                   ps at FF (u_fifo.u_out_pending_sync.stage1), its own 20 ps  from R15b's routed database.
                   margin, so the block tolerates about 20 ps on the
                   estimate. The other direction reads +123.6 ps at FF
                   against the 96 ps allowed.
   U4    medium    The pads add 114.6 ps (SS) and 49.3 ps (FF) to every        Open. Give the arrivals of R15b's routed database at each   Not covered.
                   clk_out arrival. No path inside the block moves, because    corner in the integration notes, section 3, and state
                   the port budgets count from the mean clk_out arrival and    there that clk_out carries a fixed delay for shift mode.
                   both crossings ignore clock latency. The chip counts from
                   the clk_out pin, however. The integration notes still give
                   R11's clk_out mean of 177.9 ps for the chip's clock
                   balancing, where R15b's estimate reads 229.8 ps at SS, and
                   the hand-off Liberty, written with propagated clocks,
                   moves every out_* arc by the pad delay of its corner.
   U5    medium    The shift repair times only the six gates of output         A second pass of the shift repair times every clock gate    R19 tree stage: 5 cells in the second pass and shift hold
                   registers. With every gate timed, as sign-off times them,   with 10 ps in hand (finding A3 gives the reason). Q1's      +10.0 ps at FF with every gate timed (R19 record, section
                   shift hold at FF reads +7.5 ps at tok_data[6] to            17,294 endpoints were those under the 20 ps margin with     1). Sign-off of R19: shift hold +8.1 ps at FF (section 2).
                   st_entry[6], +13.5 ps at scan_in[0] to                      every gate timed. On R18's final database none of them
                   u_lane1.write_addr[6]/SI and +16.3 ps into the lockup       missed.
                   latch scan_lockup_7_0, which hangs on a gated copy. All
                   are under the 20 ps margin and never repaired, and R14
                   signed off shift hold at +2.5 ps (FF) on a path of this
                   kind (scan_in[2] to u_cluster.cluster_hist[0][252]/SI).
                   The paths that a later clk_out makes harder are covered
                   (at FF, +123.6 ps from clk_core to clk_out and +105.0 ps
                   from the inputs to clk_out registers).
   U6    medium    The tree stage still reports func timing before the shift   cts_func.tcl times func mode after the shift repair in a    R19 tree stage: setup -22.3 ps (SS), hold +10.0 ps (FF),
                   repair, and nothing reports func again until global route.  session of its own, adds the final rows to the stage        outputs +13.5 ps at tok_ready. A planted late output
                   On R15b's tree database after both sessions, func hold at   summary and stops when an output misses setup at SS         budget stopped it (A1).
                   FF reads +8.8 ps where the stage summary gives +10.0 ps.    (finding A2 gives the level).
                   Setup reads +0.6 ps at u_intake.index[6] with SS and FF
                   loaded, which the record gives as -0.6 ps.
   U7    medium    The balance pads a branch whose latest sink lies at least   Open. Take pad_guess above the delay of a pad (40 ps), or   Not covered. The tree stage log prints the latest sink of
                   25 ps (pad_guess) before the latest, but a pad adds about   undo a round after which the latest sink is later.          each round.
                   35 ps at SS, and the clk_out pads measure 26 to 35 ps. A
                   padded branch can then end up to 10 ps after the old
                   latest sink, which raises the insertion delay and moves
                   the next round's floor up by as much. No round checks the
                   latest sink. R15b padded nothing, so the fault is latent.
                   Padding a leaf cell in any case is harmless with groups of
                   10, because no leaf cell's sinks spread over more than 2.8
                   ps.
   U8    low       With groups of 10 the clock gates have 2,345 SE pins under  Open. State in the integration notes, section 4, how long   Not covered.
                   108 group buffers and 2 link buffers in one serial chain.   scan_mode must be held before the first shift edge, or
                   scan_mode reaches the last gate 7.29 ns after the pin at    start the rows from the pin in parallel.
                   SS on the estimate, three quarters of the 10 ns tester
                   period, and the chain grows with every gate copy.
                   scan_mode is constant in both modes, so no check times the
                   chain, and the integration notes give no time for it to
                   settle before shifting.
   U9    low       Groups of 10 add 755 gate copies and 122 leaf buffers,      Open. Read them on R15b's routed database.                  Routed utilization, make check-clock-drop and sign-off
                   about 245 um2 of cells or 0.4 points of the 59,463 um2                                                                  power on R15b (not yet run).
                   core, against a routed target of 54% that R14 met at
                   53.1%. Each copy toggles every clk_core cycle and loads
                   its gate's enable net
                   (u_cluster.u_snap_gate.u_icg_copy32/ENA is among the worst
                   func setup endpoints at +0.7 ps). Clock power and the drop
                   at clock cells were not measured.
   U10   low       The record expects the 379.8 ps insertion of the estimate   Open. Record R15b's estimate and routed figures side by     make check-clock-route on R15b (not yet run).
                   to route under 350 ps, from R14 (379.0 to 337.6 ps) and     side for both clocks.
                   R10 (374.4 to 322.5 ps), which forecasts 328 to 338 ps.
                   Most of the drop comes from the levels above the leaves,
                   routed on M6 and M7, which every sink shares, so the
                   reasoning holds. The latest sink is now
                   u_alias.u_macro/clk behind a one-load BUFx12f leaf, not a
                   gate copy with 20 loads, and two pairs from other trees
                   leave about 12 ps. The 70 ps window rests on R10's
                   estimate against R11's routed tree, and R14's record gives
                   no spread on the estimate.
   U11   low       The pads are BUFx2_ASAP7_75t_R, and the clk_out gate stays  The clk_out gate takes the clock flavour (SLVT). The pads   R19 tree stage log (u_fifo.u_held_gate.u_icg in the clock
                   ICGx1_ASAP7_75t_R, where the specification makes every      stay RVT, since they are delay cells and RVT gives more     flavour).
                   clock cell SLVT. The specification and the shift repair's   delay per cell, which the specification, section 9, states
                   comment still give clk_out about 130 ps before clk_core.    with the FF gap.
   ====  ========  ==========================================================  ==========================================================  ==========================================================

R15b's routed database later settled three of these. For U3, make
shift-skew gave 61.1 ps (clk_out earlier) and 86.1 ps (clk_out later) at
FF, and the Quarto-ANS Integration Notes, section 4, now give those
allowances in place of R11's 56 and 96 ps, so the later direction
shrank by 10 ps. For U4, section 3 of the notes gives R15b's routed
arrivals, pads included. For U10, the routed tree read 333.0 ps of
insertion and 42.2 ps of skew (make check-clock-route). For U5, R15b's
sign-off passed shift hold at every corner, at +3.2 ps at FF, with the
20 ps repair margin not restored on those paths. The other findings
stay open.

1.10 Review of the synthesis prune and the routing fault ECO
------------------------------------------------------------

The prune after synthesis (commit fe82cf6) and the routing fault repair
of the ECO stage (commit d699b5e) were worked through on R16's synthesis
and on R15b's routed database. Both netlists of R16's synthesis were
traced in Python, the modules ans_encoder, table_build and token_store
were read in Yosys alone, the line pattern of eco.tcl was run in tclsh on
sign-off lines, and the DEF of R15b's route was compared net by net with
the DEF that the ECO wrote from it (run R15c, R16 record). The tile
reports of R15b's sign-off routing check and the ASAP7 technology LEF
were read. No OpenROAD session, flow stage or sign-off check was run for
the review.

.. table:: Findings of the review of the synthesis prune and the routing fault ECO

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   V1    low       synth.mk still copies the ORFS synth_stat.txt, which        Open. Write the statistics of the pruned netlist with its   Not covered. prune_stat.txt gives the cell counts before
                   counts the netlist before the prune (95,980 cells, 23,818   Liberty area. Any change of the prune script reruns         and after the prune.
                   DFFHQNx1, 27,650.72 um2), beside a quarto_ans.v of 95,821   synthesis and every later stage, so it waits for the next
                   cells and 23,763 DFFHQNx1. No report gives the area of the  change of the synthesis.
                   netlist that the flow uses.
   V2    low       Finding S2 still stood open with a fix that the flow did    S2 is closed by commit fe82cf6 (below).                     This table.
                   not take, and still gave the 55 flip-flops as kept.
   V3    medium    Only a line with exactly two names was read. The tile       The stage splits the names at " and ", passes over an       tclsh run of the stage's parser on such lines.
                   reports of R15b's routing check also hold markers with one  inst: name, and stops on an entry with no signal or clock
                   net and markers with an instance                            net.
                   (inst:u_encoder.recip4[1]$_DFF_P_). Such a line stopped
                   the stage as an unread line or at findNet.
   V4    medium    Sign-off lines give net names without the backslash that    The stage looks each name up among the database's net       Not run on a database.
                   the database keeps before a bracket                         names with the backslashes taken out.
                   (``u_cluster.g_select_chunk\[10\].value\[22\]``).
                   12,351 of R15b's 114,300 nets, 1,511 of them clock nets,
                   have such names, and findNet stopped the stage on them.
   V5    low       VDD sorts ahead of a lower-case name in a sign-off line,    The stage takes a signal net first, then a clock net, and   Not run on a database.
                   and the first net was taken whenever the second was a       stops on an entry with neither.
                   clock net. A supply net would have been chosen, no wire
                   destroyed, and the log would name VDD as routed again.
                   Latent, since R15b's check named no supply net.
   V6    medium    The 60 x 60 nm blockage covers the ends of both nets at a   The stage now compares every signal and clock net's wiring  R15c's figures in the R16 record. make signoff runs the
                   fault (a spacing marker between minimum-width wires is at   before and after the route and gives the changed nets,      clock and shift checks on the final database after any
                   most 32 nm across), and the router tears up what it must.   clock nets apart, in its log and summary. The clock checks  ECO.
                   Between R15b's route DEF and R15c's, 18 nets changed, 13    of make signoff run on every final database.
                   of them clock nets: clk_l1_net_123 and 12 nets of the
                   clk_out tree more than 70 um away. The summary gave 1 net
                   routed again, and no clock check ran on the result.
   V7    medium    Nothing tied an entry to its routed database. Net names     Each group of entries follows a line with the route         tclsh run of the stage's parser on a list of another
                   are generated and recur: R16 also has clk_l1_net_123 and    stage's input hash, and the stage stops on an entry whose   route hash and on one with none (both stop).
                   scan_en_tree_0_707_net, elsewhere, so a leftover R15b       hash is not the one of build/route.
                   entry would have routed an unrelated net again.
   V8    low       eco.tcl read the file named by ROUTING_FAULTS, which        The variable is removed.                                    This table.
                   ECO_HASH does not cover.
   V9    low       flow/backend.mk and the README still said that ECO_SKIP=1   Both now say that ECO_SKIP=1 leaves out the timing repair   This table.
                   passes the routed database through.                         and that listed faults are repaired.
   ====  ========  ==========================================================  ==========================================================  ==========================================================

The prune itself showed no fault. Traced back from the 75 output bits
and the 11 macros, the netlist before it holds exactly 159 cells that
reach no output, macro pin or live register, and these are the 159 that
opt_clean removed (55 DFFHQNx1 and 104 gates). No remaining cell changed
its name or a connection, and the 191 ICGx1, the TIELOx1, the 11 macros
and the ports are all kept. Nothing in the scripts, tests, CI or
Makefiles counts the flip-flops or names the removed ones.

Finding S2 of section 1.7 is closed by commit fe82cf6, which removes the
55 flip-flops after mapping instead of splitting them before keep is
set, since opt_clean and wreduce on the word-level netlist left
u_table.scan_seen[3] in place. R16's sign-off rtl check then passed,
with one compare point resting on random cycles (R16 record). Findings U2 and U7 of
section 1.9 are closed by the same commit: the tree stage's comment now
derives the clk_out gap from R15a's hold buffers at the outputs, and
pad_guess is 40 ps, above the 35 ps of a pad.

1.11 Findings from run R16c
---------------------------

Run R16c (R16c record) finished R16 from its routed database and signed
the block off. Its logs and results showed findings W1 to W3, which were
worked through on R16c's databases, and settled four open findings of
sections 1.9 and 1.10. The changes that followed (the ECO stage's DEF
compare, the scan_mode report, make netlist-stat and the default of
ECO_SKIP) were then reviewed by reading them and the R16c results, by
tracing scan_mode's loads in R16c's netlist in Python, and by running
the DEF compare in tclsh on small DEFs cut from R16's route, which gave
findings W4 to W9. No OpenROAD session was run for that review. The ECO stage of commit 70d76ab was then run
again on the same route database (run R16d in the R16c record).

.. table:: Findings from run R16c

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   W1    medium    The ECO stage listed 114,036 nets with changed wiring,      Commit 70d76ab writes the DEF before the route and          R16d's ECO log gives the same 25 nets and 14 clock nets
                   2,948 of them clock nets, where the DEFs before and after   compares each net's wiring from its ROUTED part on with     as the compare. The stage's def_wiring stops on a file
                   differ in 25 nets, 14 of them clock nets. The signature     the DEF after it.                                           with no NETS section (tclsh run on summary.rpt).
                   took getLength, which returns a pointer in Tcl.
   W2    medium    The ECO stage's repair with buffers (ECO_SKIP=0) stops on   The placement estimate is made after the swaps and the      A trial of the stage on R16's routed database (R17
                   OpenROAD error EST-0104 after the threshold voltage swaps,  start of the incremental global route, and the SPEF is      record): one hold buffer on scan_in[2], 0 router
                   so no ECO can add a hold buffer.                            read again after it. Made at the start of the stage, it     violations, hold WNS +6.8 ps at FF in the flow's view.
                                                                               had stopped repair_design. ECO_SKIP is 0 by default.
   W3    medium    The worst hold slack is +0.1 ps at FF in shift mode and     The ECO stage's repair with buffers (W2) puts a hold        Sign-off slack of run R17: hold +7.7 ps (shift) and +7.9
                   +0.8 ps in func mode, from scan_in[2] through two RVT       buffer behind scan_in[2].                                   ps (func) at FF, now on scan_in[1].
                   input buffers to u_cluster.cluster_hist[6][343]/SI. The Vt
                   swaps have no slower cell left on the path.
   W4    high      The settling report covered only the clock gates' SE        make check-scan-mode-settle now times every path from       make check-scan-mode-settle on R16d (PASS, +2,353.2 ps at
                   pins, but scan_mode also drives the reset multiplexer of    scan_mode, with the case analysis of scan_mode and scan_en  tok_ready, 6,382 endpoints) and check-scan-mode-settle-bad
                   both domains (INVx1 _085518_, 58 buffers down one chain),   removed, against the 10 ns tester period at SS, and fails   (scan_mode 5 ns late, FAIL at -2,646.8 ps).
                   whose cone of 3,039 cells ends on 3,990 flip-flop D pins,   on negative slack. The integration notes, section 4, give
                   568 gate enables and 6 SRAM enables.                        its figures in a table.
   W5    medium    Nothing enforced the 10 ns rule, and a later layout with    The report is now a check in make checks (W4).              As W4.
                   longer chains would have passed make checks.
   W6    medium    The notes did not say what happens to clock edges while     The notes require both clocks to be stopped while           This table.
                   the gates' enables change. About 7 clk_core edges fall in   scan_mode changes and for 10 ns after.
                   the window, and a gate can pass a short pulse.
   W7    medium    def_wiring can under-count without stopping: a net deleted  def_wiring reads the four wiring keywords, stops without    tclsh runs of def_wiring and the compare on small DEFs
                   by the route is not listed (only the DEF after the route    END NETS or on a count that differs from the NETS line,     (section 1.12), and the trial of W2, whose log lists 27
                   is walked), FIXED, COVER and NOSHIELD wiring is not read,   and the compare takes the union of names. A net routed      nets, 14 of them clock nets, and none routed again the
                   a DEF cut short is not caught, and nothing checks that the  again with two or more terminals must have wiring after     same way.
                   nets routed again are among those listed. None of these     the route. One routed again the same way is only reported,
                   occurs in R16's DEF. The procedure's comment names R16 for  since the router can give it the same wires. The comment
                   R16c.                                                       names R16c.
   W8    low       The settling check does not test the SPEF's age against     scan_mode_settle.tcl stops when the SPEF is older than the  check-scan-mode-settle-spef-bad (a SPEF one minute older
                   the database, as check-clock-drop does.                     database.                                                   than the final database) in check-own-bad.
   W9    low       make netlist-stat repeats the cell counts of                The prune writes its statistics with the SS Liberty of      make netlist-stat on R19's synthesis: 27,625.37 um2, as
                   prune_stat.txt, and its Liberty list is written out rather  every flavour and the macros, make netlist-stat reads       before the change.
                   than taken from platform.tcl.                               them, and scripts/netlist_stat.tcl was removed.
   ====  ========  ==========================================================  ==========================================================  ==========================================================

Finding U8 of section 1.9 is closed. make check-scan-mode-settle times
every path from scan_mode on the routed database (W4), whose latest
clock gate enable settles 7.19 ns after the pin at SS, and the
Quarto-ANS Integration Notes, section 4, require both clocks to stop for
10 ns when scan_mode changes. The chains were not restarted from the pin
in parallel.

Finding U9 is closed by reading R16c. The routed utilization is 53.5%
against the 54% target, make check-clock-drop passes with 1.277% on VDD
and 1.541% on VSS, and in the instance power table of the sign-off power
check the 2,946 clock-tree cells take 12.40 mW of the workload's
93.11 mW.

Finding V1 of section 1.10 is closed by make netlist-stat, which gives
27,625.37 um2 for the pruned netlist at SS, macros included. synth.mk
still copies the ORFS report of the netlist before the prune, because a
change there reruns synthesis.

Finding U5 stays open. R16c's sign-off passed shift hold at every
corner, at +0.1 ps at FF on the path of W3, and the tree stage's shift
repair still times only the gates of output registers. Findings U1, U6
and U11 stay open, since each fix changes the tree stage and reruns
every later stage.

1.12 Review of the ECO repair order and the DEF compare
-------------------------------------------------------

The fixes of findings W2, W7 and W8 were reviewed by reading the change and
by tclsh runs of def_wiring and the compare on small DEFs with planted
cases. No OpenROAD session was run for the review. The table gives its
findings, all fixed before the trial of the ECO stage and run R17 except
where it says otherwise.

.. table:: Findings of the review of the ECO repair order

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   X1    high      The new compare stopped with a Tcl error on any net that    The clock flag is tested as a list element, so a missing    tclsh run of the compare with an added and a removed net,
                   is in only one of the two DEFs, such as a hold buffer's     signature reads as not a clock.                             and the trial of W2, which listed the buffer's net.
                   new net, after the database was written and before the
                   SPEF and summary.
   X2    medium    The ECO_SKIP comment in flow/backend.mk, the rows of W2,    All were brought up to date. W7's row gives the reason a    This table.
                   W7 and W8, and the README still described the old state,    net routed again the same way is only reported.
                   and W7's fix said a net routed again must be listed, which
                   the change does not do.
   X3    low       The W2 comment named a cause that the scratch sessions did  The comment says the estimate now follows both. Scratch     R18 record, section 4 (the old order stopped on EST-0104,
                   not isolate: the old estimate came before both the swaps    sessions on R16's route then isolated the cause: the        the estimate after the swaps ran, and the estimate with no
                   and the start of the incremental route.                     threshold voltage swaps made after the estimate.            swaps ran).
   X4    low       def_wiring stopped with a Tcl error on a blank or comment   Lines before the first entry are skipped.                   tclsh run with a blank and a comment line.
                   line between the NETS line and the first entry.
   X5    low       Keys without escapes made a bus bit and an escaped name     Nets are keyed by the name as the DEF writes it, which is   By reading. The review found no such pair among the
                   with the same brackets one key, and the count test then     the database's name with its escapes.                       114,080 nets of R16's ECO DEF.
                   stopped without naming the net.
   X6    low       The first bad case of W8 gave the route stage's SPEF        The views stage writes a source record with the SHA-256 of  make check-scan-mode-settle-spef-bad (no record) and
                   against the final database, which depends on the build's    the database beside the SPEF, and the scripts that read a   check-scan-mode-settle-spef-other-bad (a newer SPEF with
                   history and on kept file times. A newer SPEF of another     SPEF refuse one with no record or another database's        the tree stage's record), run on R18.
                   layout passes the age test.                                 (section 1.14). The age test was removed.
   X7    low       Comments said every net routed again must have wiring       The comments and the log line were corrected.               This table.
                   (only those with two or more terminals must), did not say
                   that only the first 100 nets routed again the same way are
                   printed, and claimed that the age test shows the SPEF's
                   origin.
   X8    low       Both DEF wiring tables stay in the routed session, about    The table of the DEF before the route is released after     By reading.
                   0.7 to 0.8 GB each at 114,000 nets (extrapolated from 74    the compare.
                   MB at 10,000 nets).
   ====  ========  ==========================================================  ==========================================================  ==========================================================

1.13 Findings from run R17
--------------------------

Run R17 rebuilt the block from a clean clone with make signoff and
signed it off (R17 record). Finding W3 is closed by it. The table gives
what the run showed.

.. table:: Findings from run R17

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   Y1    medium    The route stage does not repeat from a clean clone: R17     Each group of faults gives the digest of the route DEF it   Sign-off's routing check on R17's routed database passed.
                   placed two cells mirrored against R16, added one more hold  was found on, and the ECO stage applies only its own        R18's ECO left R16's group out, and its sign-off passed
                   cell at the tree stage and routed differently, under the    database's group (section 1.14). The cause of the           (R18 record, sections 1 and 2).
                   same route hash. flow/routing_faults.txt ties R16's faults  difference is Z9.
                   to that hash, so R17's ECO routed _041981_ again for R16's
                   fault, which R17's route may not have had, and a new fault
                   of a rebuild would not be listed.
   Y2    low       The synthesized netlist carries the source path of the      Synthesis writes the netlist with write_verilog -noattr,    R19 was built from a netlist without attributes.
                   checkout in its attributes, so the netlists of two          so it carries no source path. A netlist written both ways
                   checkouts differ in text. The databases from the floorplan  differed only in its attributes.
                   stage on hold the same paths.
   ====  ========  ==========================================================  ==========================================================  ==========================================================

R17 also settles the cells of sections 1.5 and 1.6 that read "not yet
run". Its ECO stage made the placement estimate for its new net and
closed hold with 5 ps in hand (P6). Its sign-off passed setup and hold
in shift mode at every corner (Q1, Q5), func setup at +29.0 ps (Q2),
electrical with the ECO's new net (Q8), rebuilt with the committed feed
points (Q7) and ir (Q4), and make signoff ran check-clock-drop after
check-clock-route and passed, with 1.278% on VDD and 1.542% on VSS at
the clock cells (Q3, Q10).

1.14 Review of the fault groups and the SPEF source record
-----------------------------------------------------------

The fixes of findings Y1 and X6 were reviewed by reading the change and
the files it touches, and by tclsh runs of the fault list parse and the
record test on planted inputs. No OpenROAD session was run for the
review. Finding Z9 came from scratch runs of the place stage made to
find the cause of Y1. The table gives the findings, fixed before run R18
except where it says otherwise.

.. table:: Findings of the review of the fault groups and the SPEF record

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   Z1    medium    README.md, the ECO_SKIP comment in flow/backend.mk and      All were brought up to date.                                This table.
                   rows Y1 and X6 still described the old behaviour: faults
                   listed under the route hash and repaired in any case, and
                   a SPEF no older than the database.
   Z2    medium    The first runs of the new checks read a source record       None in the flow.                                           R18's views stage wrote the record, and its digest equals
                   written by hand on R17's build, so the views stage's own                                                                sha256sum of R18's final database (R18 record, section 2).
                   record had not yet been seen.
   Z3    low       R16's group is now left out on R17's route, and whether     Sign-off's routing check was run on R17's routed database,  R18 record, section 1 (PASS, 6 of 6 items).
                   that route has R16's fault was not known.                   so no group is needed for it.
   Z4    low       The summary row "Routing faults listed" read 0 when faults  The row reads "Routing faults applied", a second row        R18's ECO summary.
                   were listed for other databases, which would also hide a    counts the faults of other databases, and the log names
                   mistyped digest.                                            each one.
   Z5    low       Two planted cases depended on a third, so make -k skipped   A target bad-other-spef writes the SPEF and its record,     make check-own-bad on R18.
                   them when its grep failed.                                  and the three cases depend on it.
   Z6    low       The digest is taken of the route DEF, while the ECO stage   Not changed. route.tcl writes both in one session, one      By reading.
                   reads the database. A database copied by hand without its   after the other.
                   DEF would match a stale digest.
   Z7    low       The SHA-256 parse is written out in eco.tcl, finish.tcl     The ECO's one-use procedure was inlined and its comment     This table.
                   and spef_source.tcl.                                        shortened. A shared procedure in platform.tcl waits for
                                                                               the next change of that file, since it is an input of
                                                                               every stage.
   Z8    low       A build folder whose path holds a space gives a source      None. The check then fails, which is safe.                  tclsh run with such a path.
                   record that the check cannot read.
   Z9    medium    The place stage's optimize_mirroring settles two cells      optimize_mirroring runs in a session of its own             R20 record, section 1: six fresh sessions on one legalized
                   (_127456_ and u_store.data[7][19]) differently from run to  (place_mirror.tcl), which reads the legalized database      database, at 1, 4, 8 and 15 threads, gave R19's
                   run. Four runs on the same netlist gave the same cell       that place.tcl writes and also gives the stage's checks,    orientations, and the place stage of 7cba692 on R19's scan
                   positions and HPWL before mirroring, and differed only in   reports and stops. The fault list no longer depends on the  database wrote R19's placed DEF unchanged, where the
                   those two orientations (30,487 to 30,489 cells mirrored).   mirroring (Y1). The cause inside the tool was not found.    in-session mirroring of a rebuild at a19037a set the two
                   Every later stage then differs under the same input                                                                     cells the other way.
                   hashes.
   ====  ========  ==========================================================  ==========================================================  ==========================================================

1.15 Review of the tree stage changes of run R19
-------------------------------------------------

The changes of commits ed47fd5, 8790aaa and 0f55708 (the netlist
without attributes, the prune's statistics, the place stage without
address space randomization, and the tree stage's clk_out pads, second
shift pass and func session) were reviewed by reading every changed
file, the Makefile and its stage rules, both SDC files, section 9 of the
specification, sections 3 and 4 of the integration notes and the
records of runs R17 and R18. No tool was run for the review. The fixes
are in commit 85d70a1, whose tree stage was then run on R19's placed
database (R19 record, section 3). Findings Y2, W9, U1, U5, U6 and U11
are closed by R19, and their rows above give the runs. Z9 stays open.
The table gives the findings of the review.

.. table:: Findings of the review of the tree stage changes of run R19

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   A1    medium    cts_func.tcl took the first path that find_timing_paths     The least slack is taken over one path per group and        R19 record, section 3. With the clk_out output budget
                   returned as the worst output setup. The outputs fall in     endpoint, and a slack that is not a number stops the        raised from 625 to 850 ps on R19's tree database, the old
                   two clock groups, returned in group order, so tok_ready     stage.                                                      script read +13.5 ps at tok_ready and passed, and the new
                   could pass while out_last missed.                                                                                       one stopped at -19.7 ps on out_last.
   A2    medium    The second shift pass can delay any func path, the          The stop stays at 0 ps. The global-route repair works       R19: func setup -5.7 ps before the shift repair and -22.3
                   token-link inputs included, while the stop covers only the  every setup path, the outputs included, up to its 10 ps     ps after it (u_intake.group[0]), outputs +13.5 ps, then
                   outputs and only below 0 ps, where finding U6 asked for     margin, and cannot take hold buffers out, so only a miss    +10.6 ps after the global-route repair, and +16.8 ps with
                   the global-route margin of 10 ps. The specification still   at this point is beyond it. The specification, section 9,   the outputs at +99.3 ps (tok_ready) at sign-off (R19
                   said that the repaired paths have hundreds of picoseconds   now says that the pass can delay paths with less slack and  record, sections 1 and 2).
                   of setup slack.                                             that the stage stops on an output miss.
   A3    medium    The second pass's 10 ps margin carried the func repair's    The comment gives the reason from a timing session on       R19 record, section 1. Sign-off shift hold of R19 at FF,
                   reason, which does not hold on the placement estimate, and  R18's final database with its SPEF, in shift mode at FF     +8.1 ps (section 2).
                   its comment counted finding Q1's 17,294 endpoints as        with every gate timed: 9,364 endpoints had less than 20 ps
                   misses without a run behind it.                             and sign-off passed every one. The R19 record gives the
                                                                               session.
   A4    medium    The clk_out pad loop ended after 8 rounds without a word    The loop measures before each pad and stops with an error   R19 tree stage: 5 pads, FF gap 110.8 ps. A copy of the
                   when the FF gap was still open, and the eighth pad was      when the gap is still over 120 ps after 8 pads. The         tree stage with the gap limit planted at 10 ps stopped on
                   never measured.                                             clk_out insertion is judged on the routed database by make  R19's placed database after 8 pads at an FF gap of 76.4 ps
                                                                               check-clock-route against 350 ps.                           (R20 record, section 2).
   A5    low       mean_clock_arrival comes from the SDC procedures that are   The file of those procedures is an input of the floorplan   By reading.
                   installed with the signoff command, and no stage hash       stage, so every stage reruns when it changes. The help
                   covered them.                                               text of the signoff command (timing, port budgets) gives
                                                                               mean_clock_arrival as the number that at_mean_arrival sets
                                                                               the port budgets from.
   A6    medium    The setarch trial of the place stage failed by its own      Removed. The three runs are kept under finding Z9.          R19 record, section 4.
                   comment and still stood in the flow, and its reason to
                   stay did not hold.
   A7    medium    Figures of the trial of 0f55708 stood only in a commit      The R19 record gives the trial and R19's tree stage, and    R19 record, sections 1 and 3.
                   message and in comments, and two comments were wrong        the comments carry no figures.
                   (R17's tree database, +29.0 ps at the outputs).
   A8    low       A clock gate whose SE pin was not found was left untimed    Both passes stop on an empty look-up.                       R19 record, section 3: 7 gates in the first pass and 2,352
                   without a word, and the count still looked complete.                                                                    in the second on R19's tree database.
   A9    low       make netlist-stat took the first chip area line, right      It takes the last chip area line from SYNTH_DIR and fails   make netlist-stat on R19's synthesis (27,625.37 um2) and
                   only while the statistics before the prune have no          when there is none.                                         on a copy of prune_stat.txt without the line, which
                   Liberty, and read the build folder in place of SYNTH_DIR.                                                               failed.
   A10   low       read_corner_liberty stands in seven stage scripts, and      kit_liberty_files in platform.tcl gives the Liberty files   The FF Liberty step of the finish stage, run after the
                   synth_prune.tcl lists the Liberty files again.              of one corner, read_kit_liberty and read_corner_liberty     change on R19's final database, wrote a view identical
                                                                               read that list, and the seven copies were removed.          byte for byte to R19's.
                                                                               synth_prune.tcl is a Yosys script, which cannot source the
                                                                               OpenROAD procedures, and keeps its own list of the SS
                                                                               files.
   A11   low       Rows U1, U5, U6, U11, W9 and Y2 still read open, and Z9     The rows are brought up to date below.                      This table.
                   did not give the setarch trial.
   A12   low       Comments in the tree stage scripts ran to many lines of     The comments give the action and the reason only, and the   This table.
                   run history, and timing_func_outputs.rpt holds every        report is timing_func_final.rpt.
                   endpoint, not only the outputs.
   ====  ========  ==========================================================  ==========================================================  ==========================================================


1.16 Review of the Liberty list and the mirroring session
---------------------------------------------------------

The changes of commits a19037a and 7cba692 (one list of the Liberty
files of a corner, the place stage's mirroring in a session of its own,
and the statement of the power-virus load in section 10 of the
specification) were reviewed by reading the changed files, the old
place stage, the Makefile, CI, the own checks and the sign-off
configuration. The old and new Liberty procedures were compared in
tclsh. No flow tool was run for the review. Finding Z9 is closed by
commit 7cba692 and A4's stop was run on a planted input, and their rows
above give the runs. The table gives the findings of the review.

.. table:: Findings of the review of the Liberty list and the mirroring session

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   B1    low       scripts/shift_skew.tcl and scripts/scan_mode_settle.tcl     Both scripts read the list of kit_liberty_files.            make shift-skew and make check-scan-mode-settle on R19's
                   still listed the Liberty files of a corner by hand after                                                                build gave the same figures as before the change (R20
                   finding A10, so a change to kit_liberty_files would leave                                                               record, section 2).
                   the shift allowances and the scan_mode figures of the
                   integration notes on other files without a word.
   B2    medium    The mirroring change was said to close finding Z9 only in   The R20 record gives the trial and the place stage of       R20 record, section 1.
                   a commit message, with no record of the trial, while row    7cba692 on R19's scan database. Row Z9, the README and the
                   Z9, the README and the R19 record still called the          runs table were brought up to date.
                   placement unrepeatable.
   B3    medium    The specification, section 10, said that sign-off adds      The instance figures of R19's power check were read: the    R19 sign-off power figures (macro_power_mw 62.58) and
                   each SRAM's estimate to its Liberty power, which counts     11 macros' own Liberty power is 33.08 mW, about 3.0 mW      power/instances.tsv.
                   SRAM power above the requirements' estimates, and the R11   each, and the macro power of 62.58 mW is that plus the
                   record said that the macros' power was only their Liberty   29.5 mW of the estimates. Section 10 gives these figures
                   power.                                                      and says the drop is overstated by them, and the R11
                                                                               record was corrected. The limits stay as they are.
   ====  ========  ==========================================================  ==========================================================  ==========================================================

1.17 Review of the row queue and the full-rate runs
---------------------------------------------------

The changes from commit 6796598 to commit dd4fcd8 (the encoder's row
queue of 10 rows, test=heavy at the full rate with 16 raw bits on every
token, the testbench check of tok_ready after a core reset, the readings
settled in the interface and integration notes, and the measured
schedule of the specification, sections 6.2, 6.3 and 7) were reviewed by
reading the changed files and the RTL of ans_encoder, async_fifo,
out_drain, table_build, tok_intake and the reset synchronizers. The
testbench, instrumented copies of the RTL with queue depths of 6, 8 and
10, make stage-cycles, a stand-alone testbench of the FIFO and its reset
synchronizers, and the case generator were run. No flow tool, sign-off
run, coverage or mutant draw was run for the review. At 8 rows test=heavy
gave 2,502 cycles per tile, so 10 is the smallest depth that meets the
target. The table gives the findings of the review.

.. table:: Findings of the review of the row queue and the full-rate runs

   ====  ========  ==========================================================  ==========================================================  ==========================================================
   ID    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ==========================================================
   D1    high      The README still called the block signed off and the RTL    The README gives 6796598 as the second RTL change after     R21 record, section 3 (SIGNOFF PASS at 6796598).
                   frozen at c72db48 after commit 6796598 had changed          the freeze, with its reason, and its status and targets
                   rtl/ans_encoder.sv, and its targets gave the figures of     come from run R21, which builds that RTL.
                   the 6-row RTL.
   D2    medium    The four added queue entries bring 548 flip-flops and 10:1  None in the RTL. R21 shows the area and the timing of the   R21: 97,403 cells after synthesis against 95,810, 54.1%
                   selects in front of the u_obuf inputs, about +0.4 points    new RTL.                                                    routed utilization, setup +23.9 ps at SS and every own
                   of utilization and one more select level on paths that had                                                              check passed (R21 record, section 3).
                   +16.8 ps of setup at SS.
   D3    medium    test=workload and test=heavy both print FIGURE              The README's throughput row gives the worst of the          Sign-off bench figures of R21.
                   cycles_per_tile, while the README gave only the workload's  full-rate runs, test=heavy's 2,481, beside the workload's.
                   2,443, which is not the worst full-rate figure.             Sign-off reports the workload's figure as
                                                                               bench_cycles_per_tile and the largest as
                                                                               bench_max_cycles_per_tile.
   D4    medium    After an output reset the testbench required the first      The testbench reads the tile number of the first header     test=out_reset, whose third reset is followed by the
                   header to be tile k+1, while the Interface, section 7.2,    after an output reset and accepts tile k+1 or k+2, k being  header of tile 6 (commit 7a3f260). A copy of the bench
                   lets the flush drop the next tile as well. A reset 4 words  the last tile at the port. test=out_reset adds a reset 4    that allowed only k+1 failed there.
                   before a tile's end after a long stall gave tile 3's        words before the end of tile 4 after out_ready was low for
                   header and a bench failure.                                 7,000 cycles.
   D5    low       With clk_out stopped across a core reset, up to three       Section 7.1 gives the three words, and the core reset row   A stand-alone testbench of the FIFO and the reset
                   old-stream words were taken at the first clk_out edges      of section 8 is taken after the edges of section 7.1.       synchronizers, run for the review and not kept.
                   after the restart, which section 7.1 did not say.
   D6    low       The testbench accepted old-stream words on up to 8 clk_out  The testbench allows old-stream words only within two       test=core_reset (commit bab6603). A copy of the RTL with
                   edges after rst_core_n falls, twice what section 7.1 now    clk_core and two clk_out periods after rst_core_n falls     one more clk_out stage on the core reset crossing failed
                   promises at the rated clocks.                               (4.386 ns at the rated clocks).                             it, and passed the old limit of 8 edges.
   D7    low       Section 6.3 ended E at the end of the encoder's last row,   E ends at the last state update, the second bound reads P   make stage-cycles (reading of tb/stage_cycles_tb.sv).
                   while the wrapper ends it at the last state update, and     >= E + B_w (2,344), and the text gives the 19 to 27 cycles
                   section 6.2 gave the second bound as 2,048 + B_w although   in which the last rows follow.
                   the table writes start when the encoder frees the tables.
   D8    low       Section 6.3 took the workload's stage cycles over tiles 2   The counts are taken over each run's testbench window, the  make stage-cycles.
                   to 9 while its period comes from tiles 2 to 6, called the   workload's figure is said to lie below its bound because
                   period within 7 cycles of a bound that it lies below, and   its window has not settled, and the trial is given only in
                   cited a trial that was not kept.                            the R21 record.
   D9    low       No run made the encoder's flush wait on a full row queue,   test=out_stall runs a case of its own (stall), whose tiles  test=out_stall (commit 23d3a08). A copy of the RTL with a
                   so the threshold QUEUE_DEPTH - 1 of flush_room was never    of 33 rows a group and a 10,000-cycle stall make the flush  counter showed the flush waiting 8,365 cycles with 9 rows
                   met.                                                        wait on the queue.                                          queued, and with flush_room tied high the run failed.
   D10   low       The u_chist row of the conflicts table named only the       The row adds the drop.                                      Reading of rtl/out_drain.sv. test=out_reset resets in
                   header's write into the FIFO, while out_drain also                                                                      mid-header.
                   releases the half when an output reset drops tile k before
                   its header is complete.
   D11   low       The testbench check of tok_ready in tiles 0 and 1 rests on  Section 2 of the Interface lists them.                      Reading of the ready logic of rtl/tok_intake.sv (set_ok
                   a list of the causes of tok_ready low that the Interface                                                                and the slot checks). The bench check of commit 792b188.
                   never gave in one place.
   D12   low       Section 13 gave coverage and mutant figures of an earlier   Section 13 takes its figures from R21's sign-off run, and   R21 sign-off coverage and mutants (99.3% of branches, 26
                   bench, and the README said that three reports judge         the README says that the reports judge no target.           of 30 and 18 of 20 mutants).
                   nothing while one of them fails on a failing run.
   ====  ========  ==========================================================  ==========================================================  ==========================================================

2. Checked and holding
======================

The reviews also recomputed these and found them within budget: the macro
area of 13,806 um2, the histogram read-modify-write at about 240 ps of
derated SRAM access plus an increment, the encoder's state loop within its
8 cycles, SRAM paths of up to 250 um, the port budgets, the pins per edge,
the descriptor queue depth (at most 3 held, 4 provided), the absence of a
dependency cycle between the stages under output back-pressure, and the
bit widths (counts up to 2,048 in 12 bits, frequencies up to 4,096 in 13,
lengths up to 7,216 in 14).
