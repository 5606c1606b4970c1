Release notes
=============

Herblay-RNC is released as a flat chip in IHP SG13G2. Release 1.0 has three
lanes and seven macros. Release 1.1 is revision 2, made as an ECO on the
release 1.0 layout. Release 2.0 is the four-lane derivative with nine macros
on an outline of its own, and release 2.1 is its tape-out base, with spare
cells and a metal revision field. Releases 1.3 and 2.3 lay both bases out
again with ``CTRL.LSHIFT`` taken at the edge that accepts a frame, release
1.4 is revision 2 made as an ECO on release 1.3, and release 2.4 is revision
2.2 made in metal alone on release 2.3. Releases 1.2 and 2.2 were signed off
but never cut. Each release is judged by its own sign-off configuration, and
``make signoff`` rebuilds and judges the four parts that main builds. Main
builds ``rnc_chip`` and ``rnc_chip_rev2`` with the function and ``ID`` of
releases 1.3 and 1.4 and the core rings 5.0 um apart on TopMetal2; they are
signed off and not cut (section Main after releases 1.3 and 1.4).

.. list-table::
   :header-rows: 1

   * - level
     - release on main
     - ``ID``
     - earlier releases, and the commit that builds them
   * - ``rnc_chip``
     - none cut: release 1.3's function, rings 5.0 um apart
     - 0x524E4304
     - 1.0 (0x524E4301): b6756e3; 1.3 (0x524E4304): 197c502
   * - ``rnc_chip_rev2``
     - none cut: release 1.4's function, rings 5.0 um apart
     - 0x524E4305
     - 1.1 (0x524E4302): 482ae8c; 1.2 (0x524E4303, not cut): 1784ef3; 1.4 (0x524E4305): 197c502
   * - ``rnc_chip_4lane``
     - 2.3
     - 0x524E4423
     - 2.0 (0x524E4402): ce0c44e; 2.1 (0x524E4421): b6756e3
   * - ``rnc_chip_4lane_m2``
     - 2.4
     - 0x524E4424
     - 2.2 (0x524E4422, not cut): 1784ef3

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

The RTL of release 1.0 was frozen at commit 9536511, which every run of
releases 1.0, 1.1, 2.0 and 2.1 used; the revision 2 RTL is eco/rev2.patch
applied to it, and the derivative's RTL is the revision 2 RTL with the
default of ``N_LANES`` (4) and ``ID`` changed by its own patch. An RTL change
needs a reason from a report, a review or a failing test, cited in its
commit. The one change since is commit d9c3f9d: the bench's ``ctrl_edge``
run failed on every part with one ``CTRL`` write split between ``ADAPT``
and ``LSHIFT``, and the sequencer now takes ``CTRL.LSHIFT`` beside
``CTRL.ADAPT``. Releases 1.3 and 2.3 are laid out again from that RTL, and
the revision 2 ECO and the metal-only fix start from their databases.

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

Release 1.3
-----------

Release 1.3 (``rnc_chip``) is the three-lane chip laid out again, from
synthesis, by the release 1.0 flow on the release 1.0 outline, pad ring and
floorplan, from the RTL that takes ``CTRL.LSHIFT`` at the edge that accepts
a frame. In the ninth whole sign-off, ``make signoff`` from a clean
checkout of commit 0afa59b with an empty build folder, gave ``SIGNOFF PASS
rnc_chip: 28 passed``, and every own check passed on its database, each
fault case failing as it must (run record Ninth whole sign-off). ``signoff run signoff/rnc_chip.toml --release`` on a clean clone of commit
197c502, beside the project's parent folder, with its build folder linked to
the one the ninth whole sign-off built, gave ``SIGNOFF PASS rnc_chip: 30
passed`` with the release bars (run record Ninth whole sign-off, Release
runs). Release 1.3 is that commit.

Changes against release 1.0:

- An update takes ``CTRL.LSHIFT`` at the ``clk`` edge that accepts its
  frame, together with ``CTRL.ADAPT``, so one write of ``CTRL`` reaches an
  update whole (Herblay-RNC interface, Requests that meet). The bench's
  ``ctrl_edge`` run is in its bench list.
- ``ID`` reads 0x524E4304.
- A new layout: 41,871 synthesized cells, 782,524 um2 of cells, setup
  +0.045 / +3.005 / +3.587 ns and hold +0.199 / +0.106 / +0.050 ns (slow,
  typical and fast, worst mode), 74.12 mW at the workload and 3.24 mV of
  static drop. The worst setup path, inside lane 1 from ``offset[4]`` to
  ``coef_addr[4]``, keeps 45 ps, against +0.624 ns in release 1.0. Pins, pad
  ring, outline and floorplan are those of release 1.0; scan has 8 chains
  of 689 and 690 flops, in an order of their own, so a tester program of
  release 1.0 does not apply.
