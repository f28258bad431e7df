.. ----------------------------------------------------------------------
.. r12_grid_and_shift.rst  Wider top straps, gated output registers timed
.. ----------------------------------------------------------------------

==================================================
R12 Wider Top Straps and Shift Hold at the Outputs
==================================================

Run R11's build folder was lost with its machine, so the block was built
again from the RTL of d2e41c5 with ``make views NUM_THREADS=8`` in the
repository's checkout, with an empty build folder. The machine has 15
cores and 48 GB. The flow differed from R11's in four places, each aimed
at an open item of R11:

.. table:: Flow changes of run R12

   ==========================  ==============================================  ========================
   Stage                       Change                                          R11 item
   ==========================  ==============================================  ========================
   power grid                  M8 and M9 straps 2.0 um at a 6.4 um pitch       clock-cell drop (VDD)
                               (were 1.6 um at 8.0 um)
   clock tree, shift repair    SE pins of the clock gates of output            shift hold at out_data
                               registers set to 0 in the repair session
   global route                repair_design with 15% slew and 10% load in     five slew misses
                               hand
   detailed route              at most 6 threads (8 in R11)                    memory
   ==========================  ==============================================  ========================

Power grid
==========

The grid stage's own estimate, with 1.25 W/mm2 spread over the core, read
12.93 mV on VDD and 12.48 mV on VSS with R11's straps, and 10.58 mV and
11.90 mV with the wider ones. The straps meet M8's largest width of
2.0 um, and the 1.2 um between them meets the wide-metal spacing of
1.0 um. Each bump now feeds two or three straps (36 feed points per net,
28 and 30 in R11). A 6.4 um pitch does not divide the 50 um bump pitch,
so 6 of the 72 points lie up to 0.58 um outside their pads (Quarto-ANS
Design Review, finding Q4).

Shift hold at the outputs
=========================

On this build's clock-tree database, static timing in shift mode at FF
found no path at all to out_data[50], whose register u_fifo.held_data[50]
is clocked through the gate u_fifo.u_held_gate. scan_mode holds every
gate's SE at 1 in shift mode, and OpenSTA then passes no clock edge
through an ICG, so the repair session never saw these paths, while
sign-off times them. With the gates' SE pins set to 0 in that session::

    out_data[45] (output)                 213.3  157.3  -56.0 (VIOLATED)

which is close to R11's sign-off figure of -40.3 ps once the routed clock
is allowed for. A first attempt set the SE pin of every one of the 1,587
gates to 0. The repair then found 17,294 endpoints under the margin,
inserted 16,537 cells and still ended at -82.8 ps at FF, where R11's
sign-off had reported shift hold misses only at the outputs. That run was
stopped, and the session now times only the gates that clock a register
driving an output port, seven of them. The cause of the difference
between the two views of the other gates is not diagnosed.

.. table:: Shift-mode hold repair at the clock-tree stage

   =================================  ==========  ===============  =============
   Session                            Cells       WNS SS / FF      out_data, FF
   =================================  ==========  ===============  =============
   R11, no gate timed                 1,228       +46.0 / +20.0    no path
   all 1,587 gates timed (stopped)    16,537      -37.8 / -82.0    -14.7 ps
   R12, 7 output-register gates       1,684       +46.0 / +20.0    +24.6 ps
   =================================  ==========  ===============  =============

Register comparison with the RTL
================================

Sign-off's rtl check was run on the floorplan database of this build's
netlist (a copy of the configuration pointed at that database), and
failed as in R11: 9,492 of 23,494 registers and 320 of 876 macro inputs.
It failed the same way on a netlist from the slang front end. The cause
is Yosys merging registers that have the same inputs (st_half into
ln_set, tag_ctx[6] into the copies of the dmin index, pair_low_field into
scan_pair). The comparison then finds no partner for the merged RTL
register and can prove nothing that it feeds. A synthesis that flattens
and cleans the design first and then sets keep on every flip-flop passed
the rtl check on its floorplan database, all 7 items::

    registers pass 23933 of 23958 registers' next states proved equal to the RTL
    macros    pass 876 of 876 macro inputs proved equal to the RTL
    random    pass 0 differences from the RTL in 64 random runs of 20000 cycles

That change costs 195 flip-flops, 758 cells and 129.3 um2 at synthesis.
It came after this run's synthesis and is not part of R12.

Stage figures
=============

.. table:: R12 stage reports

   ======================================  ===========================================
   Stage                                   Figures
   ======================================  ===========================================
   placement                               setup WNS -16.4 ps (SS, ideal clocks),
                                           94,392 cells, utilization 50.1%, as R11
   clock tree, func                        setup WNS -1.3 ps (SS), hold WNS +9.9 ps
                                           (FF), 7,403 hold cells, as R11
   clock tree, shift hold repair           1,684 cells, shift hold WNS +46.0 ps (SS)
                                           and +20.0 ps (FF)
   global route, after repair              setup WNS +3.1 ps (SS), hold WNS +13.0 ps
                                           (FF), 65 buffers for slew and load
   ======================================  ===========================================

Global route ended with no overflow on any layer (17.7% of the resources
used).

Detailed route stopped
======================

The detailed router on 6 threads took just over an hour for its first
pass and ended it with 32,141 violations, at a peak of 45.0 GB of the
machine's 48 GB::

    [INFO DRT-0199]   Number of violations = 32141.
    [INFO DRT-0267] cpu time = 05:57:08, elapsed time = 01:03:03, memory = 44006.98 (MB), peak = 44989.62 (MB)

Its second pass reached 10% in 6.6 minutes, which put the end of the
route well past the time left for finish, views and sign-off in this
session, so the run was stopped there. R12 has no routed database, and
sign-off and the own checks on the final database did not run. The
fixes of R12 are therefore judged only at the clock-tree and global-route
stages. On this machine the router's memory, not its threads, bounds the
run. From the first pass, the route stage of a full rebuild is estimated
at two and a half hours or more, and ``make signoff`` from an empty folder
at about six.

Next run
========

The next run builds the netlist of commit 65cb869, which keeps registers
apart for the rtl check. Its clock-tree stage has run in a second build
folder::

    Setup WNS (func, SS)                   -0.0 ps
    Hold WNS (func, FF)                     9.7 ps
    Hold repair cells                      7703
    Insertion clk_core (SS)               381.8 ps
    Hold WNS (shift, FF)                   20.0 ps
    Shift hold repair cells                1718
    Utilization                            51.9 %

Its placement read -58.1 ps of setup with ideal clocks, against -16.4 ps
for R12's netlist, and the tree stage's repair recovered it. That build's
floorplan had derived its core from the larger netlist (309.312 x
193.320 um, first bump at (5.7, 22.7) um), which the frozen outline does
not allow. The floorplan script now sets the frozen core outright, and
the grid takes a 6.25 um strap pitch, which divides the bump pitch, with
a VDD strap centred on every bump column and feed points only on straps
wholly under a pad (Quarto-ANS Design Review, findings Q4 and S1). Its
grid stage on the frozen outline::

    VDD           10.28         1.47   19.8720 182.7900
    VSS           11.08         1.58   290.7360 193.3200

Placement of that netlist in the frozen outline, with the final grid
(commit 9b2df2a, timing-driven), stopped on the stage's own scan_en
check::

    scan_en worst slew (SS)           338.1 ps
    scan_en slew violations               2
    Error: place.tcl, 283 scan_en tree: 6 buffer levels, 2 slew violations

The scan_en tree drives 23,829 loads, 195 more than R12's netlist, and
two of its nets exceed the 320 ps limit at SS. This is the first item of
the next run. CI's placement without timing weights passed at the same
commit.
