Clock gates moved to their sinks
================================

A trial on the first clock tree, to cut the skew of lane 0's gated tree. The
first tree's record put the spread down to lane 0's gate standing in the
middle of the core, over 1,000 um from its far flops. Before the tree was
built, each clock gate and both test clock muxes were moved to the mean
position of the pins they drive, snapped to the rows and legalized. The tree
and the balancing step were left as they were. The run started from a clean
checkout of commit ca0fbd1 with only that change in ``flow/cts.tcl``.

::

  u_core.g_lane\[0\].u_cg_lane.u_gate: 720 sinks, moved 876.2 um
  FAIL func slow insertion: 3.574 ns (limit 3.500)
  FAIL func slow skew: 0.765 ns (limit 0.600)
  PASS func fast skew: 0.453 ns (limit 0.600)
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  hold cells: 1589

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - gates moved
   * - insertion, ``func`` slow / fast (ns)
     - 3.593 / 1.919
     - 3.574 / 1.866
   * - skew, ``func`` slow / fast (ns)
     - 0.926 / 0.645
     - 0.765 / 0.453
   * - insertion, ``shift`` slow / fast (ns)
     - 3.981 / 1.919
     - 4.052 / 1.869
   * - skew, ``shift`` slow / fast (ns)
     - 1.314 / 0.645
     - 1.243 / 0.460
   * - setup slack, ``func`` slow / fast (ns)
     - +0.756 / +3.249
     - +0.762 / +3.217
   * - hold slack, ``func`` slow / fast (ns)
     - +0.045 / +0.032
     - -0.316 / -0.327
   * - hold cells
     - 1,397
     - 1,589

The change was not taken. Skew fell, but hold in ``func`` now fails at both
corners, and the slow-corner insertion still misses. The diagnosis behind it
was also only partly right. In the first tree's final database the gates
already stand within about 4 um of their sink centroids, so the tree stage
moves them after the root tree has been aimed at their placed positions. The
trial mainly made the trunk aim where the gates end up. Lane 0's own tree
still spreads 0.59 ns from its centroid, which no gate position can remove.

Both runs also show hold misses in ``shift`` (first tree -1.086 ns slow,
-0.594 ns fast), which the first tree's record did not list. Next step: find
what moves the gates during the tree build, and split or reshape lane 0's
tree.