- Open: the 'tool:' row for the 35 BIST flops and lockup latch that
  sign-off's timer leaves unclocked in ``capture`` and ``shift``, timed by
  ``make clock-report``; the stricter antenna deck, not run on this GDS;
  and the NC analog pads' placeholder share of the power figure (49.4 mW).
- Known issue: the core rings stand 2.0 um apart on TopMetal2, against 5.0
  um beside a line wider than 5.0 um (TM2.bR): 2 places, along the bottom
  and top of the ring (README, Known issues). Mended on main, not in this
  release.

Release 1.4
-----------

Release 1.4 (``rnc_chip_rev2``) is revision 2 made by the revision 2 ECO on
the routed release 1.3 database (doc/eco.rst), as release 1.1 was made on
release 1.0. ``make signoff SIGNOFF_LEVELS=rnc_chip_rev2`` from a
clean checkout of commit 1c7fcb2, on the release 1.3 database of the ninth
whole sign-off, gave ``SIGNOFF PASS rnc_chip_rev2: 29 passed``, and every
own check passed on its database (run record Ninth whole sign-off). ``signoff run signoff/rnc_chip_rev2.toml --release`` on a clean clone of commit
197c502, beside the project's parent folder, with its build folder linked to
the one the ninth whole sign-off built, gave ``SIGNOFF PASS rnc_chip_rev2: 31
passed`` with the release bars (run record Ninth whole sign-off, Release
runs). Release 1.4 is that commit.

Changes against release 1.1:

- An update takes ``CTRL.LSHIFT`` at the ``clk`` edge that accepts its
  frame, together with ``CTRL.ADAPT``, as in release 1.3.
- ``ID`` reads 0x524E4305.
- Made as an ECO on the routed release 1.3 layout: 54 cells
  added (five flops, 46 gates and three buffers that keep the registers the
  patch reads to the fanout limit of 8), no cell of release 1.3 moved,
  resized or removed, 134 nets routed again, pins, pad ring and outline
  unchanged. Scan chain 1 holds 695 flops. Setup +0.043 / +3.007 / +3.587
  ns and hold +0.201 / +0.107 / +0.050 ns, 74.16 mW at the workload and
  3.24 mV of static drop.
- Open: as for release 1.3, the 'tool:' row for the BIST flops and
  latch (``make clock-report``: setup +3.942 ns, hold +0.349 ns slow and
  +0.115 ns fast), and the NC analog pads' placeholder share of the power
  figure.
- Known issue: release 1.3's core rings, 2.0 um apart on TopMetal2
  (TM2.bR; README, Known issues). Mended on main, not in this release.

Release 2.3
-----------

Release 2.3 (``rnc_chip_4lane``) is the derivative's tape-out base laid out
again, from synthesis, by the derivative's flow on the release 2.1 outline
and pad ring, from the RTL that takes ``CTRL.LSHIFT`` at the edge that
accepts a frame. The ninth whole sign-off gave ``SIGNOFF PASS rnc_chip_4lane:
28 passed``, and every own check passed on its database, each fault
case failing as it must (run record Ninth whole sign-off). ``signoff run signoff/rnc_chip_4lane.toml --release`` on a clean clone of commit
197c502, beside the project's parent folder, with its build folder linked to
the one the ninth whole sign-off built, gave ``SIGNOFF PASS rnc_chip_4lane: 30
passed`` with the release bars (run record Ninth whole sign-off, Release
runs). Release 2.3 is that commit.

Changes against release 2.1:

- An update takes ``CTRL.LSHIFT`` at the ``clk`` edge that accepts its
  frame, together with ``CTRL.ADAPT``.
- ``ID`` reads 0x524E4423.
- A new layout: 48,372 synthesized cells, 908,006 um2 of cells, 52.03% of
  the free core at the start on the frozen outline of releases 2.0 and 2.1,
  setup +0.326 / +2.872 / +3.240 ns and hold +0.199 / +0.101 / +0.052 ns,
  75.05 mW at the workload and 4.16 mV of static drop. 585 spare cells in 65
  clusters, as in release 2.1; the base layers differ from release 2.1's,
  so a metal fix of release 2.1 does not apply. Scan has 8 chains of 792 and 793
  flops, spares included. The kit's stricter antenna deck (``make
  antenna-strict``) finds no marker.
- Open: the 'tool:' row for the BIST flops and lockup latch (``make
  clock-report``: setup +3.775 ns, hold +0.414 ns slow and +0.141 ns fast);
  and the NC analog pads' placeholder share of the power figure.
