Eighth whole sign-off
=====================

``make signoff`` ran once over the three parts, from a clean clone of
commit 482ae8c beside the project's parent folder, so that the lock check
could compare the locked files, with an empty build folder and no
``SIGNOFF_LEVELS``. It built release 1.0 and the derivative from synthesis
to the sealed, filled GDS side by side at the flows' pinned eight threads,
then revision 2 by its ECO on the release 1.0 database, and ran each part's
sign-off (``-j 6``) as soon as its layout was done, beside the own checks.
The derivative's release run (run record Release 2.1) shared the machine
for the last 94 minutes.

The run took 16,753 s (4 h 39 min) of wall time and ended::

    failed steps: none

.. list-table::
   :header-rows: 1

   * - part
     - verdict
     - own steps
     - sign-off time
   * - release 1.0
     - ``SIGNOFF PASS rnc_chip: 30 passed``
     - all passed and failed their fault cases, views 17 of 17
     - 4,664 s
   * - release 1.1
     - ``SIGNOFF PASS rnc_chip_rev2: 31 passed``
     - all passed; scan shift, clock report, chains and capture failed their fault cases on revision 2's database (its reset, SRAM hold and lockstep steps have none in ``make signoff``; release 1.0's fault cases cover the same scripts), views 17 of 17
     - 5,145 s
   * - release 2.1 (the derivative)
     - ``SIGNOFF PASS rnc_chip_4lane: 30 passed``
     - all passed and failed their fault cases, views 17 of 17
     - 5,585 s

The record check passed in each part's run: 20 items of release 1.0, 20 of
release 1.1 and 20 of the derivative, the last against the rows that
release 2.1's recording run wrote at commit fc842d0. The derivative's
layout rebuilt exactly: its ``6_final.odb`` and ``6_final.v`` are equal,
byte for byte, to those of that run, its GDS has no difference under
``strmcmp``, and its SPEF differs only in the date line. Its figures are
therefore those of the run record Release 2.1: routing and sign-off.

.. list-table:: Sign-off figures of this run
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 2.1
   * - synthesized cells
     - 41,742
     - 41,854
     - 48,174
   * - setup, worst mode, slow / typical / fast (ns)
     - +0.624 / +3.567 / +3.754
     - +0.624 / +3.566 / +3.754
     - +0.322 / +2.716 / +3.195
   * - hold, every mode, slow / typical / fast (ns)
     - +0.227 / +0.117 / +0.057
     - +0.227 / +0.117 / +0.057
     - +0.186 / +0.101 / +0.050
   * - power at the workload
     - 74.08 mW
     - 74.11 mW
     - 75.13 mW
   * - static IR drop, worst rail
     - 3.08 mV (0.26%)
     - 3.08 mV (0.26%)
     - 3.81 mV (0.32%)
   * - coverage, lines and branches
     - 99.59%, 98.60%
     - 99.59%, 98.62%
     - 99.59%, 98.63%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - cell area (um2)
     - 780,842
     - 781,551
     - 905,689

The ``bist_fault`` run, a March C- miscompare in a lane macro and then in
the two-port macro, passed in each part's bench (``run/test=bist_fault``)
and on both netlists of each part in gate-level simulation
(``synth/test=bist_fault``, ``final/test=bist_fault``).

The sign-off timer still gives the 35 BIST controller flops and the lockup
latch behind ``u_core.u_cg_mbist.u_gate`` no clock in ``capture`` and
``shift`` (its register table marks them unclocked in this run too), so
the 'tool:' row in signoff/pending stays, and ``make clock-report`` times
them.

Stage times
-----------

From build/signoff_times.txt of this run. The layouts of release 1.0 and
the derivative were built at the same time, so each took longer than
alone (the derivative's flow took 4,052 s in the run record Release 2.1:
routing and sign-off).

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - release 1.0 flow, synthesis to sealed, filled GDS
     - 5,092
   * - revision 2 ECO on the release 1.0 database, to its GDS
     - 1,135
   * - release 1.0: scan shift
     - 163
   * - release 1.0: reset
     - 36
   * - release 1.0: clock report
     - 229
   * - release 1.0: utilization
     - 6
   * - release 1.0: chains
     - 13
   * - release 1.0: floorplan
     - 26
   * - release 1.0: SRAM hold
     - 146
   * - release 1.0: capture registers
     - 11
   * - release 1.0: mutant lockstep
     - 737
   * - release 1.0: sign-off command, -j 6, to its verdict
     - 4,664
   * - revision 2: scan shift
     - 118
   * - revision 2: reset
     - 16
   * - revision 2: clock report
     - 163
   * - revision 2: chains
     - 8
   * - revision 2: SRAM hold
     - 91
   * - revision 2: capture registers
     - 10
   * - revision 2: mutant lockstep
     - 1,210
   * - revision 2: sign-off command, -j 6, to its verdict
     - 5,145
   * - derivative flow, synthesis to sealed, filled GDS (beside release 1.0's)
     - 5,455
   * - derivative: scan shift
     - 137
   * - derivative: reset
     - 38
   * - derivative: clock report
     - 185
   * - derivative: far sinks
     - 10
   * - derivative: utilization
     - 5
   * - derivative: chains
     - 11
   * - derivative: floorplan with spares
     - 81
   * - derivative: SRAM hold
     - 120
   * - derivative: capture registers
     - 12
   * - derivative: test-mode power and drop
     - 1,362
   * - derivative: stricter antenna deck on the GDS
     - 1,633
   * - derivative: mutant lockstep
     - 1,221
   * - derivative: from the start of make signoff to its verdict (flow 5,455 s, sign-off command 5,585 s at -j 6, then waiting on the own checks)
     - 16,187
   * - release 1.0: views
     - 171
   * - revision 2: views
     - 181
   * - derivative: views
     - 214
   * - whole ``make signoff``
     - 16,753

The own checks of each part ran in turn, the release's and revision 2's
beside the three sign-off commands, so the machine was loaded past its 15
cores for about 90 minutes after the two flows ended (load average 21); the sign-off commands took
longer than in the seventh whole sign-off (3,791, 4,134 and 4,023 s there).
