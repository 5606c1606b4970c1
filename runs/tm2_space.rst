TopMetal2 wide-line space
=========================

The SG13G2 layout rules ask 5.0 um of TopMetal2 space beside a line wider
than 5.0 um where the two run side by side for more than 50 um (TopMetal2,
TM2.bR), outside IND. The VDD and VSS core rings are 10 um wide, and stood
2.0 um apart, the plain TopMetal2 space (TM2.b), in every release so far.
TopMetal2 carries the bottom and top sides of the ring, so each part had
two such places.

The kit's deck checks TM2.bR only among its recommended rules, which
sign-off's run of the deck leaves out. Its own form of the rule measures
TopMetal2 against the parts of it wider than 5.0 um, and flags a wide line
beside a narrow one but not two wide lines facing each other: its
``topmetal2`` table with recommended rules on (``run_drc.py --table
topmetal2 --no_density --disable_extra_rules``) gave 0 markers on the
fault cases ``wide_pair_2um`` and ``offset_pair_2um`` below and 1 on
``wide_narrow_2um``.

Own deck
--------

scripts/tm2_wide_space.drc measures the space on all of TopMetal2 outside
IND, with a parallel run of more than 50 um, and keeps an edge pair where
one of its edges runs along a part wider than 5.0 um for more than 50 um.
Sign-off of ``rnc_chip`` and ``rnc_chip_rev2`` runs it as an own deck
(items ``own/tm2_wide_space/TM2.bR``), and ``make tm2-space GDS=...`` runs
it on any layout through scripts/tm2_space.sh, which fails on any marker,
on a deck that stops and on a report without the rule.

``make tm2-space-test`` (in CI and in ``make signoff``) writes nine layouts
with tests/cases/tm2_space_cases.py and holds each to its count, and an
empty report must fail as unreadable:

.. list-table::
   :header-rows: 1

   * - case
     - TopMetal2
     - markers
   * - ``wide_pair_2um``
     - two 10 um lines 2.0 um apart over 100 um, as the core ring had
     - 1
   * - ``wide_pair_4p9um``
     - two 10 um lines 4.9 um apart
     - 1
   * - ``wide_pair_5um``
     - two 10 um lines 5.0 um apart
     - 0
   * - ``wide_narrow_2um``
     - a 10 um line beside a 2.2 um stripe, 2.0 um apart over 100 um
     - 1
   * - ``offset_pair_2um``
     - two 10 um lines of unequal length, 2.0 um apart over 100 um
     - 1
   * - ``short_run_2um``
     - two 10 um lines 2.0 um apart over 40 um
     - 0
   * - ``short_wide_2um``
     - a line wide over 30 um and 2.2 um wide over 70 um, 2.0 um from a stripe over 100 um
     - 0
   * - ``narrow_pair_2um``
     - two 4.9 um lines 2.0 um apart
     - 0
   * - ``wide_pair_in_ind``
     - two 10 um lines 2.0 um apart inside IND
     - 0

``short_wide_2um`` fails a deck that compares the run in database units
with a length in um, which keeps every edge pair beside any wide part.

Before the mend
---------------

``make tm2-space`` on the layouts of commit 3a5660c, built on this machine:

.. list-table::
   :header-rows: 1

   * - layout
     - markers
     - places (um)
   * - ``rnc_chip`` (release 1.3), sealed and filled GDS
     - 2
     - (1117.20, 347.38) and (1117.20, 1886.60), space 2.00 um over 1,537.64 um
   * - ``rnc_chip_4lane`` (release 2.3), sealed and filled GDS
     - 2
     - (1181.28, 347.38) and (1181.28, 2015.12), space 2.00 um over 1,665.80 um
   * - ``rnc_chip_4lane_m2`` (release 2.4), sealed and filled GDS
     - 2
     - (1181.28, 347.38) and (1181.28, 2015.12), space 2.00 um over 1,665.80 um

``make gds`` and ``make 4lane-gds`` in a clean clone of commit 3a5660c,
with a build folder of its own, built the two GDS files, and ``make
4lane-m2-gds`` the GDS of release 2.4, which gave the same 2 places as
release 2.3. Releases 1.0, 1.1 and 1.4 have the same ring settings and were
not run.

