.. ----------------------------------------------------------------------
.. r01_first_synthesis.rst  First full synthesis and the lane count
.. ----------------------------------------------------------------------

=============================================
R01 First Full Synthesis and the Lane Count
=============================================

The complete RTL at COST_LANES = 8 was synthesized in ORFS at the slow
corner (flow/config.mk, LVT, RVT and SLVT, no adder map). The synthesis
report of the netlist at 23:38 reads::

    95604 2.69E+04 cells
    20634 6.02E+03   DFFHQNx1_ASAP7_75t_L
      134   35.167   ICGx1_ASAP7_75t_R

The cell count is nearly twice the specification's estimate of 50,000.
Most of the excess is in flip-flops that the plan did not count: the
clustering engine keeps each context's total, cost and nearest-seed delta
in registers (1,888 flip-flops), the encoder holds eight 128-bit holding
rows and a queue of rows for the even-cycle write slot (2,048), and the
table build double-buffers frequencies and bases (about 1,600).

The lane count was then set by the rule of the specification: the count
that comes nearest 50,000 cells while the workload meets 2,500 cycles per
tile, and otherwise the smallest count that meets it. The unit bench of
the clustering engine gives the clustering time C of a full tile below,
and the period is at least C.

.. table:: Clustering time by lane count (unit bench, 5 full tiles)

   =====  ===============  ==================================
   Lanes  C (cycles)       Period against 2,500
   =====  ===============  ==================================
   6      2,914 to 2,934   misses
   7      2,525 to 2,544   misses
   8      2,146 to 2,155   workload 2,422 to 2,443
   12     1,845 to 1,858   not needed
   =====  ===============  ==================================

No count meets 2,500 near 50,000 cells, so COST_LANES is 8, the smallest
count that meets it. The size check of the sign-off allows 1.5 times the
limits' 100,000 cells, so the block passes it. The estimate of the
specification is not met and stays listed in the README.
