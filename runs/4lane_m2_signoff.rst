Release 2.2: sign-off
=====================

``signoff run signoff/rnc_chip_4lane_m2.toml --record -j 6`` judged the
layout that ``make 4lane-m2-gds`` built from release 2.1's final database of
the eighth whole sign-off (commit 482ae8c), with the scripts of commit
e162cfb (the routing stage, run again with that commit's net lookup, gave
the same routed DEF byte for byte). It ran 5,323 s on a machine shared with
other runs and wrote the part's 18 rows of runs/signoff.csv::

    SIGNOFF PASS rnc_chip_4lane_m2: 30 passed; not applicable: rebuilt, levels, faults, record

Among the checks that decide a metal-only fix:

- ``frozen`` passed 12 of 12 against release 2.1's ``6_final.odb``: base
  layers, ports, pins, pin order, outline and clock tree unchanged, and
  Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 unchanged.
- ``goals`` passed 9 of 9: cells added, removed, moved and resized 0, and
  23 nets routed again against a bound of 30.
- ``equiv`` passed 6 of 6 against the resynthesized revision 2.2 netlist
  (``build/rnc_chip_4lane_m2/1_synth.v``), which matches the spare flop to
  ``div_count[2]`` by its output net, and ``rtl`` passed 6 of 6 against the
  revision 2.2 RTL.
- ``bench`` passed 14 of 14 on the RTL and ``gatesim`` 18 of 18 on both
  netlists, the divergence run with ``DIV`` at the eighth clamped update
  among them. ``mutants`` caught 93.3% of all mutants and 90.0% in control
  logic, the four survivors being release 2.1's (13, 16, 105, 109).
- ``drc`` and ``lvs`` (23 of 23) passed on the sealed and filled GDS.

.. list-table:: Slack (ns), setup / hold
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func
     - +0.321 / +0.186
     - +3.143 / +0.101
     - +3.460 / +0.050
   * - bist
     - +0.321 / +0.186
     - +2.716 / +0.101
     - +3.195 / +0.050
   * - capture, shift
     - +3.212 / +0.186
     - +5.371 / +0.101
     - +6.615 / +0.050

Setup at the slow corner is +0.321 ns against release 2.1's +0.322 ns, on
the same sequencer path (runs record Release 2.1, Setup path at the slow
corner). Power at the workload is 75.13 mW, 25.57 mW of it in the core, and
the static drop 3.81 mV (0.32%), all as in release 2.1. Cell area stays at
905,689 um2, and wire length is 3,108,663 um.

Own checks
----------

Each ran on the release 2.2 database through its copy's Makefile, as
``make signoff`` runs them (scripts/signoff.sh), and each fault case that
it names failed as it must.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``make 4lane-m2-masks``, ``-test``
     - 10 changed layers, all within Metal1 to Metal4 and Via1 to Via3 (runs record Release 2.2: mask change list)
     - 465 s
   * - scan shift
     - 8 chains, 857 bits each, every bit through
     - 171 s
   * - reset simulation
     - no control output unknown after reset
     - 41 s
   * - clock report
     - ``clk`` insertion 3.182 ns, skew 0.392 ns in ``func`` and 0.501 ns in ``shift`` and ``capture`` (slow); the 35 BIST flops with the gate held open: setup +3.709 ns, hold +0.418 ns slow and +0.132 ns fast
     - 171 s
   * - far sinks
     - no clock pin beyond 300 um, the farthest at 205.6 um
     - 6 s
   * - chains
     - 792 to 793 flops, every spare flop in a chain
     - 7 s
   * - spares (``make 4lane-m2-check-spares``, ``-test``)
     - the 5 listed spares connected, the other 580 tied and open, largest distance to a cluster 145.6 um
     - 64 s
   * - SRAM hold
     - 812 pins, worst +0.186 ns slow and +0.050 ns fast
     - 77 s
   * - capture
     - every read data bit to one register through buffers only
     - 14 s
   * - test-mode power
     - ``bist`` 91.69 mW, VDD 9.41 mV (0.78%); ``shift`` 23.09 mW, VDD 2.37 mV
     - 1,167 s
   * - mutant lockstep
     - mutants 13, 105, 109 and 16 without a difference in 18 runs each; mutant 92 differs
     - 1,489 s
   * - strict antenna deck (``make antenna-strict``)
     - 8 markers at one place, worst metal ratio 200.5 against 200 at 1734.7, 1019.7 um, within the 220 that may stand, as on release 2.1
     - 2,209 s
   * - hand-off views (``make views`` in the copy)
     - 17 of 17 read back, 0 sessions stopped
     - about 4 min

Not run yet: the one ``make signoff`` from a clean checkout that rebuilds
release 2.1 and builds release 2.2 beside it, and the release run.
