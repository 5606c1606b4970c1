Release 2.1
===========

Release 2.1 is the derivative's tape-out base. ``signoff run
signoff/rnc_chip_4lane.toml --release -j 6 --out build/signoff/release_2_1``
ran on a clean clone of commit 482ae8c, beside the project's parent folder
so that the lock check could compare the locked files, with its build
folder linked to the one in which the eighth whole sign-off had built and
judged the derivative at that commit. It started once that run's own
sign-off of the derivative had passed, and ran beside the rest of it.
Verdict::

    SIGNOFF PASS rnc_chip_4lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars held and nothing was open. ``lock`` passed, ``goals``
passed 4 of 4 (update 7,272 of at most 20,000 cycles, output latency 927
of 1,500, BIST 5,129 of 5,999, and the die goal), and ``record`` compared
20 items with the rows that release 2.1's recording run had written to
runs/signoff.csv. The run took 3,571 s.

The views of release 2.1 are those that ``make 4lane-views`` wrote and read
back from this database in the same ``make signoff`` run (17 of 17): the
sealed, filled GDS, the LEF abstract, Liberty models of ``func`` and
``bist`` at the slow, typical and fast corners, the netlist with and
without supply pins, SPEF at each corner and the SDC of each mode. They are
build outputs and are not committed.

Setup path at the slow corner
-----------------------------

Release 2.1's worst setup path at the slow corner runs from
``u_seq.state[0]`` to ``u_seq.ref_stage[33]`` with +0.322 ns. Release
2.0's worst, +0.662 ns, was another path (lane 1's ``aux_a[2]``, which has
+2.683 ns in release 2.1). On release 2.0 the same path from ``state[0]``
had +2.568 ns, so it lost 2.246 ns. ``state[0]`` is the one-hot bit of the
clear state, and ``ref_stage[33]`` is bit 9 of the slot 1 reference word,
loaded by that slot's write enable.

Both databases were read in openroad at one corner as sign-off reads them:
the slow Liberty of the standard cells, IO cells and both SRAMs, the
``func`` constraints with propagated clocks and on-chip variation, and the
slow SPEF of each database's own sign-off extraction. Release 2.1 is
``build/rnc_chip_4lane/6_final.odb`` (layout of fc842d0), and release 2.0 is
the routed database of ce0c44e with the SPEF of its release run
(``build/signoff/release_2_0``). Both reproduce the sign-off slacks to the
picosecond. The path from ``report_checks -format full_clock_expanded``
(fanout, load in fF, slew, delay, arrival)::

    release 2.0
     4   80.707    0.514    0.677    3.667 ^ u_core.u_seq.state[0]$_DFF_PN1_/Q (sg13g2_sdfrbpq_1)
     2  136.382    0.742    0.862    4.534 v _79665_/Y (sg13g2_inv_1)
     7   50.354    0.266    0.376    7.649 v place11433/X (sg13g2_buf_1)
                                     2.568   slack (MET)
    release 2.1
     6  182.899    1.151    1.129    4.163 ^ u_core.u_seq.state[0]$_DFF_PN1_/Q (sg13g2_sdfrbpq_1)
     3  142.869    0.934    1.240    5.407 v _79467_/Y (sg13g2_inv_1)
     5  193.075    0.506    0.509    9.225 v place11099/X (sg13g2_buf_2)
                                     0.322   slack (MET)

.. list-table:: ``state[0]`` to ``ref_stage[33]``, ``func``, slow corner (ns)
   :header-rows: 1

   * - part of the path
     - release 2.0
     - release 2.1
     - change
   * - launch clock at ``state[0]``
     - 2.990
     - 3.034
     - +0.044
   * - ``state[0]`` clock to output, with its net
     - 0.682 (81 fF)
     - 1.133 (183 fF)
     - +0.451
   * - inverter, NOR2 and NAND2 across the core
     - 2.111
     - 2.814
     - +0.703
   * - decode of the slot 1 write enable
     - 1.489 (5 cells)
     - 1.735 (5 cells)
     - +0.246
   * - enable buffers to the last gate
     - 0.797 (2 buffers)
     - 1.547 (4 buffers)
     - +0.750
   * - last gate to ``D``
     - 0.219
     - 0.227
     - +0.008
   * - required time (capture clock, pessimism removal, setup)
     - 10.856
     - 10.811
     - -0.045
   * - slack
     - +2.568
     - +0.322
     - -2.246

