Release 2.2: sign-off
=====================

``signoff run signoff/rnc_chip_4lane_m2.toml --record -j 6`` judged the
layout with both fixes (``DIV`` at the eighth clamped update and
``CTRL.LSHIFT`` taken at the accepting edge) that ``make 4lane-m2-gds``
built from release 2.1's final database, rebuilt from a clean checkout of
commit b6756e3 (run record Sign-off of releases 1.0 and 2.1 at b6756e3),
with the scripts and configuration of commit 132c7c4. It ran 6,877 s
beside release 1.2's sign-off and other work, and wrote the part's rows of
runs/signoff.csv::

    SIGNOFF PASS rnc_chip_4lane_m2: 30 passed; not applicable: rebuilt, levels, faults, record

Among the checks that decide a metal-only fix:

- ``frozen`` passed 12 of 12 against release 2.1's ``6_final.odb``: base
  layers, ports, pins, pin order, outline and clock tree unchanged, and
  Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 unchanged.
- ``goals`` passed 9 of 9: cells added, removed, moved and resized 0, and 66
  nets routed again against a bound of 80 (62 nets routed, the five renamed
  spare outputs counted under both names).
- ``equiv`` passed 6 of 6 against the resynthesized revision 2.2 netlist,
  which matches the spare flops to ``div_count[2]`` and
  ``u_core.u_lattice.lshift[3:0]`` by their output nets, and ``rtl`` passed
  against the revision 2.2 RTL.
- ``bench`` passed 15 of 15 on the RTL and ``gatesim`` 20 of 20 on both
  netlists, the divergence run with ``DIV`` at the eighth clamped update and
  the ``ctrl_edge`` run with ``CTRL`` 0xE1 among them. Coverage was 99.59%,
  98.63% of lines and branches, and ``mutants`` caught 28 of 30 and 18 of 20
  in control logic (survivors 13, 16, 105 and 109, release 2.1's four).
- ``drc`` and ``lvs`` (23 of 23) passed on the sealed and filled GDS.

.. list-table:: Slack (ns), setup / hold
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func
     - +0.311 / +0.186
     - +3.142 / +0.101
     - +3.460 / +0.050
   * - bist
     - +0.311 / +0.186
     - +2.716 / +0.101
     - +3.195 / +0.050
   * - capture, shift
     - +3.210 / +0.186
     - +5.370 / +0.101
     - +6.614 / +0.050

Setup at the slow corner is +0.311 ns against release 2.1's +0.322 ns, on
the same sequencer path, whose nets gained coupling from the new wires (run
record Release 2.2: routing). Power at the workload is 75.13 mW, static
drop 3.81 mV (0.32%), cell area 905,689 um2 as in release 2.1, and wire length
3,112,234 um.

The ``ctrl_edge`` run was then made to write 0xD1, so that every ``LSHIFT``
bit changes (commit a2d86e0). ``signoff run signoff/rnc_chip_4lane_m2.toml
--only bench,gatesim -j 4 --out build/so_fn/m2`` on that commit gave
``bench`` 15 of 15 and every gate-level run on the synthesized netlist
passed, ``ctrl_edge`` among them (4 runs); the runs on the final netlist had
not ended when this record was written (28 passed, none failed,
``ctrl_edge`` not yet run).

Own checks
----------

Each ran on the release 2.2 database through its copy's Makefile, as
``make signoff`` runs them (scripts/signoff.sh), with the scripts of commit
0c25b59, and each fault case that it names failed as it must.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``make 4lane-m2-masks``, ``-test``
     - 10 changed layers, all within Metal1 to Metal4 and Via1 to Via3 (run record Release 2.2: mask change list)
     - 505 s
   * - scan shift
     - 8 chains, 857 bits each, every bit through
     - 199 s
   * - reset simulation
     - no control output unknown after reset
     - 44 s
   * - clock report
     - ``clk`` insertion 3.182 ns, skew 0.392 ns in ``func`` and 0.501 ns in ``shift`` and ``capture`` (slow); SRAM advance -0.015 to +0.020 ns; the 35 BIST flops with the gate held open: setup +3.708 ns, hold +0.418 ns slow and +0.132 ns fast
     - 379 s
   * - far sinks
     - no clock pin beyond 300 um, the farthest at 205.6 um
     - 16 s
   * - chains
     - 792 to 793 flops, every spare flop in a chain
     - 20 s
   * - spares (``make 4lane-m2-check-spares``, ``-test``)
     - the 16 listed spares connected, the other 569 tied and open, largest distance to a cluster 145.6 um
     - 180 s
   * - SRAM hold
     - 812 pins, worst +0.186 ns slow and +0.050 ns fast
     - 236 s
   * - capture
     - every read data bit to one register through buffers only
     - 27 s
   * - test-mode power
     - ``bist`` 91.69 mW, VDD 9.41 mV (0.78%); ``shift`` 23.10 mW, VDD 2.37 mV
     - 2,039 s
   * - strict antenna deck (``make antenna-strict``)
     - 8 markers at one place, worst metal ratio 200.5 against 200 at 1734.7, 1019.7 um, within the 220 that may stand, as on release 2.1
     - 1,486 s
   * - mutant lockstep
     - nine of ten without a difference in 18 runs each (13, 16, 105 and 109 of this draw, s2-11, s2-12, s2-14, s2-91 and s2-92 of the seed 2 draw); s2-108 and the fault case had not ended when this record was written
     - not ended
   * - hand-off views (``make views`` in the copy)
     - not run when this record was written
     - -

Not run yet: the one ``make signoff`` of every part from a clean checkout,
and the release run.
