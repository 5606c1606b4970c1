First clock tree at three lanes
===============================

The clock tree of the placed chip at ``N_LANES`` = 3 (``make cts``), with
timing repair at the slow and fast corners and the tree measured by
``make clock-report`` in ``func`` and ``shift``. Timing is read with
propagated clocks and placement parasitics, one corner a session. The tree
does not yet meet the insertion and skew limits.

The tree is OpenROAD's ``clock_tree_synthesis``, not a hand-built trunk.
``clk`` reaches the tree builder only from the pad's core side
(``core_clk``), so that net and the outputs of the five clock gates and the
two test clock muxes are listed with ``-clk_nets``. Leaves take at most 8
sinks, the kit's fanout limit, and the root wire from the southwest pad is
buffered every 150 um, which gives the trunk to the gates in the middle of
the core. Trees are built without non-default rules, so that timing repair
does not stop on ODB-0445.

Three steps follow the tree builder. The SRAM clock pins are taken off the
nets before the tree and each macro then gets a copy of the nearest leaf
buffer of its own gated clock, driven from the same net, so that it is
clocked with its lane registers. The tree builder balances no branch behind
a gate against the others, and the lane and lattice trees came out up to
1.5 ns later than the ungated registers. Delay cells
(``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1``) and buffers are put
ahead of each early branch's top buffer until its mean arrival is within
0.1 ns of the latest, 14 cells in all. Each test clock mux then takes
``clk`` from the point of the core tree whose arrival plus the mux and its
own tree meets the mean arrival of the other registers, read with
``test_mode`` held high (``core_clk_regs`` for TDM, a first-level net for
SPI).

After the tree the flow constraints are read again with
``::clock_tree_built`` set, ``repair_design``, setup repair and hold repair
(0.04 ns margin) run with both corners loaded, and the cells are legalized
and checked.

::

  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 1022 endpoints with hold violations.
  hold cells: 1397
  4_cts 208 s

All 1,397 hold cells are ``sg13g2_dlygate4sd3_1``, against an allowance of
1,000 in the floorplan (112 for each of nine macros at four lanes). The
resizer's own message counts only its last pass (591).

.. list-table::
   :header-rows: 1

   * - item
     - tree builder alone
     - with branch balancing
   * - insertion, ``func`` slow / fast
     - 3.657 / - ns
     - 3.593 / 1.919 ns
   * - skew, ``func`` slow / fast
     - 1.795 / - ns
     - 0.926 / 0.645 ns
   * - insertion, ``shift`` slow / fast
     - - / 1.968 ns
     - 3.981 / 1.919 ns
   * - skew, ``shift`` slow / fast
     - - / 1.189 ns
     - 1.314 / 0.645 ns
   * - SRAM advance, worst
     - 0.143 ns
     - 0.143 ns (limit 0.2)
   * - hold cells
     - 1,072
     - 1,397
   * - setup slack, ``func`` slow / fast
     - met
     - +0.756 / +3.249 ns, TNS 0
   * - hold slack, ``func`` slow / fast
     - +0.044 / - ns
     - +0.045 / +0.032 ns, TNS 0

The first column is a run of the same script without the balancing step,
measured at the corners shown. Arrivals spread most inside the tree of
lane 0 (2.86 to 3.59 ns at the slow corner, 95% below 3.51), whose gate
stands in the middle of the core, over 1,000 um from its far flops, and
inside lane 1 (from 2.67 ns). Branch means lie within 0.18 ns of each
other. In ``shift`` the falling-edge SPI register behind its clock inverter
arrives at 3.98 ns, 0.4 ns after any other, and sets insertion and skew
there. With the flow constraints, where ``test_mode`` is free, setup read
-0.047 ns after detailed placement.

Hold in ``shift`` misses by 1.086 ns at the slow corner and 0.594 ns at the
fast one, since the flow repairs hold with the functional clocks.

Not done: a hand-built trunk, the insertion limit of 3.5 ns at the slow
corner and the skew limit of 0.6 ns in either mode, and the inverted SPI
register's branch. Not checked at this stage: capture and bist timing,
SRAM input hold in ``bist``, clock-pin slew at the typical corner, routed
timing and sign-off. ``make clock-report-test`` shows the check failing
under limits of 1 ns and 0.05 ns, which this tree misses in any case. It
is no test of the check on a tree that meets the real limits.

The same figures, the 1,397 hold cells and the slacks came out again when
``make cts clock-report`` ran on a clean clone of commit ca0fbd1 after the
CI checks, so the stage repeats exactly at its pinned eight threads.
