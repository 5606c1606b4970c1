Sixth whole sign-off
====================

``make signoff`` with ``SIGNOFF_JOBS=6 SIGNOFF_REV2_JOBS=12`` on a clean
worktree of commit 5e69923, beside the project's parent folder, after the
fixes of the own steps that failed on revision 2 in the fifth whole
sign-off (runs/signoff_fifth.rst). Its build folder was a copy of the
fifth run's stages of both revisions, with their times kept, so make kept
every layout stage whose inputs are unchanged by content. It made the
patched copy and the reference netlist of revision 2 again (99 s). The
judging ran beside the release 1.1 run on the same machine. Verdicts::

    SIGNOFF PASS rnc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rnc_chip_rev2: 31 passed; not applicable: rebuilt, levels, faults

Every own step passed on both databases and failed its fault case as it
must, the steps of revision 2 included. The record check compared each
configuration's figures with runs/signoff.csv and passed them all, and the
figures equal the fifth run's. Sign-off took 4,185 s for release 1.0 and
2,006 s for revision 2, and ``make views`` wrote and read back 17 of 17 views
of each.

.. list-table::
   :header-rows: 1

   * - step
     - release 1.0 (s)
     - revision 2 (s)
   * - scan shift with its fault cases
     - 322
     - 97
   * - four-state reset
     - 61
     - 11
   * - clock report with its fault cases
     - 284
     - 113
   * - chains, SRAM hold, capture
     - 17, 282, 25
     - 6, 66, 9
   * - lockstep runs of the four surviving mutations
     - 688
     - 697