The mend
--------

Commit dcc3b43 sets ``pdn_ring_spacing`` to 5.0 um in flow/settings.tcl.
The inner ring keeps its 4.5 um from the core, and the outer ring moves 3 um
towards the pads, within the 40 um between core and pad ring; on the power
grid the rings now stand 343.38 to 348.38 um along the bottom. The
derivative's own settings (derivative/flow/settings.tcl) keep 2.0 um.

``make gds`` in the working tree laid ``rnc_chip`` out from synthesis, at
the flows' pinned eight threads: the route (1,265 s) left 0 violations and
-0.998 ns of setup at global-route parasitics, ECO round 1 (812 s) left
-0.069 ns of hold, and round 2 (560 s) was clean. Utilization of the free
core (53.9%) and the lane bands (53.6%, 56.0%, 55.8%) are release 1.3's.

Sign-off
--------

``make signoff SIGNOFF_LEVELS="rnc_chip rnc_chip_rev2" SIGNOFF_ARGS=--record
SIGNOFF_JOBS=4 SIGNOFF_REV2_JOBS=4`` from a clean clone of commit dcc3b43
beside the project's parent folder, with its build link to the folder that
``make gds`` had filled (its ``flow`` step found the layout up to date in 0
s), built the revision 2 ECO (``rev2_flow``, 979 s), judged both parts and
wrote their views (``views`` 245 s and ``rev2_views`` 236 s, 17 of 17
read back on each), with no failed step:

.. list-table::
   :header-rows: 1

   * - part
     - verdict
     - own checks
     - sign-off time
   * - ``rnc_chip``
     - ``SIGNOFF PASS rnc_chip: 29 passed``
     - all passed, each fault case failing as it must; ``tm2_space`` 0 markers
     - 5,881 s
   * - ``rnc_chip_rev2``
     - ``SIGNOFF PASS rnc_chip_rev2: 30 passed``
     - all passed, each fault case failing as it must; ``rev2_tm2_space`` 0 markers
     - 6,634 s

Not applicable: ``rebuilt``, ``levels``, ``faults``, ``record`` (which
wrote the parts' rows of runs/signoff.csv), and ``frozen`` on
``rnc_chip``. Sign-off's ``drc`` ran the own deck on each GDS (item
``own/tm2_wide_space/TM2.bR``, 0 markers) beside the kit's main and extra
rules.

.. list-table:: Slack (ns), worst of every mode, setup / hold
   :header-rows: 1

   * - part
     - slow
     - typical
     - fast
   * - ``rnc_chip``
     - +0.204 / +0.186
     - +2.996 / +0.109
     - +3.588 / +0.052
   * - ``rnc_chip_rev2``
     - +0.202 / +0.187
     - +2.999 / +0.110
     - +3.590 / +0.052

The worst setup path of ``rnc_chip`` at the slow corner in ``func`` runs
inside lane 1 from ``offset[4]`` to ``coef_we`` (+0.204 ns), then from lane
0's ``host_we`` to lane 1's ``coef_wdata[0]`` (+0.238 ns).

.. list-table:: Layout figures
   :header-rows: 1

   * - figure
     - ``rnc_chip``
     - ``rnc_chip_rev2``
   * - cell area, wire length
     - 782,219 um2, 2,711,442 um
     - 782,946 um2, 2,715,666 um
   * - power at the workload (NC analog pads)
     - 74.12 mW (49.44)
     - 74.16 mW (49.44)
   * - static drop, worst rail
     - 3.26 mV
     - 3.27 mV
   * - ``clk`` insertion and skew, slow, ``func`` / ``shift``
     - 2.888, 0.372 / 2.901, 0.385 ns
     - 2.888, 0.372 / 2.909, 0.393 ns
   * - scan chains
     - 689 to 690 flops
     - 689 to 695 flops
   * - coverage, lines and branches
     - 99.59%, 98.60%
     - 99.59%, 98.62%
   * - ECO
     - -
     - 54 cells added (5 flops, 46 gates, 3 buffers), 91 nets changed, 139 routed again against a bound of 140, none moved, resized or removed

Both parts keep the ``ID`` values of releases 1.3 and 1.4 and were not cut;
no ``signoff run --release`` was made on them.
