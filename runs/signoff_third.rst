Third whole sign-off
====================

``make signoff`` with ``SIGNOFF_ARGS="--record -j 14"`` on a clean worktree
of commit a85511b: synthesis without ABC buffering, the frozen outline,
Metal5 stripes over the core, and the new ECO stage between detailed route
and finish. The flow took 5,972 s to the GDS (detailed route 2,257 s, ECO
1,740 s). Verdict::

    SIGNOFF FAIL rnc_chip (not signed off): 27 passed; failed: electrical; open: slack

Sign-off took 3,510 s. Every own check passed, each failed its fault case
as it must, and ``make views`` wrote and read back 17 of 17 views.

ECO stage
---------

``flow/eco_report.tcl`` on the nominal extraction, both corners loaded:

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the ECO
   * - setup WNS, TNS
     - -0.137 ns, -0.719 ns
     - met
   * - hold, both ``test_mode`` halves
     - -0.021 ns (TNS -0.088)
     - +0.024 ns, +0.029 ns
   * - slew, capacitance violators
     - 9 (worst 3.706 ns), 18 (worst 371 fF)
     - 0, 0
   * - cells changed, nets rerouted
     - -
     - 72, 148 (41 buffers, 15 resized, 16 hold cells)
   * - router and antenna violations
     - -
     - 0, 0

The two fanout violators that the report still prints (16 and 10 loads)
count antenna diodes, which sign-off leaves out of fanout.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - second run (eb64333)
     - this run
   * - setup, ``func`` slow
     - +0.208 ns
     - +0.572 ns
   * - hold, worst
     - -0.046 ns, 10 endpoints (fast)
     - -0.0019 ns, 1 endpoint (fast)
   * - slew, capacitance at slow
     - 15 pins, 30 nets
     - 0 pins, 2 nets (319.1 and 312.5 fF against 300 fF)
   * - synthesized cells (``size``)
     - 88,003
     - 41,742
   * - power, worst VDD drop
     - 74.97 mW, 3.44 mV
     - 74.08 mW, 3.11 mV
   * - DRC, LVS, routing, IR
     - pass
     - pass

The remaining hold miss is lane 0's history macro ``A_ADDR[8]``::

    fail hold/func/fast_1p32V_m40C: -0.001857 ns (at least 0), u_core.g_lane[0].u_lane.history_addr[8]$_DFFE_PN0P_/Q
      to u_core.g_lane[0].u_lane.u_hist.u_macro/A_ADDR[8]; 1 of 11559 endpoints miss

and the same in ``bist``, ``capture`` and ``shift``. The ECO had read it at
+0.029 ns. Sign-off notes that the kit's extraction rules are nominal and
times the slow and fast corners with the capacitance times 1.12 and 0.88,
which the ECO did not. The two capacitance misses count antenna diodes as
load. Both come from the same difference. Commit b346cc6 gives the ECO and
the own reports the scaled extraction; ``make sram-hold`` then reads
-0.002 ns at that pin on this run's database, in agreement with sign-off.

Rerun of the ECO at b346cc6
---------------------------

The ECO, finish and GDS were rebuilt from this run's detailed route on a
worktree of b346cc6 (the earlier stages' inputs are unchanged, so make
kept them). The ECO read 28 slew and 37 capacitance violators and setup
-0.825 ns on the scaled extraction, and left setup met, hold +0.001 ns,
and 2 slew and 3 capacitance violators in its own report. ``make
sram-hold`` passed (+0.001 ns fast, +0.225 ns slow) and the clock report
gave 2.892 / 0.363 ns in ``func`` and 2.953 / 0.449 ns in ``shift`` at the
slow corner. Its sign-off step did not run: ``--record`` and ``--release``
together stopped it (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``), and there was no time for
another run. That database is therefore not judged by sign-off.
