.. ----------------------------------------------------------------------
.. r21_row_queue.rst  Run R21, encoder row queue of 10 rows
.. ----------------------------------------------------------------------

=========================================
Run R21: Encoder Row Queue of 10 Rows
=========================================

Full tiles with 16 raw bits on every token ran above the 2,500 cycles
per tile of the specification, section 1, while the workload met it.
Commit 6796598 deepens the encoder's row queue from 6 to 10 rows, the
testbench measures such tiles at the full rate (test=heavy), and run R21
builds the new RTL with ``make signoff`` from an empty build folder.

1. Cause
========

Finished rows wait in the row queue of ans_encoder for the write cycles
of u_obuf, which fall on even cycles. The credit lets a step in only
while the queued rows, the steps still in the pipeline and a row being
filled number fewer than the queue's depth. With 16 raw bits on every
token a group fills a 128-bit row about every five of its steps, and
when the 8 groups fill their rows on consecutive steps the drain falls
4 rows behind. With 6 rows the credit then held ts_ready low. Each
stalled cycle delays the encoder, the table build waiting on it (u_freq
and u_alias are single-buffered) and the intake two tiles later.

A copy of the RTL with counters on the credit's stall cycles was run on
trial cases of 12 tiles made with the case generator's functions (not
kept). The counters gave, tile by tile::

    depth 6  one group repeated  credit_stall 156 157 156 157 ...  cycles_per_tile 2536
    depth 10 one group repeated  credit_stall 0 0 0 0 ...          cycles_per_tile 2458

The table gives the period of the bench's workload window on these cases
at each queue depth.

.. table:: Trial periods by queue depth (cycles per tile)

   ====================================  ========  ========  ========
   Trial tiles, 16 raw bits each token   6 rows    8 rows    10 rows
   ====================================  ========  ========  ========
   uniform context and symbol            2,496     2,452     2,450
   one group repeated 8 times            2,536     2,479     2,458
   workload case                         2,443     2,443     2,443
   ====================================  ========  ========  ========

At 10 rows no credit stall was left in any trial, and at most 5 rows were
queued while the encoder ran, with the credit's claim at most 8. The
claim can reach 9 (5 queued and 4 steps in flight), so 10 rows is the
depth at which the queue never holds the encoder while the drain keeps
up.

2. Testbench
============

test=heavy now sends 28 full tiles at the full link and output rate
before its slow-output tiles, and measures tiles 11 to 27. Its odd tiles
are one group sent 8 times, with every cluster's largest count in
symbols 0 to 3, which also gives the slowest normalization of the table
build (Quarto-ANS Specification, section 6.3). It fails above 2,500
cycles per tile::

    RTL of 6796598^ (6 rows)   ERROR ... 2559 cycles per tile, above 2500   BENCH FAIL
    RTL of 6796598 (10 rows)   FIGURE cycles_per_tile 2481                  BENCH PASS

The bench also fails when tok_ready is low in tiles 0 and 1 after a core
reset other than in the cycle after a tile's last word, which caught the
mutant of tok_intake that had survived the draw.

3. Rebuild
==========

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran
in a clean clone of commit 6796598 with an empty build folder. The
stages from synthesis to the finished views ran at that commit. The
clone was brought forward to commit 87d5390 before the sign-off run
started. The commits in between change the testbench, the case files,
the documents, flow/checks.mk and the stage-cycle report, and no input
of a stage, so the sign-off run and the own checks ran with the testbench of
87d5390. The stages gave::

    Setup WNS (func, SS)              -16.7 ps         (place)
    Setup WNS (func, SS, final)        -8.0 ps         (tree)
    Global route: setup WNS -20.7 ps, hold WNS 4.8 ps (FF)
    [INFO RSZ-0032] Inserted 7479 hold buffers.
    After repair: setup WNS 11.3 ps, hold WNS 14.3 ps (FF)
    Router violations                     0
    ECO: 0 routing faults of this routed database and 2 of others listed in flow/routing_faults.txt
    Timing repair skipped (ECO_SKIP)         no