The registers did not move apart. ``state[0]`` lies at (1422, 1170) um in
release 2.0 and (1425, 1151) um in release 2.1, and ``ref_stage[33]`` at
(484, 924) and (479, 928) um. Summed from cell to cell, the path is 1,314 um
long against 1,373 um. It crosses the core in both releases because
``state[0]`` sits beside the clear-address counter, which takes most of its
loads, while the decode of the stage write enables lies 600 to 750 um west,
beside ``rx_slot``. The path holds 13 cells between the registers (4 of them
buffers) against 11 (3 buffers), and 3,270 um of routed wire against 2,337
um.

Most of the loss comes from three changes. The output net of ``state[0]`` is
the same 542 um run on Metal3 to a scan input in lane 0, but in release 2.1
two lane-bound nets run beside it, so its coupling capacitance rose from 10
fF to 130 fF. Sign-off times coupling as capacitance to ground. The
``sdfrbpq_1`` then hands a 1.15 ns slew to the inverter that drives the 670
um net west, which also slows the next two gates. Second, the slot 1 write
enable drives 97 pins, 48 of them at ``mic_stage``, 600 to 1,100 um east of
the rest. In release 2.0 the placement repair gave the east trunk its own
branch at the enable gate. In release 2.1 the trunk and the west branch
share one ``buf_2``, whose net is 783 um long (193 fF), and the west
registers sit two buffers deeper. Third, the new synthesis maps the enable
decode into a slower chain (a NAND4 and a NOR2B, each with 8 loads).

The clock and the setup time cost 0.09 ns. The launch arrives 44 ps later,
and ``state[0]`` now hangs on a leaf buffer of the tree, where release 2.0
had given it a far-sink buffer in the ECO round. At the late and early
derates the capture leaf runs 0.43 ns ahead of the launch leaf (0.34 ns in
release 2.0), before 0.19 ns of pessimism removal. With placement parasitics
instead of the extraction, the path has +2.190 ns on release 2.0's database
and +1.221 ns on release 2.1's. About 0.97 ns of the loss thus comes from
the netlist and its buffering, and about 1.28 ns from routing, mostly the
coupling on ``state[0]``. The flow's setup repair works with a margin of 0,
so it leaves a met path as it is.

The next base-layer revision should upsize the launch. Swapping cells on
release 2.1's extracted wires gives +1.043 ns on this path with ``state[0]``
as ``sg13g2_sdfrbpq_2``, and the design's worst setup is then +0.686 ns
(``lat_host_rdata[7]``), above release 2.0's +0.662 ns. With its inverter
``_79467_`` as ``sg13g2_inv_4`` as well, the path has +1.742 ns. Both cells
are wider than the present ones (17.28 against 16.80 um, 2.88 against 1.44
um), so they need new base layers. The flow can fix the flop's size before
the clock tree, or give its setup repair a margin that reaches this path
(about 0.7 ns) so that the resizer upsizes both. Two further steps help
less. If the ref-side and mic-side write enables of each slot come from
separate gates, the east trunk no longer loads the west branch. A ``buf_8``
at the shared root, a rough stand-in for that split, gave 0.1 ns once the
launch was upsized. A placement region for ``state[0]`` alone does not help.
Moving it and its inverter to the other state flops at (830, 1120) um lost
0.22 ns with placement parasitics, because the clear-address counter stays
in the east. Useful skew is limited to the 0.43 ns gap between the two
leaves and would move every path launched from that branch of the tree, so
it is not proposed.

These figures are estimates. The cells were swapped in place on the routed
and extracted wires, without re-placement, re-routing or a fast corner. Hold
from ``state[0]`` at the slow corner goes from +1.243 ns to +0.924 ns with
both cells upsized. Nothing was rebuilt.
