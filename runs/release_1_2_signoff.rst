Release 1.2: sign-off
=====================

``signoff run signoff/rnc_chip_rev2.toml --record -j 6`` judged the layout
that ``make rev2-gds`` built from release 1.0's database, rebuilt from a
clean checkout of commit b6756e3 (run record Sign-off of releases 1.0 and
2.1 at b6756e3), with the scripts and configuration of commit 132c7c4 (run
record Revision 2 ECO with the LSHIFT sample). It ran 6,291 s beside
release 2.2's sign-off and other work, and wrote the part's rows of
runs/signoff.csv::

    SIGNOFF PASS rnc_chip_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

Among the checks that decide the ECO:

- ``frozen`` passed 7 of 7 against release 1.0's ``5_3_eco.odb``, with the
  nine new registers listed as new clock sinks.
- ``goals`` passed 9 of 9: 64 cells added (bound 64), none moved, resized
  or removed, and 158 nets routed again (bound 170).
- ``equiv`` passed 6 of 6 against the synthesized release 1.2 netlist, and
  ``rtl`` against its RTL.
- ``bench`` passed 15 of 15 on the RTL and ``gatesim`` 20 of 20 on both
  netlists, the ``ctrl_edge`` run with ``CTRL`` 0xE1 among them. Coverage
  was 99.59% of lines and 98.62% of branches, and ``mutants`` caught 28 of
  30 and 18 of 20 in control logic, with two others proved equivalent.
- ``drc`` (3 of 3) and ``lvs`` (25 of 25) passed on the sealed and filled
  GDS.

.. list-table:: Slack (ns), setup / hold, every mode
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - ``func``, ``bist``
     - +0.624 / +0.227
     - +3.567 / +0.117
     - +3.754 / +0.057
   * - ``capture``, ``shift``
     - +2.177 / +0.227
     - +4.785 / +0.117
     - +6.289 / +0.057

Setup and hold equal release 1.0's in ``func`` and ``bist``, and setup in
``capture`` and ``shift`` is 11 ps below release 1.0's +2.188 ns. Power at
the workload is 74.14 mW (74.08 mW on release 1.0), static drop 3.09 mV
(0.26%), cell area 781,894 um2 and wire length 2,702,381 um.

The ``ctrl_edge`` run was then made to write 0xD1, so that every ``LSHIFT``
bit changes (commit a2d86e0). ``signoff run signoff/rnc_chip_rev2.toml
--only bench,gatesim -j 4 --out build/so_fn/rev2`` on that commit gave
``bench`` 15 of 15 and every gate-level run on the synthesized netlist
passed, ``ctrl_edge`` among them (4 runs); the runs on the final netlist had
not ended when this record was written (34 passed, none failed,
``ctrl_edge`` not yet run).

Own checks
----------

Each ran on the release 1.2 database as ``make signoff`` runs it
(scripts/signoff.sh), with the scripts of commit 0c25b59, and each fault
case that it names failed as it must.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - scan shift
     - 8 chains, 762 bits each, every bit through
     - 179 s
   * - reset simulation, through make, with its undriven-output fault case
     - no control output unknown after reset; the fault case fails with 130,000 unknown samples
     - 34 s
   * - clock report
     - ``clk`` insertion 2.890 ns, skew 0.355 ns in ``func``, 2.952 ns and 0.444 ns in ``shift`` and ``capture`` (slow); SRAM advance -0.058 to +0.008 ns; the 35 BIST flops with the gate held open: setup +3.550 ns, hold +0.374 ns slow and +0.130 ns fast
     - 296 s
   * - chains
     - 689 to 698 flops, every chain ending on its pad
     - 9 s
   * - SRAM hold
     - 636 pins, worst +0.227 ns slow and +0.057 ns fast
     - 122 s
   * - capture
     - every read data bit to one register through buffers only
     - 14 s
   * - mutant lockstep
     - mutants 12, 103, 108 (this draw's 109, the same change of lane 0's pipeline busy flag) and 16 without a difference in 18 runs each
     - 1,157 s
   * - hand-off views
     - 17 of 17 read back, 0 sessions stopped
     - 223 s

Not run: the strict antenna deck, which ``make signoff`` runs on the
derivative alone, and the one ``make signoff`` of every part from a clean
checkout and the release run.
