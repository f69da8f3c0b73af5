First clock tree and global route
=================================

Run c1 took the placed database of the RTL at d9e8235, before the update-cycle change of run p3, through the first
version of the stages after placement: clock gates split by placement, the clock tree with its trunk under the
double-width rule, timing and hold repair at both corners, and global route. The figures come from the stages' own
reports (``cts.json`` and ``groute.json`` in the flow's report folder).

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route
   * - setup WNS, slow
     - -0.85 ns
     - -1.57 ns
   * - setup TNS, slow
     - -17.4 ns
     - -28.4 ns
   * - hold, slow and fast
     - +0.03 and +0.02 ns
     - +0.16 and +0.06 ns
   * - global route overflow
     -
     - 0
   * - utilization
     - 65.9%
     - 66.3%

Hold was repaired at both corners, so the SRAM input hold of review R12 was met with delay cells in this run. Setup
carries the entry-update paths that run p3 has since removed, and global route reads about 0.6 ns worse than after the
tree, as the closing notes of the sign-off command warn. The final figures are those of the second global route, with the tree cells held in place and layer adjustments of
0.30, 0.20, 0.15 and 0.15 on Metal2 to Metal5 (the closing notes' 0.65 and 0.50 on Metal2 and Metal3 did not converge
over the north bank row). The fill stage refuses to continue while setup is below -0.3 ns at global route, so detailed
routing did not run. Hold at the SRAM inputs (-0.74 ns slow, -0.35 ns fast after the tree) was met with delay cells, since
their setup has 2.9 ns to spare and an early SRAM clock would need an offset that the tree builder does not keep. The next run repeats these stages on the RTL of run
p3. The clock check on the tree, with wire estimated from placement, gave::

    clk at the slow corner (estimated from placement): 11095 registers, insertion 2.510 ns (limit 2.7), skew 0.358 ns (limit 0.6), mean 2.344 ns

The trunk check was not run on this database, and the detailed route, fill, final views, GDS and ECO stages have not
run at all.
