Release notes
=============

Herblay-RNC is released as a flat chip in IHP SG13G2. Release 1.0 has three
lanes and seven macros. Release 1.1 is revision 2, made as an ECO on the
release 1.0 layout. Release 2.0 is the four-lane derivative with nine macros
on an outline of its own, and release 2.1 is its tape-out base, with spare
cells and a metal revision field. Release 2.2 is the first fix of release
2.1 made in metal alone, and release 1.2 is revision 2 with the same
``CTRL.LSHIFT`` fix, made by the revision 2 ECO. Each release is judged by
its own sign-off configuration, and ``make signoff`` rebuilds and judges all
four parts.

Release 1.0
-----------

Release 1.0 is commit 128bd61. ``signoff run signoff/rnc_chip.toml
--release`` on a clean checkout of it, after ``make signoff`` had built and
judged the chip at a916983 (128bd61 adds only that run's record), gave
``SIGNOFF PASS rnc_chip: 30 passed`` with the release bars (run record
Release 1.0).

Release notes:

- Herblay-RNC, the four-speaker road-noise cancellation processor, as one
  flat, sealed and filled die in IHP SG13G2, 2,234.4 um square, with 64
  pads, three lanes and seven 512x32 SRAM macros, at 115.2 MHz.
- Every target in the project overview's targets table (Herblay-RNC,
  Targets) is met, and every sign-off check and own check passes.
- Open: the 'tool:' row for the 35 BIST flops that sign-off's timer leaves
  unclocked in ``capture`` and ``shift`` (timed by ``make clock-report``),
  the stricter antenna deck not run on this GDS, and the NC analog pads'
  placeholder share of the power figure (49.4 mW).
- Views, built by ``make views`` and read back: the sealed, filled GDS, the
  LEF abstract, Liberty models of ``func`` and ``bist`` at the slow,
  typical and fast corners, the netlist with and without supply pins, SPEF
  at each corner and the SDC of each mode (doc/integration.rst).

Revision 2
----------

Revision 2 is made on the routed release 1.0 database and leaves the
release's RTL, flow scripts and constraints as they are, so ``make`` still
builds release 1.0 and signoff/rnc_chip.toml still judges it. eco/rev2.patch
holds the RTL, testbench and model changes, which ``make rev2-src`` applies
to a copy in ``build/rnc_chip_rev2/src``. The patched RTL, synthesized by
the release's script, is the reference netlist. The patch logic
(eco/rev2_patch.v) is inserted at the register boundary by
eco/rev2_eco.tcl: five scan flops and 47 gates placed beside ``csr`` with
every start cell locked, clocked from leaves of the existing tree, stitched
into scan chain 1, and routed on the 90 nets whose connections changed. Its
extraction showed no miss, so no repair round ran (runs/eco_rev2.rst).

.. list-table:: Goals of the ECO (signoff/rnc_chip_rev2.toml)
   :header-rows: 1

   * - figure
     - bound
     - measured
   * - cells added
     - 52
     - 52
   * - cells moved, resized, removed
     - 0
     - 0, 0, 0
   * - nets routed again
     - 140
     - 127

Release 1.1
-----------

Release 1.1 is revision 2, at commit f7925a4. ``signoff run
signoff/rnc_chip_rev2.toml --release`` on a clean clone of it, on the
database that the fifth whole sign-off built (f7925a4 adds only that run's
record and documents), gave ``SIGNOFF PASS rnc_chip_rev2: 31 passed`` with
the release bars (run record Release 1.1). Release 1.0 stays buildable and
signed off at the same commit.

Release notes:

- ``STATUS[7]`` ``DIV``: set at the end of the fourth clamped update in a
  row, sticky and cleared by writing 1; while it is set, updates run
  without adaptation, and ``fault`` and ``mute`` are high. ``IRQEN[7]``
  enables it onto ``irq``. ``ID`` reads 0x524E4302 (Herblay-RNC
  interface, Revision 2 registers and Requests that meet).
