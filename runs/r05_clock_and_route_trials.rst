.. ----------------------------------------------------------------------
.. r05_clock_and_route_trials.rst  Stock clock tree and pin access
.. ----------------------------------------------------------------------

==========================================
R05 Stock Clock Tree and Token-Bank Access
==========================================

The clock tree, routing and finish stages were tried on the R02 placement
(the 23:38 netlist), to find what stops a routed design before the final
placement exists.

Clock tree. The stock tree builder from the pin, with BUFx12 and clock wire
RC on M5, and the SRAM clock pins hung on the register tree, gave::

    Insertion clk_core (SS)           613.5 ps
    Arrival spread clk_core (SS)      226.9 ps
    Insertion clk_out (SS)            174.5 ps
    Arrival spread clk_out (SS)        30.0 ps

against 350 ps and 80 ps. 174 clock gates drive most of the 21,474
flip-flops. The tree builder takes the gates as sinks of the top tree and
pads every branch with delay buffers up to the deepest gated subtree (66
delay buffers, 150 to 170 ps on the critical branches, some gated nets with
384 to 745 flip-flops), and the wire from the pin at the northwest corner
to the root adds about 120 ps. This is the case of design review R11. The
tree builder's level balancing changed nothing, and splitting each gate
into groups of 32 flip-flops made the insertion 669 ps. Hold repair at the
fast corner then inserted 13,034 buffers, mostly on scan-in pins between
gated branches that differ by about 120 ps, and left 3,592 endpoints
failing. The plan's fallback, a trunk on M6 and M7 with every gate at one
depth below its tap, is the next step.

Routing. Global routing on M2 to M7 first overflowed by 853 (M4 702, M2
147) in the 20 um gap between the histogram macro columns, packed with
clustering-engine nets, and cleared to 0 after 17 minutes of iterations.
Detailed routing then stopped at pin access::

    [ERROR DRT-0073] No access point for u_tok_b0.u_macro/rd_out[0] (fakeram7_2048x39)

A bare fakeram7_2048x39 with no grid and no other cells has no access
point in R90, R270, MXR90 or MYR90, and passes in R0, MY and R180. The pin
lies 0.024 um from a supply stripe of the macro's own LEF. The core is now
193 um tall, so the token banks can stand upright, which the plan allows
once the cells exceed 12,000 um2. The floorplan is being revised that way.

Finish and views ran on the unrouted database (fill in every row, GDS of
77 MB, netlist, LEF, SDC and one Liberty view) and on the flow's small
reference design through routing with no router violation.

Not run: detailed routing of the block, post-route timing, the sign-off
layout, timing and deck checks.
