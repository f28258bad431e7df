.. ----------------------------------------------------------------------
.. r20_mirroring_session.rst  Run R20, mirroring in its own session
.. ----------------------------------------------------------------------

==========================================
Run R20: Mirroring in a Session of Its Own
==========================================

Run R20 moves optimize_mirroring out of the place stage's main session
(finding Z9) and rebuilds the block with ``make signoff`` at commit
7cba692 from an empty build folder. Its first build, R20a at commit
a19037a, was stopped in the tree stage once its placement showed the
fault again.

1. Mirroring
============

Up to R19 the place stage legalized the cells and mirrored them in one
session, after global placement, scan stitching and repair. Runs on the
same scan database gave the same positions and HPWL before mirroring,
but set _127456_ and u_store.data[7][19] differently from run to run.
R20a, a rebuild at a19037a at 8 threads, did it again::

    R19   _127456_ MX     u_store.data\[7\]\[19\]$_DFF_P_ R180
    R20a  _127456_ R180   u_store.data\[7\]\[19\]$_DFF_P_ MX

A copy of the place stage that stops after detailed_placement was run on
R19's scan database at 8 threads, and optimize_mirroring was then run on
the legalized database it wrote in six fresh sessions, three at 4
threads and one each at 1, 8 and 15. Every session gave the same lines::

    [INFO DPL-0020] Mirrored 30488 instances
    [INFO DPL-0021] HPWL before          570216.6 u
    [INFO DPL-0022] HPWL after           562941.3 u

and the same orientation for every instance, which is also R19's. The
cause inside the tool was not found. Commit 7cba692 therefore ends
place.tcl after legalization with the database legal.odb, and
place_mirror.tcl reads it in a new session, mirrors, checks the
placement and gives the stage's reports and stops. The table compares
the placed DEF files, each without its DATE line, by SHA-256.

.. table:: Placed databases

   ======  ========  =====================================  ==================
   Run     Commit    Mirroring                              Placed DEF
   ======  ========  =====================================  ==================
   R19     0f55708   in the place session                   b65d841ea989be3c
   R20a    a19037a   in the place session                   39e95ca5248f51d0
   R20p    7cba692   own session, on R19's scan database    b65d841ea989be3c
   R20     7cba692   own session, from its own synthesis    b65d841ea989be3c
   ======  ========  =====================================  ==================

R20p also wrote R19's netlist, stage summary and func timing report
unchanged (setup -28.3 ps at SS, 94,067 cells). Two builds at 7cba692
were compared, not more, so the repeat rests on those two and on the six
sessions above.

2. Checks after the review
==========================

The review of commits a19037a and 7cba692 (Quarto-ANS Design Review,
section 1.16) led to three more runs on R19's build.

The FF Liberty step of the finish stage, run with the common Liberty
list on R19's final database, wrote a view identical byte for byte to
R19's quarto_ans_FF.lib (finding A10).

With the same list in scripts/shift_skew.tcl and
scripts/scan_mode_settle.tcl (finding B1), make shift-skew and make
check-scan-mode-settle on R19's final database printed the same lines
as before::

    SS clk_core to clk_out hold WNS     75.8 ps
    FF clk_core to clk_out hold WNS     77.0 ps
    FF clk_out to clk_core hold WNS     75.3 ps
    scan_mode_settle PASS worst setup slack 2324.6 ps at tok_ready over 6382 endpoints

A copy of the tree stage with the clk_out gap limit planted at 10 ps in
place of 120 ps was run on R19's placed database (finding A4). The stage
padded 8 times, each pad moving the mean clk_out arrival at FF by about
11.5 ps, and stopped::

    clk_out delay round 9, FF: mean arrival clk_core 245.3 ps, clk_out 168.9 ps, gap 76.4 ps
    Error: cts_plant.tcl, 653 clk_out delay: FF gap 76.4 ps after 8 pads, over 10.0 ps