- Made as an ECO on the routed release 1.0 layout: 52 cells added, no
  cell of release 1.0 moved, resized or removed, 127 nets routed again,
  pins, pad ring and outline unchanged. Scan chain 1 is 694 flops long.
- Every target in the project overview's targets table is met on revision
  2, and every sign-off check passes. The own checks pass on its database.
- Open: as for release 1.0, the 'tool:' row for the BIST flops and latch
  that sign-off's timer leaves unclocked in ``capture`` and ``shift``, and
  the NC analog pads' placeholder share of the power figure; and the five
  cases that meet in one cycle which the revision 2 bench did not reach at
  the time. The bench now reaches them in its ``divergence`` run, and
  release 1.1 passed sign-off again with it (run record Seventh whole
  sign-off).
- Views of revision 2, built by ``make views`` and read back: the same
  seventeen as for release 1.0 (Herblay-RNC integration notes, Hand-off views).

RTL freeze
----------

The RTL of release 1.0 is frozen at commit 9536511, the last change to
rtl/, which every run of releases 1.0 and 1.1 used. The revision 2 RTL is
eco/rev2.patch applied to it. A later RTL change needs a reason from a report,
a review or a failing test, cited in its commit. The runs so far called for
none: every sign-off failure came from the flow, the constraints or the
sign-off configuration. The derivative's RTL is the revision 2 RTL with
two values changed by its own patch, the default of ``N_LANES`` (4) and
``ID`` (0x524E4402).

Release 2.0
-----------

Release 2.0 is the four-lane derivative ``rnc_chip_4lane``, at commit
ce0c44e. ``signoff run signoff/rnc_chip_4lane.toml --release`` on a clean
clone of commit ce0c44e, beside the project's parent folder, with its build
folder linked to the one that ``make signoff`` had built the derivative in,
gave ``SIGNOFF PASS rnc_chip_4lane: 30 passed`` with the release bars (run
record Release 2.0).

Release notes:

- The revision 2 function at four lanes, with nine 512x32 SRAM macros, as
  one flat, sealed and filled die in IHP SG13G2, 2,362.56 um square
  (5.58 mm2), with the 64 pads and lead table of releases 1.0 and 1.1, at
  115.2 MHz. ``ID`` reads 0x524E4402.
- An update takes 7,272 cycles at the pins against 9,408 at three lanes, so
  an update that sets ``DIV`` cuts the speaker words at the start of slot
  10 (Herblay-RNC interface, Revision 2 outputs). Everything else seen at
  the pins is that of revision 2.
- Every target in the project overview's targets table is met, every
  sign-off check passes, and every own check passes on its database and
  fails its fault case.
- Scan has 8 chains of 784 and 785 flops; a tester program of release 1.0
  or 1.1 does not apply.
- Open: the 'tool:' row for the BIST controller's flops and lockup latch,
  which sign-off's timer leaves unclocked in ``capture`` and ``shift``
  (``make clock-report`` times the flops); the NC analog pads' placeholder
  share of the power figure; and 10 markers of the kit's stricter antenna
  deck, the worst at a ratio of 200.2 against 200 (run record Four-lane
  derivative: sign-off).
- Views, built by ``make 4lane-views`` and read back: the same seventeen as
  for release 1.0.

