Revision 2 ECO
==============

Revision 2 (the divergence guard and the ``ID`` word 0x524E4302, Herblay-RNC
revision 2 ECO) was made on the routed and repaired release 1.0 database
``build/rnc_chip/5_3_eco.odb``, rebuilt by ``make`` from the frozen sources
at commit c55d81c's flow (the release's stages were unchanged by content).
The patched RTL, resynthesized by the release's script, is the reference
netlist, and the patch logic was inserted at the register boundary by
``eco/rev2_eco.tcl``.

Patch
-----

The patch logic (``eco/rev2_patch.v``) maps to 47 gates. With the five new
scan flops that makes 52 cells, placed by the mean of the cells they join
and legalized with every start cell locked::

    start cells: 50938
    new registers: {u_core.u_csr.clamp_seen$_DFF_PN0_} {u_core.u_csr.div$_DFF_PN0_}
      {u_core.u_csr.div_count[0]$_DFFE_PN0P_} {u_core.u_csr.div_count[1]$_DFFE_PN0P_}
      {u_core.u_csr.irq_enable[7]$_DFFE_PN0P_}
    adapt sample: _71222_/A0
    scan: after u_core.u_csr.irq_enable\[1\]$_DFFE_PN0P_, before u_core.u_csr.status_word\[4\]$_DFF_PN0_
    total displacement        329.0 u
    max displacement           41.2 u
    patch: 52 cells, 90 nets to route

The five registers took their clocks from three leaf nets of the free core
clock (``clknet_leaf_24``, ``_26`` and ``_33``), each left at 8 sinks or
fewer, and their resets and scan enables from five and four nets near
``csr``. The chain from ``irq_enable[1]`` to ``status_word[4]`` takes the
five registers, so it grows from 689 to 694 flops.

The 90 nets lost their wires, and incremental global and detailed routing
took 333 s on 8 threads::

    [INFO DRT-0199]   Number of violations = 181.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 0 antenna violations.
    routing violations: 0

The router moved the wires of 37 neighbouring nets as well, so sign-off
counts 127 nets routed again (``frozen`` on the routed patch).

Extraction and repair
---------------------

The first attempt passed the routed patch to the release's ECO rounds
(``flow/eco_rounds.sh``), whose first round repairs on global-route
estimates. It stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_52145_/Y' and net '_17368_'
      at grid (1335600, 1026000): found route to 1 pins, expected 2

``_52145_`` is a cell that the release's own ECO resized, and the global
routes that the database keeps are those from before that ECO, so they miss
its new pin. The extraction of the routed patch, reported before that
round, showed nothing to repair::

    violations: slew 0, capacitance 0, fanout 0, output pads 30; over fanout only with antenna diodes: 0
    eco state: clean (setup 0.6240 ns, hold 0.0570 ns)

The 30 output pad rows are the pads' own limits below the 10 pF board load,
which sign-off holds to the pads' tables. ``eco/rev2_rounds.sh`` now
extracts and reports the routed patch first, passes it on when the report
is clean, and otherwise runs repair rounds on placement estimates, as the
release's later rounds do. No repair round ran.

Before and after
----------------

Flow figures at the slow corner in ``func`` from the project's own
extraction report (``eco_report.tcl``), hold the worst of both corners with
``test_mode`` low and high:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``5_3_eco``)
     - revision 2 (``5_2_route``)
   * - setup (ns)
     - +0.624
     - +0.624
   * - hold (ns)
     - +0.057
     - +0.057
   * - slew, capacitance, fanout violators
     - 0, 0, 0
     - 0, 0, 0
   * - wire length (um)
     - 2,697,390
     - 2,700,185
   * - cells added, moved, resized, removed
     - -
     - 52, 0, 0, 0
   * - nets routed again
     - -
     - 127

Own checks on the revision 2 database
-------------------------------------

Two faults of the own steps showed in the fifth whole sign-off and were
fixed before the steps were run again on the same database.

- The fault case of ``make scan-sim`` (one flop of chain 3 bypassed in a
  copy) stopped on ``[ERROR ODB-0370] Attempt to disconnect term SCD of
  dont_touch instance``, because the ECO script leaves the start cells
  marked do-not-touch. The fault cases that edit a database now clear the
  mark in their copy.
- ``make clock-report``, ``check-chains``, ``sram-hold`` and
  ``check-capture`` were called with ``BUILD`` set to the revision 2
  folder. The revision 2 database then also matched the release's rules
  for ``$(BUILD)/6_final.odb``, whose prerequisites make merged with the
  ECO's, so make rebuilt the release flow from synthesis to global route
  into the revision 2 folder (1,652 s) and stopped in the ECO script, whose
  start was now its own output (``the revision 2 netlist lacks registers of
  the patch``). No file of either layout changed: the routed, final and GDS
  files kept their times and contents, and the stray stages were deleted.
  ``make signoff`` now passes ``-o`` with the revision 2 database, so make
  takes it as it stands.

Run again on the revision 2 database after both fixes, every one of these
steps passed and failed its fault case as it must:

.. list-table::
   :header-rows: 1

   * - check
     - revision 2
   * - ``make scan-sim``
     - 8 chains of 689 to 694 flops (chain 1 takes the five new registers), 758 bits back on each
   * - ``make check-chains``
     - lengths 689 694 689 689 689 689 689 690, within 5%
   * - ``make clock-report``, ``func``
     - clk insertion 2.890 ns, skew 0.361 ns (slow); 1.275 ns, 0.189 ns (fast)
   * - ``make clock-report``, ``shift`` and ``capture``
     - insertion 2.954 ns, skew 0.449 ns (slow); 1.275 ns, 0.200 ns (fast); BIST flops held open: setup +3.526 ns, hold +0.375 ns (slow), +0.130 ns (fast)
   * - SRAM clock advance
     - -0.058 to +0.008 ns (slow)
   * - ``make sram-hold``
     - 636 pins, worst +0.227 ns (slow), +0.057 ns (fast)
   * - ``make check-capture``
     - 224 bits of 7 macros, each to one capture register
   * - four-state reset simulation, lockstep runs of the four surviving mutations
     - pass, in the fifth whole sign-off itself (these two did not fail)
