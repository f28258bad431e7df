.. ----------------------------------------------------------------------
.. r08_global_route.rst  Global route of the clock-tree database
.. ----------------------------------------------------------------------

=================================
R08 Global Route After the Tree
=================================

The R07 database was taken through the global-route part of the routing
stage (flow/tcl/route.tcl up to its detailed route, run as a copy in the
build folder) with 8 threads: pin access, global routing on M2 to M7 with
the clock on M4 to M7, then design, setup and hold repair on global-route
parasitics with incremental rerouting. The final congestion report reads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1150547        418898           36.41%             0 /  0 /  0
    M3             1614762        483234           29.93%             0 /  0 /  0
    M4             1238374        202706           16.37%             0 /  0 /  0
    M5             1339020         82907            6.19%             0 /  0 /  0
    M6              981691         92548            9.43%             0 /  0 /  0
    M7              993859          4598            0.46%             0 /  0 /  0
    Total          7318253       1284891           17.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 950941 um

and the timing lines::

    Global route: setup WNS -66.9 ps, hold WNS -11.4 ps (FF)
    [INFO RSZ-0046] Found 957 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1036 hold buffers.
    After repair: setup WNS 2.7 ps, hold WNS 9.6 ps (FF)

.. table:: Before and after global routing

   ==========================================  ==============  ==============
   Figure                                      R07 (tree)      R08 (global)
   ==========================================  ==============  ==============
   Setup WNS, SS (ps)                          +3.5            +2.7
   Hold WNS, FF (ps)                           +9.9            +9.6
   Overflow                                    -               0
   Wire length (um)                            -               950,941
   ==========================================  ==============  ==============

The run took 13 minutes 54 seconds. With no overflow, setup and hold
closed on global-route parasitics and every macro pin reachable, the
design is ready for detailed routing, which has not been run. The overflow
of R05 (853) does not recur on this floorplan. The figures rest on the
placement estimate of clock wires and on global-route parasitics, not on
extraction.