- Known issue: the core rings stand 2.0 um apart on TopMetal2, against 5.0
  um beside a line wider than 5.0 um (TM2.bR): 2 places by ``make
  tm2-space``, along the bottom and top of the ring (README, Known issues).
  Not mended.

Release 2.4
-----------

Release 2.4 (``rnc_chip_4lane_m2``) is revision 2.2 made on the release 2.3
database in metal alone, with its spare cells (doc/eco.rst, Metal-only fix
on release 2.3). ``make signoff SIGNOFF_LEVELS=rnc_chip_4lane_m2`` from
a clean checkout of commit 1a09ea3, on the release 2.3 database of the
ninth whole sign-off, gave ``SIGNOFF PASS rnc_chip_4lane_m2: 29 passed``,
and every own check passed on its database (run record Ninth whole
sign-off). ``signoff run signoff/rnc_chip_4lane_m2.toml --release`` on a clean clone of commit
197c502, beside the project's parent folder, with its build folder linked to
the one the ninth whole sign-off built, gave ``SIGNOFF PASS rnc_chip_4lane_m2: 31
passed`` with the release bars (run record Ninth whole sign-off, Release
runs). Release 2.4 is that commit.

Changes against release 2.3:

- ``DIV`` rises at the end of the eighth clamped update in a row, not the
  fourth, from a hidden count of three bits (Herblay-RNC interface,
  Revision 2.2). Host software that reads the guard sees adaptation stop
  four updates later.
- ``ID`` reads 0x524E4424: release, major 2 in bits 7:4 and release, minor
  4 in bits 3:0.
- 5 spare cells are used (one ``sg13g2_sdfrbpq_1``, three
  ``sg13g2_mux2_2`` and one ``sg13g2_a21oi_2``, in clusters 21, 32 and
  42), and the loads of three bits of the release field move between their
  tie cells. No cell is added, removed, moved or resized, and the clock
  tree's cells and sinks are unchanged; 580 spares are left. 21 nets change
  connections. New masks: Metal1 to Metal4 and Via1 to Via3; every base
  layer, Metal5, the top metals and their vias are equal to release 2.3's.
  Timing, static drop at the workload and clock figures are those of
  release 2.3 within 1 ps.
- Open: as for release 2.3, the 'tool:' row for the BIST flops and
  latch and the NC analog pads' placeholder share of the power figure.
- Known issue: as in release 2.3, the core rings stand 2.0 um apart on
  TopMetal2 (TM2.bR): 2 places by ``make tm2-space`` (README, Known
  issues).

Main after releases 1.3 and 1.4
-------------------------------

``rnc_chip`` and ``rnc_chip_rev2`` on main differ from releases 1.3 and 1.4
in the core ring alone: its VDD and VSS rings stand 5.0 um apart on
TopMetal1 and TopMetal2, the kit's TopMetal2 space beside a line wider than
5.0 um (TM2.bR), in place of 2.0 um. The synthesized netlist, pins, pad
ring, outline and floorplan are those of release 1.3; placement, routes and
the ECO rounds' repairs come from the same flow on the new grid (782,219
um2 of cells against 782,524).
Sign-off of both parts runs the own deck scripts/tm2_wide_space.drc. ``make
signoff SIGNOFF_LEVELS="rnc_chip rnc_chip_rev2"`` from a clean checkout of
commit dcc3b43 gave ``SIGNOFF PASS rnc_chip: 29 passed`` and ``SIGNOFF PASS
rnc_chip_rev2: 30 passed``, 0 markers of TM2.bR on each, and every own
check passed (run record TopMetal2 wide-line space): setup +0.204 / +2.996
/ +3.588 ns and hold +0.186 / +0.109 / +0.052 ns on ``rnc_chip``, +0.202 /
+2.999 / +3.590 ns and +0.187 / +0.110 / +0.052 ns on ``rnc_chip_rev2``
(slow, typical and fast, worst mode); the ECO adds the same 54 cells and
routes 139 nets again. They keep the ``ID`` values of releases 1.3 and
1.4, and no ``signoff run --release`` was made on them.

Releases 1.2 and 2.2
--------------------

Releases 1.2 (``rnc_chip_rev2``) and 2.2 (``rnc_chip_4lane_m2``) were
signed off on the databases of releases 1.0 and 2.1, with ``CTRL.LSHIFT``
taken at the accepting edge by the revision 2 ECO and by the metal fix, and
were never cut. Releases 1.4 and 2.4 take their place. Commit 1784ef3
builds and judges them, with eco/rev2_lshift.patch and the ECO script,
patch logic and compare script of that commit.
