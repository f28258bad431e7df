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

3. Rebuild at 7cba692
=====================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran
in a clean clone of commit 7cba692 with an empty build folder. Every
stage from synthesis on ran again, since platform.tcl, an input of every
stage, had changed. The stages repeated R19's results. The tree stage
wrote R19's database (SHA-256 d510d5c7846b8671), global route logged the
same lines as R19 apart from run times and again put in 7,596 hold
buffers, and the detailed router wrote R19's routed DEF::

    Global route: setup WNS -29.0 ps, hold WNS 6.3 ps (FF)
    [INFO RSZ-0032] Inserted 7596 hold buffers.
    After repair: setup WNS 10.6 ps, hold WNS 14.2 ps (FF)
    ECO: routed database of route 9219a8117c2e0d22, DEF digest 0a237f616324c8fb
    ECO: 0 routing faults of this routed database and 2 of others listed in flow/routing_faults.txt
    Hold Vt swap round 1: 1 endpoints under 5.0 ps, 1 cells swapped, hold WNS -1.4 ps (FF), setup WNS 16.8 ps (SS)
    [INFO RSZ-0032] Inserted 1 hold buffers.

The route stage's summary equals R19's line for line (setup +16.8 ps
at SS, hold +0.9 ps at FF in the flow's view, 0 router violations,
113,296 cells before the ECO). The global route database differs from
R19's in its bytes, though its log and every later result are the same,
so the comparison rests on the DEF files, logs and reports.

The ECO stage made R19's Vt swap and hold buffer, and its summary, the
final DEF, the netlist, the LEF, the SDC and the Liberty views equal
R19's. The GDS equals R19's once the dates in its library and cell
records are left out, which a short Python reading of the GDS records,
run once and not kept in the repository, showed (SHA-256 of the rest
073db36caee23cc0 for both).

Sign-off ran with 8 jobs and ended in SIGNOFF PASS. Its routing check
was again the last to finish::

    PASS  routing      6 of 6 items passed, 2570 s
    SIGNOFF PASS quarto_ans: 29 passed; not applicable: frozen, antenna, levels, faults, record

Of the 94 figures in sign-off's report, 93 equal R19's, and the one
that differs is the RTL simulation's run time. The figures written with
``--record`` equal the committed runs/signoff.csv of R19, so that file
stands for both runs, and the pictures of R19 (runs/images/r19_*.png)
show R20's layout and IR maps too. Sign-off's power note reads::

    note: the power of fakeram7_256x32, fakeram7_128x64, fakeram_256x64, fakeram_256x128,
    fakeram7_2048x39 is only what Liberty and power.macro_mw state, if anything, so power
    and IR drop are estimates

make signoff then ran the own checks with the scripts of 7cba692, and
all passed with the same lines as in R19 (insertion 342.4 and 275.1 ps,
skew 57.4 and 5.8 ps, clock-cell drop 1.221% and 1.475%, scan shift
through all 8 chains, scan_mode settled with 2,324.6 ps to spare). The
whole make took 5 hours 8 minutes at up to 48.9 GB: the stages through
placement 25 minutes, the tree stage 13, global route 78, detailed
routing 74, the ECO stage about 60 with the machine's memory full, and
sign-off 46.

4. Not run
==========

The Z9 fix rests on two builds at 7cba692 and six mirroring sessions.
The cause of the difference inside optimize_mirroring was not found.
The global route databases of R19 and R20 were not compared beyond
their logs and the stages after them. make check-own-bad was not run
again on R20's build, whose inputs to those checks equal R19's.