Its figures, from its sign-off at commit ce0c44e (run record Four-lane
derivative: sign-off), as the project overview gave them until release 2.1:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.0
   * - full frame update, output latency, memory BIST
     - 20,000, 1,500, 6,000 cycles
     - 7,272, 927, 5,129 (9 macros)
   * - synthesized cells
     - about 30,000 (estimate)
     - 48,257
   * - die
     - square, 5,720,000 um2
     - 2,362.56 um, 5,581,690 um2
   * - starting utilization of the free core
     - 52%
     - 51.9% planned, 55.2% placed
   * - lane bands and control region at start
     - bands 60% or less
     - bands 54.7%, 55.7%, 55.7%, 57.7%, control region 54.3%
   * - setup and hold, every mode, slow / typical / fast
     - met
     - +0.662 / +3.181 / +3.476 ns, +0.194 / +0.094 / +0.041 ns
   * - ``clk`` insertion delay and skew, slow corner
     - 3.5 ns, 0.6 ns
     - ``func`` 3.303, 0.527 ns; ``shift`` 3.303, 0.527 ns
   * - SRAM clock advance over its registers
     - 0.1 ns
     - -0.009 to +0.031 ns
   * - static IR drop per rail, power at the workload (core / NC pads)
     - 3%, none
     - 3.70 mV (0.31%), 24.3 / 49.4 mW
   * - scan chains
     - 8, within 5%
     - 784 to 785 flops
   * - coverage, lines and branches
     - 90%
     - 99.46%, 98.47%
   * - DRC, LVS, sealed and filled GDS
     - clean
     - clean, LVS 23 of 23, sealed and filled

Release 2.1
-----------

Release 2.1 is the derivative's tape-out base, built on main under the same
level ``rnc_chip_4lane``, at commit 482ae8c. One ``make signoff`` from a
clean checkout of that commit gave ``SIGNOFF PASS`` for ``rnc_chip`` (30
passed), ``rnc_chip_rev2`` (31 passed) and ``rnc_chip_4lane`` (30 passed),
with every own check passing on each database, and each fault case that
``make signoff`` runs failing as it must (run record Eighth whole sign-off).
It rebuilt the layout of commit fc842d0 exactly, whose recording run wrote
the derivative's rows of runs/signoff.csv (run record Release 2.1: routing
and sign-off). ``signoff run signoff/rnc_chip_4lane.toml --release`` on a
clean clone of commit 482ae8c, beside the project's parent folder, with its
build folder linked to the one that ``make signoff`` had built the
derivative in, gave ``SIGNOFF PASS rnc_chip_4lane: 30 passed`` with the
release bars (run record Release 2.1). A metal-only fix of the derivative
starts from this database.

Changes against release 2.0:

- ``ID`` reads 0x524E4421. Its low byte comes from 16 kept tie cells beside
  the register file, so that a fix made in metal alone can step it
  (Herblay-RNC interface, Identifier from release 2.1).
- 585 spare cells in 65 clusters, 1.07% of the cells, with every cell
  within 146.4 um of a cluster (Herblay-RNC specification, Spare cells).
  The spare flops sit in the scan chains, which now hold 792 or 793 flops,
  so a tester program of release 2.0 does not apply.
- The clock tree leaves no clock pin more than 300 um from its driver, so
  the ECO round adds no far-sink buffer and the insertion delay is 3.182 ns
  against 3.303 ns.
- The bench of every part has a ``bist_fault`` run, and ``make test-power``
  gives power and static drop in ``bist`` and ``shift``.
- Open: the 'tool:' row for the BIST controller's flops and lockup latch,
  which sign-off's timer still leaves unclocked in ``capture`` and
  ``shift`` (``make clock-report`` times the flops: setup +3.709 ns, hold
  +0.418 ns slow and +0.132 ns fast); the NC analog pads' placeholder share
  of the power figure; and the stricter antenna deck's worst metal ratio of
  200.5 against 200, within the 220 that may stand. Setup at the slow
  corner keeps +0.322 ns, against +0.662 ns in release 2.0, on a path
  inside the sequencer.

After the cut, the periphery unit bench (tests/unit/periph) of revision 2
and of the derivative was made to expect each part's own ``ID`` (0x524E4302
and 0x524E4421) in their patches; it had expected release 1.0's and failed
its two register cases in both copies. The bench is run by neither CI nor
sign-off. Only that bench's file changed in the two patches: the RTL, the
chip bench, the flow scripts and the sign-off configurations are as cut.

Release 2.2
-----------

