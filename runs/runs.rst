.. ----------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ----------------------------------------------------------------------

=====================
Quarto-ANS Flow Runs
=====================

Each run that decided something has a record beside this table. Slack is
at the slow corner in func mode with the 5% derates and 28 ps setup
uncertainty of the constraints. Hold is at the fast corner. Area is the
standard-cell area in um2 (macros add 13,806 um2). A dash marks a figure
that the stage does not produce.

.. table:: Runs

   ====  =======  ==============  ========  ========  =================  ================  =================  ==================  =========================================
   Run   Netlist  Stage           WNS (ps)  TNS (ps)  Hold (ps)          Overflow          DRC                Area (um2)          Record
   ====  =======  ==============  ========  ========  =================  ================  =================  ==================  =========================================
   R01   23:38    synthesis       +7        0         -                  -                 -                  13,317              r01_first_synthesis
   R02   23:38    placement       -206.8    -126,703  -                  -                 -                  -                   r02_first_placement
   R02a  23:38    placement       -119.5    -2,829    -                  -                 -                  -                   r02_first_placement (repair_timing trial)
   R03   00:54    placement       -14.7     -116      -                  0.01% (placer)    -                  -                   r03_placement_closed
   R04   e184a99  placement       +12.7     0         +26.2 (shift, SS)  -                 -                  14,054 (synthesis)  r04_placement_met
   R05   23:38    clock tree      -146.2    -36,600   -68.4 (FF)         -                 -                  -                   r05_clock_and_route_trials
   R05a  23:38    global route    -164.8    -         -71.2 (FF)         0 (853 at first)  -                  -                   r05_clock_and_route_trials
   R05b  23:38    detailed route  -         -         -                  -                 stopped, DRT-0073  -                   r05_clock_and_route_trials
   R06   d2e41c5  placement       -16.4     -115      +37.8 (shift, SS)  0 (trial)         -                  14,054 (synthesis)  r06_upright_banks
   R07   d2e41c5  clock tree      +3.5      0         +9.9 (FF)          -                 -                  -                   r07_clock_trunk
   R08   d2e41c5  global route    +2.7      -         +9.6 (FF)          0                 -                  -                   r08_global_route
   R09   d2e41c5  detailed route  -6.5      -13       -3.3 (FF)          0                 0 (router, DRC)    17,014 (placed)     r09_first_routed
   R10a  d2e41c5  clock tree      -1.3      -1        +9.9 (FF)          -                 -                  -                   r10_clean_clone
   R10   d2e41c5  detailed route  +9.9      0         +3.9 (FF)          0                 0 (router)         -                   r10_clean_clone (ECO stopped)
   R11   d2e41c5  detailed route  +9.9      0         +3.9 (FF)          0                 0 (router)         -                   r11_eco_retry
   R11a  d2e41c5  sign-off        +9.9      0         -40.3 (shift FF)   0                 PASS (drc, lvs)    17,429 (final)      r11_eco_retry
   R12a  d2e41c5  clock tree      -1.3      -1        +20.0 (shift FF)   -                 -                  -                   r12_grid_and_shift
   R12   d2e41c5  global route    +3.1      -         +13.0 (FF)         0                 -                  -                   r12_grid_and_shift (route stopped)
   R13a  65cb869  clock tree      -0.0      0         +9.7 (FF)          -                 -                  -                   r12_grid_and_shift (next run)
   R13b  65cb869  placement       -45.1     -359      -                  -                 -                  -                   r12_grid_and_shift (scan_en stop)
   R13c  65cb869  placement       -         -         -                  -                 -                  -                   r13_kept_registers (scan_en tree trial)
   R13   65cb869  placement       -45.0     -358      -                  -                 -                  -                   r13_kept_registers
   R13   65cb869  clock tree      +1.0      0         +9.5 (FF)          -                 -                  -                   r13_kept_registers
   R13   65cb869  global route    +10.6     -         +12.1 (FF)         0                 -                  -                   r13_kept_registers
   R13   65cb869  detailed route  -         -         -                  -                 stopped, memory    -                   r13_kept_registers
   R13d  65cb869  global route    -20.8     -         -4.5 (FF)          0                 -                  -                   r13_kept_registers (layer adjustment trial, before repair)
   R14   65cb869  placement       -45.0     -358      -                  -                 -                  -                   r14_route_layers
   R14   65cb869  clock tree      +1.0      0         +9.5 (FF)          -                 -                  -                   r14_route_layers
   R14   65cb869  global route    -18.4     -         -4.3 (FF)          0                 -                  -                   r14_route_layers (before repair)
   R14   65cb869  global route    +10.8     -         +14.4 (FF)         0                 -                  -                   r14_route_layers (after repair)
   R14   65cb869  detailed route  +21.6     0         +1.8 (FF)          0                 0 (router)         -                   r14_route_layers (ECO stopped)
   R14   65cb869  sign-off        +21.6     0         +2.5 (shift FF)    0                 PASS (drc, lvs)    17,568 (final)      r14_route_layers
   R15   c72db48  placement       -16.0     -16       +17.4 (shift, SS)  -                 -                  -                   r15_clock_balance
   R15a  c72db48  clock tree      +0.4      0         +10.0 (FF)         -                 -                  -                   r15_clock_balance (leaf groups of 10, skew balance)
   R15a  c72db48  global route    -64.8     -147      +14.3 (FF)         0                 -                  -                   r15_clock_balance (after repair; stopped)
   R15b  c72db48  clock tree      +0.4      0         +10.0 (FF)         -                 -                  -                   r15_clock_balance (clk_out delay)
   R15b  c72db48  global route    -40.1     -         +1.6 (FF)          0                 -                  -                   r15_clock_balance (before repair)
   R15b  c72db48  global route    +10.7     -         +11.7 (FF)         0                 -                  -                   r15_clock_balance (after repair)
   R15b  c72db48  detailed route  +12.8     0         +3.2 (FF)          0                 0 (router)         -                   r15_clock_balance (ECO skipped)
   R15b  c72db48  sign-off        +12.8     0         +3.2 (FF, both)    0                 PASS drc, 1 M3     17,797 (final)      r15_clock_balance (SIGNOFF OPEN, recorded)
                                                                                           spacing (routing)
   R15c  c72db48  ECO             +12.8     0         +3.2 (FF)          -                 0 (router), PASS   -                   r16_dead_flops (routing fault ECO on R15b)
                                                                                           routing
   R16   c72db48  placement       -28.3     -157      -                  -                 -                  -                   r16_dead_flops (dead flip-flops removed)
   R16   c72db48  clock tree      -5.7      -6        +9.9 (FF)          -                 -                  -                   r16_dead_flops
   R16   c72db48  global route    -29.0     -         +6.5 (FF)          0                 -                  -                   r16_dead_flops (before repair)
   R16   c72db48  global route    +11.8     -         +14.2 (FF)         0                 -                  -                   r16_dead_flops (after repair)
   R16   c72db48  detailed route  +24.8     0         -0.4 (FF)          0                 0 (router)         -                   r16_dead_flops
   R16   c72db48  sign-off slack  +24.8     0         -3.0 (FF)          -                 -                  -                   r16_dead_flops (--only slack, before the hold ECO)
   R16   c72db48  ECO             +24.8     0         -2.7 (FF)          -                 -                  -                   r16_dead_flops (2 Vt swaps, flow view)
   R16   c72db48  sign-off        +24.8     0         +0.5 (FF, shift)   0                 PASS drc, 2 M4     17,764 (final)      r16_dead_flops (SIGNOFF FAIL, recorded)
                                                                                           (routing)
   R16c  c72db48  ECO             +24.8     0         -2.7 (FF)          -                 0 (router)         -                   r16c_routing_eco (_041981_ routed again, flow view)
   R16c  c72db48  sign-off        +24.8     0         +0.1 (FF, shift)   0                 PASS drc, PASS     17,764 (final)      r16c_routing_eco (SIGNOFF PASS, recorded)
                                                                                           routing
   R16d  c72db48  sign-off        +24.8     0         +0.1 (FF, shift)   0                 PASS drc, PASS     17,764 (final)      r16c_routing_eco (ECO of 6d7e134 again, SIGNOFF PASS)
                                                                                           routing
   R17t  c72db48  ECO             +24.8     0         +6.8 (FF)          -                 0 (router)         -                   r17_clean_clone (ECO with buffers on R16's route, trial)
   R17   c72db48  placement       -28.3     -157      -                  -                 -                  -                   r17_clean_clone (clean clone of d7b7f66)
   R17   c72db48  clock tree      -5.7      -6        +9.9 (FF)          -                 -                  -                   r17_clean_clone
   R17   c72db48  global route    +11.8     -         +14.2 (FF)         0                 -                  -                   r17_clean_clone (after repair)
   R17   c72db48  detailed route  +29.0     0         -0.3 (FF)          0                 0 (router)         -                   r17_clean_clone
   R17   c72db48  ECO             +29.0     0         +5.3 (FF)          -                 0 (router)         -                   r17_clean_clone (1 Vt swap, 1 hold buffer, flow of 6dfd9df)
   R17   c72db48  sign-off        +29.0     0         +7.7 (FF, shift)   0                 PASS drc, PASS     17,765 (final)      r17_clean_clone (SIGNOFF PASS, recorded)
                                                                                           routing
   R17r  c72db48  detailed route  -         -         -                  -                 PASS routing       -                   r18_fault_groups (sign-off's routing
                                                                                                                                  check on R17's routed database)
   R18   c72db48  ECO             +29.0     0         +5.3 (FF)          -                 0 (router)         -                   r18_fault_groups (R17's route, flow of
                                                                                                                                  e319eb6, no fault applied)
   R18   c72db48  sign-off        +29.0     0         +7.7 (FF, shift)   0                 PASS drc, PASS     17,765 (final)      r18_fault_groups (SIGNOFF PASS, recorded)
                                                                                           routing
   R19   c72db48  placement       -28.3     -157      -                  -                 -                  -                   r19_clean_rebuild (make signoff at
                                                                                                                                  0f55708)
   R19   c72db48  clock tree      -5.7      -6        +9.9 (FF)          -                 -                  -                   r19_clean_rebuild (-22.3 ps and +10.0 ps
                                                                                                                                  after the shift repair)
   R19t  c72db48  clock tree      -5.7      -6        +9.9 (FF)          -                 -                  -                   r19_clean_rebuild (tree stage of 85d70a1,
                                                                                                                                  same database)
   R19   c72db48  global route    -29.0     -         +6.3 (FF)          0                 -                  -                   r19_clean_rebuild (before repair)
   R19   c72db48  global route    +10.6     -         +14.2 (FF)         0                 -                  -                   r19_clean_rebuild (after repair)
   R19   c72db48  detailed route  +16.8     0         +0.9 (FF)          0                 0 (router)         -                   r19_clean_rebuild
   R19   c72db48  ECO             +16.8     0         +6.2 (FF)          -                 0 (router)         -                   r19_clean_rebuild (1 Vt swap, 1 hold
                                                                                                                                  buffer)
   R19   c72db48  sign-off        +16.8     0         +8.1 (FF, both)    0                 PASS drc, PASS     17,766 (final)      r19_clean_rebuild (SIGNOFF PASS,
                                                                                           routing                                recorded)
   R20a  c72db48  placement       -28.3     -157      -                  -                 -                  -                   r20_mirroring_session (make signoff at
                                                                                                                                  a19037a, stopped in the tree stage)
   R20p  c72db48  placement       -28.3     -157      -                  -                 -                  -                   r20_mirroring_session (place stage of
                                                                                                                                  7cba692 on R19's scan database)
   R20   c72db48  placement       -28.3     -157      -                  -                 -                  -                   r20_mirroring_session (make signoff at
                                                                                                                                  7cba692)
   R20   c72db48  clock tree      -5.7      -6        +9.9 (FF)          -                 -                  -                   r20_mirroring_session (R19's database)
   R20   c72db48  global route    +10.6     -         +14.2 (FF)         0                 -                  -                   r20_mirroring_session (after repair)
   R20   c72db48  detailed route  +16.8     0         +0.9 (FF)          0                 0 (router)         -                   r20_mirroring_session (R19's routed DEF)
   R20   c72db48  ECO             +16.8     0         +6.2 (FF)          -                 0 (router)         -                   r20_mirroring_session (1 Vt swap, 1 hold
                                                                                                                                  buffer)
   R20   c72db48  sign-off        +16.8     0         +8.1 (FF, both)    0                 PASS drc, PASS     17,766 (final)      r20_mirroring_session (SIGNOFF PASS,
                                                                                           routing                                recorded)
   R21   6796598  synthesis       -         -         -                  -                 -                  -                   r21_row_queue (97,403 cells, sign-off
                                                                                                                                  size)
   R21   6796598  placement       -16.7     -97       -                  -                 -                  -                   r21_row_queue (make signoff at 6796598)
   R21   6796598  clock tree      +3.4      0         +9.9 (FF)          -                 -                  -                   r21_row_queue (-8.0 ps after the shift
                                                                                                                                  pass)
   R21   6796598  global route    +11.3     -         +14.3 (FF)         0                 -                  -                   r21_row_queue (after repair, 7,479 hold
                                                                                                                                  buffers)
   R21   6796598  detailed route  +23.9     0         +3.0 (FF)          0                 0 (router)         -                   r21_row_queue
   R21   6796598  ECO             +21.1     0         +7.6 (FF)          -                 0 (router)         -                   r21_row_queue (nothing to repair)
   R21   6796598  sign-off        +23.9     0         +4.6 (FF, both)    0                 PASS drc, PASS     18,149 (final)      r21_row_queue (SIGNOFF PASS, recorded)
                                                                                           routing
   ====  =======  ==============  ========  ========  =================  ================  =================  ==================  =========================================

Run R15 builds the RTL of commit c72db48, synthesized with -nofsm and
-nordff, from an empty build folder. Its tree stage groups at most 10
loads under a leaf cell and balances the early branches (R15a), and its
second build also delays the clk_out tree (R15b), after R15a's shift
hold repair had broken func setup at the outputs. The record is
r15_clock_balance.

Run R16 builds the same RTL with the flip-flops that nothing reads
removed after synthesis, which settled the rtl check. Its ECO stage
closed the last hold miss by threshold voltage swaps, and sign-off failed
only on two M4 rule faults at one spot, now listed for the ECO stage.
Run R15c tried the stage's routing fault repair on R15b's routed
database. The record is r16_dead_flops.

Run R16c finishes R16 from its route stage's database: the ECO stage
routed _041981_ again around a blockage at the fault, and the whole
sign-off run passed in func and shift at every corner. Run R16d ran the
ECO again with the committed flow and gave the same result. The record
is r16c_routing_eco.

Run R17 rebuilds the same RTL from a clean clone with ``make signoff``.
It ran to the route stage with the flow of commit d7b7f66 and from the
ECO stage on with that of commit 6dfd9df, whose ECO stage adds a hold
buffer. R17t was that stage's trial on R16's routed database. The record
is r17_clean_clone.

Run R18 takes R17's routed database through the ECO stage again with
the flow of commit e319eb6, whose fault list applies a group of faults
only to the routed database it was found on, and signs it off. R17r is
sign-off's routing check run by hand on R17's routed database. The
record is r18_fault_groups.

Run R19 rebuilds the same RTL with ``make signoff`` at commit 0f55708 on
a new machine from an empty build folder. Its tree stage pads clk_out to
the FF gap of the port budgets and times every clock gate in a second
shift repair pass. R19t is the tree stage of commit 85d70a1, run on
R19's placed database after the review, which gave the same database.
The record is r19_clean_rebuild.

Run R20 rebuilds the same RTL with ``make signoff`` at commit 7cba692
from an empty build folder. Its place stage mirrors the cells in a
session of its own. R20a was the rebuild at commit a19037a, stopped in
the tree stage once its in-session mirroring had set two cells
differently from R19, and R20p is the place stage of 7cba692 on R19's
scan database, which wrote R19's placed database again. R20 gave R19's
placed, routed and final databases and R19's sign-off figures. The
record is r20_mirroring_session.

Run R21 builds the RTL of commit 6796598, whose encoder row queue holds
10 rows, with ``make signoff`` from an empty build folder and the flow of
commit 7cba692. Its ECO stage had nothing to repair, and the sign-off
run, with the testbench of commit 87d5390, passed in func and shift at
every corner. The record is r21_row_queue.
