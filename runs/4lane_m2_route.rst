Release 2.2: routing with the upper layers held
===============================================

Release 2.2 routes the nets that the metal-only patch changed on the
release 2.1 database (``build/rnc_chip_4lane_m2/5_1_connect.odb``, record
Release 2.2: patch). 53 nets changed their pins, 11 of them new
(``eco_m2_1`` to ``eco_m2_11``) and five renamed (the spare flops' outputs
``u_core.u_csr.div_count[2]`` and ``u_core.u_lattice.lshift[0]`` to
``[3]``). Forty of them still had their release 2.1 wires, which the routing
removes. None had wiring on Metal5 or above. ``make 4lane-m2-route`` routes
them, ``4lane-m2-finish`` writes the final views and ``4lane-m2-gds`` the
sealed and filled GDS (derivative/m2/layout.mk).

Method
------

The router moves neighbouring wires, so every other net is held. The
patched database is written as a DEF with the changed nets open
(``route_open.tcl``), and ``wires.py hold`` moves every other net, about
58,000 of them, into the special nets, each segment, patch and via drawn as
a special wire of the same shape. A separate session reads that DEF, routes
the open nets on Metal2 to Metal4 with the release's layer adjustments
(global route, then detailed route with 64 iterations and seed 1 on 6
threads), and writes its DEF (``route.tcl``). ``splice.tcl`` then reads the
patched database, removes the wires of the routed nets and encodes theirs
from that DEF as the DEF reader does, and ``wires.py compare`` holds the
result against release 2.1's DEF: every held net's shapes by layer, the
supply wiring, and every shape on Metal5 and above.

A held wire that runs over a spare cell's output pin leaves that pin no
access, and the router cannot clear such a short. ``route.sh`` therefore
routes in rounds. After each, a held net in a violation with a routed net
is released and routed again with the changed nets, on Metal2 to Metal4, as
long as it has no wiring on Metal5 or above.

Attempts
--------

The first routing session of the trial stopped at once on
``[ERROR DRT-0510] -top_routing_layer is deprecated``, and the layers are
now set by ``set_routing_layers`` ahead of the global route. A trial patch
on a copy of release 2.1 (a spare inverter of cluster 21 on
``u_core.u_csr.div``, its output to the cluster's mux select) routed once
the other nets were held, but the detailed route ended with two shorts::

    violation type: Short
        srcs: net:u_core.rd_data\[16\] net:h4_trial_d
        bbox = (912.8600, 881.8550) - (913.0600, 882.1450) on Layer Metal2

``u_core.rd_data[16]`` runs on Metal2 straight over the X pin of
``spare_21_mux``, so every via to that pin touches it. This led to the
rounds above. Routed on Metal1 too, a new net crossed a Metal1 supply rail
(``srcs: net:VDD net:eco_m2_4``), so Metal1 is left to pin access as in the
release's own routing.

The first patch with the ``CTRL.LSHIFT`` samples moved the load of
``forget_shift[1]`` off ``_00280_``, the register of ``CTRL.LSHIFT`` bit 1,
and the hold step stopped::

    _00280_: pins 5 -> 4, base wiring Metal2 6 Metal3 8 Metal4 7 Metal5 1 Via1 5 Via2 5 Via3 7 Via4 2
    FAIL changed net _00280_ has wiring on Metal5 Via4 in .../base.def; routed again on Metal1 to Metal4 it would change those masks

The patch stage now keeps the pins of every net wired on Metal5 and stops
if it would change one, and ``forget_shift[1]`` takes its sample at its own
D pin.

The next patch gave each sample mux its select from the nearest net of the
accept enable's buffer tree. It routed clean, but the slow corner failed
setup in ``func`` and ``bist``::

    func slow: setup -0.477 ns (tns -4.276), hold 0.186 ns (tns 0.000)
    func slow setup through routed nets: -0.477 ns at _13245_, the worst path of the design (-0.477 ns)

The tree is the end of the design's worst path (``u_seq.state[0]`` to
``ref_stage[33]``, +0.322 ns in release 2.1). Two muxes loaded the gate that
computes the enable (``_48025_``, 0.070 pF, 0.936 ns) and one a leaf of
the worst path's branch 300 um away, so ``x_ref`` registers and the sample
of bit 0 missed by up to 0.477 ns. The
muxes now take the enable through ``spare_42_buf``, fed from ``net11577``,
a branch two buffers down that leaves the worst path's branch alone.

Rounds
------

Global route of the first round, judged before the detailed route::

    [INFO GRT-0018] Total wirelength: 8560 um
    [INFO GRT-0014] Routed nets: 45
    Metal2     Vertical       864383        283693          67.18%
    Metal3     Horizontal    1022522        487467          52.33%
    Metal4     Vertical       869933        698157          19.75%

Eight changed nets keep a single pin (five spare tie nets, two tie nets of
the revision field and ``_01743_``) and need no route.

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - violations left
     - held nets released
     - wire (um)
     - vias
     - time (s)
   * - 1
     - 53
     - 14 (shorts on spare outputs)
     - 8
     - 7,474
     - 618
     - 685
   * - 2
     - 61
     - 1
     - 1
     - 8,070
     - 699
     - 168
   * - 3
     - 62
     - 0
     - none
     - 8,074
     - 701
     - 92

