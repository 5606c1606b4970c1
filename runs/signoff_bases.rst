Sign-off of releases 1.0 and 2.1 at b6756e3
===========================================

``make signoff SIGNOFF_LEVELS="rnc_chip rnc_chip_4lane"`` ran once from a
clean clone of commit b6756e3 beside the project's parent folder, with an
empty build folder, on a new machine. It rebuilt release 1.0 and the
derivative's tape-out base, release 2.1, side by side from synthesis to the
sealed, filled GDS at the flows' pinned eight threads, and ran each part's
sign-off (``-j 6``) as soon as its layout was done, beside the own checks.
These two databases are the bases of release 1.2's ECO and release 2.2's
metal fix. The revision 2 ECO, the metal fix and other work shared the
machine for most of the run, at a load of 20 to 50 on 15 cores.

.. list-table::
   :header-rows: 1

   * - part
     - verdict
     - own steps
     - flow, sign-off time
   * - release 1.0
     - ``SIGNOFF PASS rnc_chip: 30 passed``
     - all passed and failed their fault cases
     - 6,499 s, 6,752 s
   * - release 2.1
     - ``SIGNOFF PASS rnc_chip_4lane: 30 passed``
     - all passed and failed their fault cases
     - 7,120 s, 8,172 s

Both parts' figures equal those of the eighth whole sign-off (commit
482ae8c): setup +0.624 / +3.567 / +3.754 ns and hold +0.227 / +0.117 /
+0.057 ns on release 1.0, setup +0.322 / +2.716 / +3.195 ns and hold +0.186
/ +0.101 / +0.050 ns on release 2.1 (slow, typical and fast, worst mode),
74.08 and 75.13 mW at the workload, 3.08 and 3.81 mV of drop, cell areas
780,842 and 905,689 um2, coverage 99.59% / 98.60% and 99.59% / 98.63%, and
mutants 28 of 30 and 18 of 20 on each. The older databases were not kept on
the new machine, so the layouts were compared by these figures and not byte
for byte.

The own checks of this run are those of commit b6756e3. The clock report
of commit 0c25b59, which takes each sink's active edge from its setup check
in place of folding arrivals above half a period, gave the same figures on
both final databases (release 1.0: ``func`` 2.890 ns insertion, 0.360 ns
skew, ``shift`` 2.953 ns and 0.449 ns; release 2.1: ``func`` 3.182 ns and
0.392 ns) and failed its new fault case on copies of both, whose rising-edge
``clk`` pins arrive after half a period (5.420 and 5.688 ns, which the old
fold read as 1.080 and 1.348 ns and passed).

The sign-off timer's register tables still mark the 35 BIST controller
flops and the lockup latch behind ``u_core.u_cg_mbist.u_gate`` unclocked in
``capture`` and ``shift`` on both parts, with signoff 1.6d, so the 'tool:'
row in signoff/pending stays, and ``make clock-report`` times the flops
(release 1.0: setup +3.610 ns, hold +0.374 ns slow and +0.130 ns fast;
release 2.1: setup +3.709 ns, hold +0.418 ns slow and +0.132 ns fast).

Stage times
-----------

From build/signoff_times.txt of this run.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - release 1.0 flow, synthesis to sealed, filled GDS
     - 6,499
   * - release 1.0: scan shift, reset, clock report, utilization, chains, floorplan, SRAM hold, capture, mutant lockstep
     - 178, 32, 282, 4, 12, 33, 229, 25, 1,335
   * - release 1.0 sign-off
     - 6,752
   * - release 2.1 flow
     - 7,120
   * - release 2.1: scan shift, reset, clock report, far sinks, utilization, chains, floorplan, SRAM hold, capture
     - 323, 69, 358, 17, 8, 20, 121, 181, 14
   * - release 2.1: test power, strict antenna, mutant lockstep
     - 1,463, 1,501, 1,351
   * - release 2.1 sign-off
     - 8,172
   * - hand-off views of releases 1.0 and 2.1, 17 of 17 read back on each
     - 229, 247
   * - whole run
     - 19,154 (5 h 19 min)
