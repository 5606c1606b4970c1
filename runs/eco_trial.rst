ECO stage, trial on the second sign-off's routed database
=========================================================

The second whole sign-off (eb64333) missed hold at the lattice SRAM's
``A_DIN[19]`` and slew and capacitance on a few nets, because the global
route stage repaired them on estimated parasitics. The ECO stage
(``flow/eco.tcl``, commit eacf710 with 10% slew and capacitance margins)
was run on that run's ``5_2_route.odb`` in a scratch build folder, and its
result was judged with ``flow/eco_report.tcl`` on a fresh extraction
before and after.

An earlier attempt had extracted and repaired in one session, and its
detailed route stopped on the wires that it read back::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(622.84, 1209.88) end=(624, 1192.2), layer Metal2 on net net12341

The extraction rewrites the wires of the session it runs in, so the stage
now extracts in a session of its own (``flow/extract.tcl``) and reads the
SPEF into the repair session. No DRT-1010 came up.

What the ECO did::

    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 16 buffers in 31 nets.
    [INFO RSZ-0046] Found 20 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold cells, test_mode 0: 16
    hold cells, test_mode 1: 0
    eco cells: 37 new, resized or moved; nets to route: 75
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0001] Found 0 pin violations.
    routing violations: 0

The detailed route ran three times (the first route and two antenna
rounds), at about 15 minutes each, most of it pin access.

.. list-table::
   :header-rows: 1

   * - figure, extracted, both corners loaded
     - routed
     - after the ECO
   * - setup WNS
     - 0
     - 0
   * - hold, ``test_mode`` 0
     - -0.075 ns (TNS -0.083)
     - +0.005 ns
   * - hold, ``test_mode`` 1
     - -0.075 ns (TNS -0.083)
     - +0.038 ns
   * - slew violators
     - 6
     - 0
   * - capacitance violators
     - 16
     - 3
   * - fanout violators
     - 1
     - 0
   * - output pads over their own limits (board load, judged by their tables)
     - 30
     - 30

The nets over their limits before the ECO were long nets with weak
drivers. The worst twelve are driven by ``sg13g2_buf_1`` repair buffers
and ``sg13g2_and2_1`` or ``sg13g2_inv_1`` gates placed between lane 2's
macros (x 1,220 to 1,310 um, y 660 to 900 um), and reach gates in the band
of lanes 0 and 1 (y 1,370 to 1,440 um), 640 to 990 um of half-perimeter
away. For example::

    place13159/X  net13158  driver sg13g2_buf_1    loads 2  hpwl 963.2 um
    _131662_/X    _050182_  driver sg13g2_and2_1   loads 1  hpwl 745.0 um

The global-route estimates had put these nets under the limits that the
repair applied, with its 20% margin. On the extraction the ECO buffered or
resized them, except three nets that it judged on its own estimates after
touching them (0.305 to 0.337 pF against 0.3 pF). The stage therefore
takes a 25% capacitance margin and a 20% slew margin. The hold repair
stopped short of its 0.05 ns margin (RSZ-0064) but left no negative
endpoint.

Not run here: the sign-off command on the ECO result, which comes with the
next whole run of the flow.