The nine released nets are ``_12677_``, ``_16310_``, ``_30104_``,
``net16396``, ``u_core.rd_data[16]``, ``u_core.u_csr.status_word[3]``,
``u_core.u_seq.map_error[2]``, ``u_core.u_seq.ref_stage[34]`` and
``clknet_5_8__leaf_u_core.g_lane[3].lane_clk_tile_1_1``, a leaf net of
lane 3's clock beside ``spare_51_mux``. It keeps its driver and sinks, so
the clock tree's cells and sinks are unchanged. The last round's router
lines::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length on LAYER Metal2 = 2193 um.
    Total wire length on LAYER Metal3 = 3756 um.
    Total wire length on LAYER Metal4 = 2123 um.
    Total number of vias = 701.
    routing violations: 0, held nets in them: 0

The splice and the hold check::

    nets spliced: 62 (9 released), wire length 8074.4 um, vias 701
    [INFO ANT-0002] Found 0 net violations.
    layer        held, base    held, new  routed, base  routed, new
    Via1             196318       196318           246          253
    Metal2           308500       308500           368          561
    Via2             179552       179552           238          377
    Metal3           138665       138665           200          345
    Via3              24937        24937            28           71
    Metal4            20195        20195            19           50
    Via4               7400         7400             0            0
    Metal5             5600         5600             0            0
    held nets: 58014, with other wiring: 0; routed again: 53 changed, 9 released
    shapes on Metal5 and above, supply wiring included: 40915 in the base, 40915 in the new design
    PASS hold: held nets and every shape on Metal5 and above as in the base

The whole stage took 16 min on a machine shared with other runs, of which
the three routing sessions took 15 min. ``make 4lane-m2-route-test`` shows
the hold check failing on copies of the routed DEF with one held segment
moved by a track, a Metal5 wire added to ``_00279_`` and one cell moved.

Timing
------

The routed database was extracted by the release's ``flow/extract.tcl``
and reported one mode and corner a session (``report.tcl``). Release 2.1's
slow ``func`` column comes from the same report on its final database and
extraction, and its other columns are those of that database in the first
release 2.2 record. Slack in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 2.1
     - setup 2.2
     - hold 2.1
     - hold 2.2
     - worst through routed nets, setup / hold
   * - func slow
     - +0.322
     - +0.311
     - +0.186
     - +0.186
     - +0.851 / +0.542
   * - func fast
     - +3.460
     - +3.460
     - +0.050
     - +0.050
     - +5.675 / +0.173
   * - bist slow
     - +0.322
     - +0.311
     - +0.186
     - +0.186
     - +0.851 / +0.542
   * - bist fast
     - +3.195
     - +3.195
     - +0.050
     - +0.050
     - +5.675 / +0.173
   * - capture slow
     - +3.212
     - +3.210
     - +0.186
     - +0.186
     - +3.520 / +0.542
   * - capture fast
     - +6.614
     - +6.614
     - +0.050
     - +0.050
     - +6.706 / +0.173
   * - shift slow
     - +3.212
     - +3.210
     - +0.186
     - +0.186
     - +3.520 / +0.542
   * - shift fast
     - +6.614
     - +6.614
     - +0.050
     - +0.050
     - +6.706 / +0.173

No path through a routed net is the worst of its mode. The worst setup path
through them runs through ``net11577`` and the sample buffer to a sample
flop (+0.851 ns), and the worst hold path is that of the released
``u_core.u_seq.ref_stage[34]``. The worst path of the design is release
2.1's (``u_seq.state[0]`` to ``ref_stage[33]``) and passes through no
routed net. It is 11 ps slower, from coupling on its nets
(``_47595_`` 0.033 to 0.034 pF), so no hold or setup path needs delay
cells.

Final views and GDS
-------------------

``finish.tcl`` writes the routed database as it stands (the fill cells of
release 2.1 stay, no cell is added, ``check_placement`` clean), its DEF,
both netlists and the typical extraction, in 18 s. The DEF is streamed by
the release's ``flow/stream.py`` (9 s, 408,908 signal vias) and ``fill.py``
adds release 2.1's seal ring and fill (85 s). The fill of Activ, GatPoly,
Metal5, TopMetal1 and TopMetal2 is copied as placed. On Metal1 to Metal4
every release 2.1 square within 0.42 um of added wiring is dropped, and the
pockets that the dropped squares and removed wires leave are filled again
by the passes of the release's fill script:

.. list-table::
   :header-rows: 1

   * - layer
     - squares in 2.1
     - dropped
     - added
     - changed wiring (um2)
     - density in the changed window, 2.1 / 2.2
   * - Metal1
     - 93,727
     - 0
     - 0
     - 3.9
     - 33.8% / 33.8%
   * - Metal2
     - 240,747
     - 463
     - 247
     - 479.5
     - 27.4% / 25.7%
   * - Metal3
     - 264,350
     - 1,102
     - 448
     - 792.4
     - 32.4% / 29.9%
   * - Metal4
     - 179,888
     - 310
     - 111
     - 528.9
     - 25.5% / 23.5%

Open
----

- The whole GDS, LVS, antennas and DRC are judged by sign-off, not by this
  stage, and the clip DRC (``make 4lane-m2-drc-clip``) was not run on this
  layout. Its clip would now span the changed region from the south of
  ``csr`` to the lattice engine.
- The own clock report (``make clock-report`` in the copy, on
  ``6_final.odb`` and its extraction) passed every case with release 2.1's
  figures despite the rerouted lane 3 leaf: ``clk`` insertion 3.182 ns,
  skew 0.392 ns in ``func`` and 0.501 ns in ``shift`` and ``capture`` at
  the slow corner.