The ECO stage found nothing to repair (routed setup +21.1 ps at SS, hold
+7.6 ps at FF in the flow's view, no slew or load violation) and wrote
the routed database through. The table compares R21 with R20, which
built the RTL of c72db48 with the same flow.

.. table:: R20 and R21

   ==========================================  ===============  ===============
   Figure                                      R20              R21
   ==========================================  ===============  ===============
   cells after synthesis (sign-off size)       95,810           97,403
   placement, setup WNS at SS                  -28.3 ps         -16.7 ps
   global route, hold buffers                  7,596            7,479
   detailed route, setup WNS at SS (flow)      +16.8 ps         +23.9 ps
   cells routed                                113,297          115,460
   utilization (sign-off)                      53.5%            54.1%
   setup, func, SS / TT / FF                   +16.8 / +166.6   +23.9 / +179.1
                                               / +243.3 ps      / +257.9 ps
   hold, func, SS / TT / FF                    +31.0 / +18.6    +22.1 / +13.0
                                               / +8.1 ps        / +4.6 ps
   setup, shift, SS                            +1,437.3 ps      +1,479.8 ps
   insertion at SS, clk_core / clk_out         342.4 / 275.1    338.2 / 245.4
   skew at SS, clk_core / clk_out              57.4 / 5.8 ps    45.3 / 4.4 ps
   SLVT share of logic cells                   8.43%            7.42%
   power (workload)                            93.11 mW         93.50 mW
   IR drop, VDD / VSS                          1.33 / 1.48%     1.34 / 1.39%
   drop at clock-tree cells, VDD / VSS         1.221 / 1.475%   1.221 / 1.239%
   branch coverage                             99.2%            99.3%
   mutants caught, all / control               86.7 / 85.0%     86.7 / 90.0%
   bench cycles per tile, workload / heavy     2,443 / -        2,443 / 2,481
   ==========================================  ===============  ===============

Sign-off ran with 8 jobs and ended in SIGNOFF PASS. Its routing check
was again the last to finish::

    PASS  routing      6 of 6 items passed, 2907 s
    SIGNOFF PASS quarto_ans: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its bench figures give the workload's 2,443 as bench_cycles_per_tile and
test=heavy's 2,481 as bench_max_cycles_per_tile. The worst hold slack is
+4.6 ps at FF in both modes, 3.5 ps less than R20's. The picture shows
the routed block.

.. image:: images/r21_routed.png

make signoff then ran the own checks, and all passed::

    slvt_share PASS 7.42 % of 115460 logic cells (limit 32.0 %)
    insertion_clk_core       PASS 338.2 ps at u_table.g_staged[4].g_field[1].cut[7]$_DFF_P_/CLK (limit 350 ps)
    skew_clk_core            PASS 45.3 ps (limit 80 ps)
    insertion_clk_out        PASS 245.4 ps at out_data[39]$_DFF_P_/CLK (limit 350 ps)
    skew_clk_out             PASS 4.4 ps (limit 80 ps)
    clock_cell_drop_VDD PASS 1.221 % (8.55 mV) at clk_l1_84 (162.648, 114.75), 1.526 % at 1.25 x power
    clock_cell_drop_VSS PASS 1.239 % (8.67 mV) at clk_trunk_27515 (161.622, 98.28), 1.549 % at 1.25 x power
    XPROP PASS: no X or Z on tok_ready, out_valid, out_last after reset
    scan_shift PASS 8 chains of 3041 3040 3040 3040 3040 3040 3040 3040 flops, delay equal to length
    scan_mode_settle PASS worst setup slack 2145.0 ps at out_last over 6490 endpoints

The shift-mode skew report gives 97.3 ps (SS) and 85.5 ps (FF) for
clk_out later than clk_core and 251.2 ps and 65.7 ps for clk_out earlier,
so the Quarto-ANS Integration Notes, section 4, now allow 65 ps earlier
in place of 72. The scan_mode paths reach 2,419 clock gates, the latest
enable at 7.47 ns. The whole make took 4 hours 56 minutes: synthesis 4
minutes, the stages through placement 28, the tree stage 14, global
route 97, detailed routing 69, the ECO and finish stages 5, the views
10, sign-off 49 and the own checks and IR maps 20. The detailed router
reported up to 46.1 GB of its own memory.

The IR maps of the workload are below.

.. image:: images/r21_ir_VDD.png

.. image:: images/r21_ir_VSS.png

4. Not run
==========

make check-floorplan and make check-own-bad were not run on R21's build.
CI at commit 87d5390 passed, in 16 minutes, with the floorplan check on
its own placement of the same RTL and the sign-off function checks on
the same testbench. The trial
cases of section 1 and a 31-tile trial of the workload mix, whose window
from tile 11 gave 2,451 and 2,452 cycles per tile against the workload
run's 2,443, were made outside the repository and not kept. The row
queue's fill in test=out_stall (9 of 10 rows while the flush waits) was
seen only on a copy of the RTL with a counter. The R16 fault group in
flow/routing_faults.txt was left in the file, and R21's ECO stage left it
out. No faults were planted in R21's build.
