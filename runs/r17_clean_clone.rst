.. ----------------------------------------------------------------------
.. r17_clean_clone.rst  make signoff from a clean clone, ECO with buffers
.. ----------------------------------------------------------------------

=================================================
R17 Clean Clone Build with the ECO Hold Repair
=================================================

1. ECO trial on R16's routed database
=====================================

The ECO stage's repair with buffers had stopped on OpenROAD error
EST-0104 in R16c. Scratch OpenROAD sessions on R16's routed database
(route stage input hash bc17a4f99e6c10b4), each stopped after the repair,
showed where::

    TRACE before: global_route -start_incremental
    TRACE before: repair_design
    [ERROR EST-0104] inconsistent parasitics state

The stage made its placement estimate at its start, before the threshold
voltage swaps and the start of the incremental global route. With no
estimate, repair_design ran with warning EST-0027 and repair_timing
inserted one hold buffer. With the estimate made after the start of the
incremental route, and the SPEF read again after it, the repair gave the
same result, and that order was committed. A session that kept the early
estimate and added ``estimate_parasitics -global_routing`` after the start
stopped on EST-0104 as before.

The stage of the committed flow (with ECO_SKIP=0, now the default) was
then run by hand on R16's routed database, with 8 threads and the
detailed router on 6, while the clean clone build of section 2 was placed
and its tree built. It took 50 minutes with up to 4 GB of swap in use::

    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -2.684 |  -2.684 | u_cluster.cluster_hist[6][343]$_DFF_P_/SI
        final |       0 |       1 |            0 |    +0.0% |   6.790 |   0.000 | st_entry[10]$_DFF_P_/D
    ECO: 3 nets to route again
    ECO: wiring changed on 27 nets, 14 of them clock nets
    ECO: 0 nets routed again with the same wiring, the first 100:

The hold buffer hold23123 stands between the scan_in[2] pin and the
input buffer input6560, so the pin's net and the new net23121 are the two
nets beyond R16c's 25. The router ended its first pass with 48
violations and its last with 0.

.. table:: ECO stage on R16's routed database

   ================================  ==============  ==============
   Figure (flow's view)              R16c, no        Trial, with
                                     buffers         buffers
   ================================  ==============  ==============
   Setup WNS, func, SS               +24.8 ps        +24.8 ps
   Hold WNS, func, FF                -2.7 ps         +6.8 ps
   Hold WNS, func, SS                -               +30.4 ps
   Nets routed again                 1               3
   Router violations                 0               0
   ================================  ==============  ==============

No finish, views or sign-off run was made on the trial's database.