Release 2.2 (``rnc_chip_4lane_m2``) is revision 2.2, made on the release 2.1
database with its spare cells and signed off as a part of its own
(doc/eco.rst, Metal-only fix on release 2.1). It is not cut yet. Its
recording sign-off run on the layout that ``make 4lane-m2-gds`` built from
release 2.1's database, rebuilt from a clean checkout of commit b6756e3,
gave ``SIGNOFF PASS rnc_chip_4lane_m2: 30 passed`` (run record Release 2.2:
sign-off), and every own check that had ended passed on that database
(the lockstep step and the views were still running). The one ``make
signoff`` of every part from a clean checkout and the release run on a clean
checkout are still to run.

Changes against release 2.1:

- ``DIV`` rises at the end of the eighth clamped update in a row, not the
  fourth, from a hidden count of three bits (Herblay-RNC interface,
  Revision 2.2). Host software that reads the guard sees adaptation stop
  four updates later.
- An update takes ``CTRL.LSHIFT`` at the ``clk`` edge that accepts its
  frame, together with ``CTRL.ADAPT``, so one write of ``CTRL`` reaches an
  update whole (Herblay-RNC interface, Requests that meet).
- ``ID`` reads 0x524E4422: base-layer release 2 in bits 7:4 and metal
  revision 2 in bits 3:0.
- 16 spare cells are used (five ``sg13g2_sdfrbpq_1``, eight
  ``sg13g2_mux2_2``, one ``sg13g2_a21oi_2``, one ``sg13g2_buf_4`` and one
  ``sg13g2_inv_2``, in clusters 18, 21, 30, 35, 42, 43, 51 and 52) and two
  tie connections move. No cell is added, removed, moved or resized, and
  the clock tree's cells and sinks are unchanged. 569 spares are left.
- New masks: Metal1 to Metal4 and Via1 to Via3. Every base layer, Metal5,
  the top metals and their vias are equal to release 2.1's (run record
  Release 2.2: mask change list).
- Setup at the slow corner is +0.311 ns, against +0.322 ns in release
  2.1, on release 2.1's worst path, whose nets gained coupling from the new
  wires. Drop, scan chains and clock figures are release 2.1's.

Release 1.2
-----------

Release 1.2 is the part ``rnc_chip_rev2`` as main builds it: revision 2 with
``CTRL.LSHIFT`` taken at the edge that accepts a frame, made by the revision
2 ECO on the routed release 1.0 database (doc/eco.rst). It is not cut yet.
Its recording sign-off run gave ``SIGNOFF PASS rnc_chip_rev2: 30 passed``
(run record Release 1.2: sign-off), and every own check passed on its
database. Release 1.1 is built and judged by the scripts and configuration
of commit 482ae8c.

Changes against release 1.1:

- An update takes ``CTRL.LSHIFT`` at the ``clk`` edge that accepts its
  frame, together with ``CTRL.ADAPT`` (Herblay-RNC interface, Requests that
  meet).
- ``ID`` reads 0x524E4303.
- The ECO adds 64 cells (nine flops and 55 gates, of which four flops and
  nine gates take ``CTRL.LSHIFT``) and routes 158 nets again, with no cell
  of release 1.0 moved, resized or removed. Scan chain 1 holds 698 flops.
- Timing, drop and clock figures are those of release 1.1 within 5 ps.

Releases 1.0, 1.1, 2.0 and 2.1: CTRL write at the accepting edge
-------------------------------------------------------------------

These releases take ``CTRL.LSHIFT`` for an update at the third ``clk`` edge
after the edge that accepts its frame, when the lattice starts. A ``CTRL``
write that the core applies at the accepting edge or at one of the next two
edges therefore reaches that update with the old ``ADAPT`` and the new
``LSHIFT``. The bench's ``ctrl_edge`` run fails on their RTL with 3 errors,
at the writes that land on those three edges. Host software that changes
``LSHIFT`` and ``ADAPT`` together should write ``CTRL`` while no frame is
being accepted, such as right after ``STATUS.UPD`` is set, or keep ``ADAPT``
unchanged in a write that changes ``LSHIFT``. Releases 1.2 and 2.2 take both
fields at the accepting edge.
