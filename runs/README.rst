Runs
====

One row for each run that decided something. Figures are at the slow corner
in ``func`` unless the record says otherwise. A dash means the stage did not
reach that check.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - size: first synthesis at 3, 4, 5 lanes (size.rst)
     - d51708e
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 595,408 / 687,709 / 772,482
   * - place: trial placement at 3 lanes (place.rst)
     - a2a6a45
     - global placement, global route estimate
     - +0.829
     - 0
     - -
     - 0
     - -
     - 728,155 (47,395 cells)
   * - cts: first clock tree at 3 lanes (cts.rst)
     - ca0fbd1
     - clock tree, repair at slow and fast
     - +0.756
     - 0
     - +0.045 slow, +0.032 fast
     - -
     - -
     - -
   * - cts trial: clock gates moved to their sinks, not taken (cts_gate_move.rst)
     - ca0fbd1 with one change
     - clock tree, repair at slow and fast
     - +0.762
     - 0
     - -0.316 slow, -0.327 fast
     - -
     - -
     - -
   * - cts: clock trunk with gate copies (cts_trunk.rst)
     - 8c16f82
     - clock tree, repair at slow and fast
     - +0.668
     - 0
     - +0.033 slow, +0.028 fast
     - -
     - -
     - -
   * - route: first route at three lanes (route.rst)
     - f64af3c
     - detailed route, fill, sealed and filled GDS
     - 0.000 (global route)
     - 0
     - +0.024 (global route)
     - 0
     - 0 (router)
     - -
   * - signoff: first whole sign-off (signoff_first.rst)
     - f64af3c
     - whole sign-off, four modes, three corners
     - +0.140
     - 0
     - -0.298 func, -1.032 capture and shift
     - 0
     - 17 (density)
     - 787,261 (50,552 cells)
   * - signoff: second whole sign-off, ``make signoff`` (signoff_second.rst, signoff_times.rst)
     - eb64333
     - whole sign-off, four modes, three corners
     - +0.208
     - 0
     - -0.046 fast, -0.039 slow (one SRAM input)
     - 0
     - 0
     - 796,953 (50,577 cells)
   * - third whole sign-off: ECO stage, no ABC buffers, Metal5 core stripes (signoff_third.rst)
     - a85511b
     - sealed, filled GDS; sign-off FAIL, 27 passed
     - +0.572
     - 0
     - -0.0019 fast, 1 endpoint
     - 0
     - 0
     - 780,559
   * - ECO rounds trial: one round of b346cc6 judged by ``signoff --only slack,electrical``, rounds 2 and 3 by hand (eco_rounds.rst)
     - b346cc6, 07c5652
     - ECO rounds on the extracted route
     - +0.624
     - 0
     - +0.0014 one round, +0.057 after round 2
     - 0
     - 0 (router)
     - -
   * - fourth whole sign-off: ECO in rounds, ``make signoff`` (signoff_fourth.rst)
     - a916983
     - sealed, filled GDS; SIGNOFF PASS, 29 passed
     - +0.624
     - 0
     - +0.057 fast
     - 0
     - 0
     - 780,840
   * - release 1.0: ``signoff --release`` (release_1_0.rst)
     - 128bd61 (build of a916983)
     - release bars; SIGNOFF PASS, 30 passed
     - +0.624
     - 0
     - +0.057 fast
     - 0
     - 0
     - 780,840
   * - revision 2 ECO on the release 1.0 database, patch routed, no repair round (eco_rev2.rst)
     - 371eb68, 58b1b70
     - patch placed and routed, extracted
     - +0.624
     - 0
     - +0.057 fast
     - 0
     - 0 (router)
     - -
   * - fifth whole sign-off: release 1.0 rebuilt and revision 2, ``make signoff`` (signoff_fifth.rst)
     - 58b1b70
     - sealed, filled GDS of both; SIGNOFF PASS, 28 and 29 passed
     - +0.624 / +0.624
     - 0
     - +0.057 fast
     - 0
     - 0
     - 780,842 / 781,551
   * - release 1.1 (revision 2): ``signoff --release`` (release_1_1.rst)
     - f7925a4 (build of 58b1b70)
     - release bars; SIGNOFF PASS, 31 passed
     - +0.624
     - 0
     - +0.057 fast
     - 0
     - 0
     - 781,551
   * - sixth whole sign-off: ``make signoff`` after the fixes of the own steps (signoff_sixth.rst)
     - 5e69923
     - sealed, filled GDS of both; SIGNOFF PASS, 30 and 31 passed, every own step passing
     - +0.624 / +0.624
     - 0
     - +0.057 fast
     - 0
     - 0
     - 780,842 / 781,551
   * - derivative: first synthesis and outline at four lanes (4lane_outline.rst)
     - 0e8dbad
     - synthesis, floorplan report
     - -
     - -
     - -
     - -
     - -
     - 677,909 logic (48,220 cells)
   * - derivative: placement at density 0.60, band 3 at 60.3% (4lane_place.rst)
     - 0e8dbad with the column rule
     - placement, global route estimate
     - +2.191
     - 0
     - -
     - 0
     - -
     - -
   * - derivative: placement at density 0.58 (4lane_place.rst)
     - 4281fd6
     - placement, global route estimate
     - met
     - 0
     - -
     - 0
     - -
     - -
   * - derivative: first clock tree, insertion 3.70 ns, stopped (4lane_cts.rst)
     - 4281fd6
     - clock tree, repair at slow and fast
     - met
     - 0
     - +0.026
     - -
     - -
     - -
   * - derivative: clock tree trials A to H, G taken: insertion 3.17 ns (4lane_cts.rst)
     - 11c0524
     - clock tree, repair at slow and fast
     - met
     - 0
     - +0.026
     - -
     - -
     - -
   * - derivative: routing and one ECO round, then first sign-off: clocks and drc failed (4lane_route.rst)
     - 11c0524, 1762d53
     - sealed, filled GDS; SIGNOFF FAIL, 27 passed
     - +0.537
     - 0
     - +0.031 fast
     - 0
     - 2 (M3Fil.b)
     - 892,598
   * - seventh whole sign-off: releases 1.0 and 1.1 and the derivative, ``make signoff`` in three runs (signoff_seventh.rst)
     - 0e8dbad, 85072a6, ce0c44e
     - sealed, filled GDS of each; SIGNOFF PASS, 30, 31 and 30 passed
     - +0.624 / +0.624 / +0.662
     - 0
     - +0.057 / +0.057 / +0.041 fast
     - 0
     - 0 / 0 / 0
     - 780,842 / 781,551 / 892,872
   * - release 2.0 (the derivative): ``signoff --release`` (release_2_0.rst)
     - ce0c44e
     - release bars; SIGNOFF PASS, 30 passed
     - +0.662
     - 0
     - +0.041 fast
     - 0
     - 0
     - 892,872
   * - release 2.1: spare stage and placement, 65 clusters, bands up to 58.2% (4lane_21_spares.rst)
     - fc842d0
     - placement, global route estimate
     - +2.478
     - 0
     - -
     - 0
     - -
     - 831,111
   * - release 2.1: clock tree trials on release 2.0's placement, the fourth taken (4lane_21_cts.rst)
     - c50ab19 with each change
     - clock tree, repair at slow and fast
     - met
     - 0
     - +0.026
     - -
     - -
     - -
   * - release 2.1: clock tree, no far sink, insertion 3.192 ns at the tree (4lane_21_cts.rst)
     - fc842d0
     - clock tree, repair at slow and fast
     - +2.359
     - 0
     - +0.032 slow, +0.036 fast
     - -
     - -
     - -
   * - release 2.1: routing, two ECO rounds, sign-off: record to write, then a run with --record (4lane_21_signoff.rst)
     - fc842d0
     - sealed, filled GDS; SIGNOFF FAIL, 29 passed, record failed; then SIGNOFF PASS, 29 passed, record written
     - +0.322
     - 0
     - +0.050 fast
     - 0
     - 0
     - 905,689
   * - eighth whole sign-off: releases 1.0 and 1.1 and release 2.1, one ``make signoff`` from a clean checkout (signoff_eighth.rst)
     - 482ae8c
     - sealed, filled GDS of each; SIGNOFF PASS, 30, 31 and 30 passed
     - +0.624 / +0.624 / +0.322
     - 0
     - +0.057 / +0.057 / +0.050 fast
     - 0
     - 0 / 0 / 0
     - 780,842 / 781,551 / 905,689
   * - release 2.1 (the derivative's tape-out base): ``signoff --release`` (release_2_1.rst)
     - 482ae8c
     - release bars; SIGNOFF PASS, 30 passed
     - +0.322
     - 0
     - +0.050 fast
     - 0
     - 0
     - 905,689
   * - release 2.2: patch computed and connected on release 2.1's database, 5 spares (4lane_m2_patch.rst)
     - 9ff86d9
     - connected database, every register equal to revision 2.2's
     - -
     - -
     - -
     - -
     - -
     - 905,689
   * - release 2.2: routing with every other net held, trial and three tries (4lane_m2_route.rst)
     - e162cfb
     - 23 nets routed below Metal5, held nets and Metal5 and above unchanged
     - +0.321
     - 0
     - +0.050 fast
     - 0
     - 0 (router)
     - 905,689
   * - release 2.2: sign-off with --record, own checks, mask list (4lane_m2_signoff.rst, 4lane_m2_masks.rst)
     - e162cfb
     - sealed, filled GDS; SIGNOFF PASS, 30 passed, record written
     - +0.321
     - 0
     - +0.050 fast
     - 0
     - 0
     - 905,689
   * - mutants: second draw on revision 2.2, four new checks, six survivors in lockstep, and every part's draw in CI (mutants_seed2.rst)
     - 0c25b59
     - function only
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 1.2: revision 2 ECO with the LSHIFT sample on the release 1.0 database, no repair round, part of sign-off (eco_rev2_lshift.rst)
     - 8ea7aac
     - sealed, filled GDS; 24 groups passed, not lock, coverage, mutants, gatesim, power, ir
     - +0.624
     - 0
     - +0.057 fast
     - 0
     - 0 (router)
     - 781,890
   * - release 2.2 with the LSHIFT sample: patch on 16 spares, 62 nets routed with every other net held, mask list (4lane_m2_patch.rst, 4lane_m2_route.rst, 4lane_m2_masks.rst)
     - 8ea7aac
     - sealed, filled GDS; frozen, goals of the layout and equiv passed, own clock report and spare check passed
     - +0.311
     - 0
     - +0.050 fast
     - 0
     - 0 (router)
     - 905,689
   * - releases 1.0 and 2.1 rebuilt by make signoff from a clean checkout, with their own checks (signoff_bases.rst)
     - b6756e3
     - sealed, filled GDS; SIGNOFF PASS on both, 30 passed each
     - +0.624 / +0.322
     - 0
     - +0.057 / +0.050 fast
     - 0
     - 0
     - 780,842 / 905,689
   * - release 1.2: sign-off with --record, own checks (release_1_2_signoff.rst)
     - 132c7c4
     - sealed, filled GDS; SIGNOFF PASS, 30 passed, record written
     - +0.624
     - 0
     - +0.057 fast
     - 0
     - 0
     - 781,894
   * - release 2.2 with the LSHIFT sample: sign-off with --record, own checks (4lane_m2_signoff.rst)
     - 132c7c4
     - sealed, filled GDS; SIGNOFF PASS, 30 passed, record written
     - +0.311
     - 0
     - +0.050 fast
     - 0
     - 0
     - 905,689
   * - ctrl_edge on the RTL before and after CTRL.LSHIFT is taken at the accepting edge (ctrl_edge_rtl.rst)
     - 1784ef3, d9c3f9d
     - RTL bench: 3 errors on both bases before, bench and function checks passed after
     - -
     - -
     - -
     - -
     - -
     - -
   * - ninth whole sign-off: releases 1.3 and 2.3 laid out again, the revision 2 ECO and the metal fix made on them, with --record and own checks (signoff_ninth.rst)
     - 0afa59b (1.3, 2.3), 1c7fcb2 (1.4), 1a09ea3 (2.4)
     - sealed, filled GDS; SIGNOFF PASS on all four, 28, 29, 28 and 29 passed
     - +0.045 / +0.043 / +0.326 / +0.326
     - 0
     - +0.050 / +0.050 / +0.052 / +0.052 fast
     - 0
     - 0
     - 782,524 / 783,251 / 908,006 / 908,006
   * - releases 1.3, 1.4, 2.3 and 2.4: signoff run --release on a clean clone (signoff_ninth.rst, Release runs)
     - 197c502
     - SIGNOFF PASS on all four with the release bars, 30, 31, 30 and 31 passed
     - +0.045 / +0.043 / +0.326 / +0.326
     - 0
     - +0.050 / +0.050 / +0.052 / +0.052 fast
     - 0
     - 0
     - 782,524 / 783,251 / 908,006 / 908,006
   * - TopMetal2 wide-line space: core rings 5.0 um apart, rnc_chip laid out again and the revision 2 ECO made on it, with --record and own checks (tm2_space.rst)
     - dcc3b43
     - sealed, filled GDS; SIGNOFF PASS on both, 29 and 30 passed; TM2.bR 0 markers (2 on each of releases 1.3, 2.3 and 2.4)
     - +0.204 / +0.202
     - 0
     - +0.052 / +0.052 fast
     - 0
     - 0
     - 782,219 / 782,946
