ECO in rounds
=============

The ECO stage of b346cc6 ran one round: repair on the scaled extraction of
the detailed route, legalization of the changed cells, routing of their
nets, antenna repair. This record gives why one round was not enough,
what the rounds of 07c5652 change, and the trial rounds that led there.

One round, b346cc6
------------------

Own report (``flow/eco_report.tcl``) on the extraction of that round's
database, and ``signoff run signoff/rnc_chip.toml --only
slack,electrical`` on the same database, after finish and GDS::

    own:      violations: slew 2, capacitance 3, fanout 2, output pads 30
    sign-off: PASS slack 78 of 78 items; setup_slack_ns=0.62402 hold_slack_ns=0.001437
              fail slew/func/slow_1p08V_125C: 2 pins over; worst wire15510/A 3.325 ns (at most 2.507),
                   _70696_/Y 3.322 ns (at most 2.507)
              fail capacitance/func/slow_1p08V_125C: 3 pins over; worst _46157_/Y 332.5 fF (at most 300),
                   u_core.g_lane[0].u_lane.aux_b[12]$_DFFE_PN0P_/Q 310.9 fF (at most 300)

The two agree pin for pin. The own report's two fanout violators count
antenna diodes (``wire15506/X`` drives 7 clock gates and 14 diodes), which
sign-off counts as load and not as fanout; the report now leaves them out
of the fanout count. Causes, read from the database:

- ``wire15510`` is a buffer that the repair put on the net of
  ``_70696_`` (``sg13g2_o21ai_1``); legalization moved it 242 um (``max
  displacement 242.0 u``), so the ``o21ai_1`` drives a long wire at 3.32
  ns of slew. The repair estimated that net from its global route before
  the move, and only the next extraction shows it.
- ``_56622_`` (``and2_1``) drives one load 700 um away; ``_46157_``
  (``inv_1``) and the lane flop drive loads 700 to 770 um away. A second
  round by hand (below) showed that ``repair_design`` leaves such drivers
  unchanged on the extraction.
- The hold endpoint at +0.0014 ns is lane 0's history macro
  ``A_ADDR[8]``, driven over 770 um from its flop to the buffer at the
  macro pin.

Trial rounds by hand
--------------------

Rounds run by hand with the scripts of 07c5652 in a scratch build, each on
the extraction of the round before (``flow/eco_report.tcl`` figures):

.. list-table::
   :header-rows: 1

   * - round
     - repair
     - result on its own extraction
   * - 2, on the b346cc6 round
     - 11 buffers, 1 resized, 1 hold buffer; 13 cells, 24 nets routed
     - setup met (+0.624 ns), hold +0.057 ns, slew 0, capacitance 3
       (``_56622_/X`` 312 fF, ``aux_b[12]`` Q 311 fF, ``coef_rdata[19]`` Q
       302 fF)
   * - 3, with the drive-2 step
     - ``repair_design`` changed nothing; 3 drivers to drive 2; 3 cells,
       15 nets routed, 0 routing and antenna violations
     - clean: setup +0.625 ns, hold +0.057 ns, slew 0, capacitance 0,
       fanout 0

The first trial of round 2 stopped in ``repair_design`` with RSZ-0074
(``Failed to build tree from global routes for pin '_52145_/Y' and net
'_17368_' ... found route to 1 pins, expected 2``), after EST-0026 on
the input pins of six cells that round 1 had resized. A fresh
``pin_access`` and ``global_route`` gave the same warnings and the same
stop, so later rounds estimate the nets they change from placement.

Rounds in make eco, a916983
---------------------------

``make eco`` in the worktree of the fourth whole sign-off (commit a916983,
detailed route of a85511b reused, see that record), ``ECO_ROUNDS`` 3:

.. list-table::
   :header-rows: 1

   * - step
     - repair and routing
     - own report on its extraction
   * - routed (``5_3_report_route``)
     - -
     - setup -0.825 ns, hold -0.045 ns, slew 28, capacitance 37
   * - round 1, 1,021 s
     - 36 buffers and 31 resized by ``repair_design``, 14 hold buffers,
       3 drivers to drive 2; 91 cells, 198 nets routed; 42 diodes; 0
       routing and antenna violations; largest legalization move 242 um
     - setup +0.625 ns, hold +0.0014 ns, slew 2 (``wire15510/A`` 3.346
       ns), capacitance 2 (``_46157_/Y`` 332 fF, ``aux_b[12]`` Q 311 fF)
   * - round 2, 1,332 s
     - 11 buffers and 1 resized, 1 hold buffer, 1 driver to drive 2; 14
       cells, 30 nets routed; 11 diodes in two antenna passes; 0 routing
       and antenna violations; largest move 185 um
     - clean: setup +0.624 ns, hold +0.057 ns, slew 0, capacitance 0,
       fanout 0 (without diodes)

The rounds stopped after round 2 (state ``clean``). Round 1 took 1,021 s
against 1,949 s for the single round of b346cc6, which routed twice more
after antenna passes that found nothing. Round 1's drive-2 step acted on
three other drivers than the two that came out over, because inside the
round the changed nets are still estimated; the next round's extraction
caught them.
