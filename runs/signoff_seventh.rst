Seventh whole sign-off
======================

``make signoff`` judged the three parts in three runs, each on a clean
worktree beside the project's parent folder with ``SIGNOFF_LEVELS`` naming
one part, so that the derivative's layout could be built and repaired while
the releases were judged. The three worktrees shared one build folder.
Releases 1.0 and 1.1 kept every layout stage of the sixth whole sign-off,
since the inputs of each are unchanged by content. The revision 2 copy of
the sources was made again from the new ``eco/rev2.patch`` (its bench
reaches the five meeting cases), and its synthesis gave a netlist equal to
the one that revision 2 was routed from, byte for byte, so no layout stage
of revision 2 ran again.

.. list-table::
   :header-rows: 1

   * - part
     - commit
     - verdict
     - own steps
     - sign-off time
   * - release 1.0
     - 0e8dbad
     - ``SIGNOFF PASS rnc_chip: 30 passed``
     - all passed and failed their fault cases, views 17 of 17
     - 3,791 s at 6 jobs
   * - release 1.1
     - 85072a6
     - ``SIGNOFF PASS rnc_chip_rev2: 31 passed``
     - all passed and failed their fault cases, views 17 of 17
     - 4,134 s at 6 jobs
   * - derivative, first layout
     - 1762d53
     - ``SIGNOFF FAIL rnc_chip_4lane: 27 passed; failed: drc, clocks``
     - all passed and failed their fault cases, views 17 of 17
     - 3,640 s at 8 jobs
   * - derivative, after the ECO and fill fixes
     - ce0c44e
     - ``SIGNOFF PASS rnc_chip_4lane: 30 passed``
     - all passed and failed their fault cases, views 17 of 17
     - 4,023 s at 7 jobs

Both release runs passed the record check against their rows of
runs/signoff.csv (20 of 20 for release 1.1) and the lock check against the
locked limits. With its new bench, release 1.1 reached 99.46% of lines and
98.47% of branches, and the mutant draw caught 28 of 30 and 18 of 20.

The derivative's first run and its fixes are in the run record Four-lane
derivative: routing and ECO. Its record check wrote the 18 main figures,
and the later run compared them.
