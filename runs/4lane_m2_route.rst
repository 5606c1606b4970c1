Release 2.2: routing with the upper layers held
===============================================

Release 2.2 routes the nets that the metal-only patch changed on the
release 2.1 database (``build/rnc_chip_4lane_m2/5_1_connect.odb``, record
Release 2.2: patch). Nineteen nets changed their pins, four of them new
(``eco_m2_1`` to ``eco_m2_4``) and one renamed
(``u_core.u_csr.div_count[2]``, the spare flop's output). Thirteen of them
still had their release 2.1 wires, which the routing removes. None had
wiring on Metal5 or above. ``make 4lane-m2-route`` routes them,
``4lane-m2-finish`` writes the final views and ``4lane-m2-gds`` the sealed
and filled GDS (derivative/m2/layout.mk).

Method
------

The router moves neighbouring wires, so every other net is held. The
patched database is written as a DEF with the changed nets open
(``route_open.tcl``), and ``wires.py hold`` moves every other net, 58,050
of them with 882,015 shapes, into the special nets, each segment, patch and
via drawn as a special wire of the same shape. A separate session reads
that DEF, routes the open nets on Metal2 to Metal4 with the release's layer
adjustments (global route, then detailed route with 64 iterations and seed
1 on 6 threads), and writes its DEF (``route.tcl``). ``splice.tcl`` then
reads the patched database, removes the wires of the routed nets and
encodes theirs from that DEF as the DEF reader does, and
``wires.py compare`` holds the result against release 2.1's DEF: every held
net's shapes by layer, the supply wiring, and every shape on Metal5 and
above.

A held wire that runs over a spare cell's output pin leaves that pin no
access, and the router cannot clear such a short. ``route.sh`` therefore
routes in rounds. After each, a held net in a violation with a routed net
is released and routed again with the changed nets, on Metal2 to Metal4, as
long as it has no wiring on Metal5 or above.

Attempts
--------

The first routing session of the trial stopped at once on
``[ERROR DRT-0510] -top_routing_layer is deprecated``, and the layers are
now set by ``set_routing_layers`` ahead of the global route. The first try
on the patch stopped in the hold step with ``FAIL 1 nets change their
pins but are not listed as changed: scan_chain_0_51174``: the spare flop's
output net is renamed ``u_core.u_csr.div_count[2]``, so a net of release
2.1 that is gone and whose pins all lie on a changed net is now taken as
renamed.

A trial patch on a copy of release 2.1 (a spare inverter of cluster 21 on
``u_core.u_csr.div``, its output to the cluster's mux select, the mux
between the spare flop's output and a tie, the flop's data from the mux, 6
nets) routed in one session of 2 min 8 s once the other nets were held,
but the detailed route ended with two shorts::

    violation type: Short
        srcs: net:u_core.rd_data\[16\] net:h4_trial_d
        bbox = (912.8600, 881.8550) - (913.0600, 882.1450) on Layer Metal2

``u_core.rd_data[16]`` runs on Metal2 at x = 912.96 um straight over the
X pin of ``spare_21_mux`` (912.78 to 913.33 um), so every via to that pin
touches it. Metal1 as a routing layer did not help, since the pin's access
points are vias. This led to the rounds above, and the trial routed clean
after releasing ``u_core.rd_data[16]`` and ``_12677_``.

On the patch the first rounds also routed on Metal1. The router then
ran a new net across a Metal1 supply rail::

    violation type: Short
        srcs: net:VDD net:eco_m2_4
        bbox = (739.1200, 736.8800) - (739.2800, 737.3200) on Layer Metal1

Clearing it took the release of the held signal nets within 2 um of the
short, and the routing finished clean in three rounds with 11 nets
released, 2,528 um of wire and 292 vias. With Metal1 left to pin access, as
in the release's own routing, no supply short appeared and 4 nets were
released.

Rounds
------

Global route of the first round, judged before the detailed route::

    [INFO GRT-0018] Total wirelength: 2030 um
    [INFO GRT-0014] Routed nets: 16
    Metal2          283693           100            0.04%             0 /  0 /  0
    Metal3          487467           126            0.03%             0 /  0 /  0
    Metal4          698157             0            0.00%             0 /  0 /  0

Three changed nets keep a single pin (``spare_21_high`` and two tie nets
of the revision field) and need no route.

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
     - 19
     - 6 (shorts on the outputs of ``spare_21_mux``, ``spare_42_mux``, ``spare_43_mux``)
     - ``u_core.rd_data[16]``, ``u_core.u_csr.status_word[3]``, ``_30104_``
     - 1,700
     - 165
     - 417
   * - 2
     - 22
     - 1
     - ``_12677_``
     - 2,100
     - 223
     - 193
   * - 3
     - 23
     - 0
     - none
     - 2,120
     - 230
     - 70

The last round's router lines::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length on LAYER Metal2 = 726 um.
    Total wire length on LAYER Metal3 = 1112 um.
    Total wire length on LAYER Metal4 = 281 um.
    Total number of vias = 230.
    routing violations: 0, held nets in them: 0

The splice and the hold check::

    nets spliced: 23 (4 released), wire length 2120.4 um, vias 230
    [INFO ANT-0002] Found 0 net violations.
    layer        held, base    held, new  routed, base  routed, new
    Via1             196480       196480            84           87
    Metal2           308719       308719           149          193
    Via2             179717       179717            73          120
    Metal3           138807       138807            58          107
    Via3              24960        24960             5           23
    Metal4            20211        20211             3           14
    Via4               7400         7400             0            0
    Metal5             5600         5600             0            0
    held nets: 58046, with other wiring: 0; routed again: 19 changed, 4 released
    shapes on Metal5 and above, supply wiring included: 40915 in the base, 40915 in the new design
    PASS hold: held nets and every shape on Metal5 and above as in the base

The whole stage took 11 to 12 min, of which the three routing sessions
took 10 min. A second run from the same inputs wrote a byte-identical
database, so make went no further.
``make 4lane-m2-route-test`` shows the hold check failing on copies of the
routed DEF with one held segment moved by a track, a Metal5 wire added to
``_12754_`` and one cell moved.

Timing
------

The routed database was extracted by the release's ``flow/extract.tcl``
and reported one mode and corner a session (``report.tcl``, 20 to 30 s
each), with the same script run on release 2.1's final database and its
extraction for the base column. Slack in ns:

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
     - +0.321
     - +0.186
     - +0.186
     - +1.436 / +0.621
   * - func fast
     - +3.460
     - +3.460
     - +0.050
     - +0.050
     - +5.683 / +0.212
   * - bist slow
     - +0.322
     - +0.321
     - +0.186
     - +0.186
     - +1.436 / +0.621
   * - bist fast
     - +3.195
     - +3.195
     - +0.050
     - +0.050
     - +5.683 / +0.212
   * - capture slow
     - +3.212
     - +3.212
     - +0.186
     - +0.186
     - +3.853 / +0.621
   * - capture fast
     - +6.614
     - +6.615
     - +0.050
     - +0.050
     - +6.855 / +0.212
   * - shift slow
     - +3.212
     - +3.212
     - +0.186
     - +0.186
     - +3.853 / +0.622
   * - shift fast
     - +6.614
     - +6.615
     - +0.050
     - +0.050
     - +6.855 / +0.212

No path through a routed net is the worst of its mode. The worst setup
path through them starts on the released net ``_30104_`` (+1.448 ns in
release 2.1), and the worst hold paths are those of the released
``u_core.rd_data[16]`` (+0.604 ns at the slow corner before). Of the new
paths, the spare flop's data (``eco_m2_1``) has +5.118 ns of setup and
+0.423 ns of hold at the fast corner, and the count bit's own output
(``div_count[2]``) +0.263 ns of hold, so no hold path needs delay cells.
The worst path of the design, 1 ps slower at the slow corner, passes
through no routed net.

Final views and GDS
-------------------

``finish.tcl`` writes the routed database as it stands (the fill cells of
release 2.1 stay, no cell is added, ``check_placement`` clean), its DEF,
both netlists and the typical extraction, in 26 s. The DEF is streamed by
the release's ``flow/stream.py`` (12 s, 408,787 signal vias against
408,736) and ``fill.py`` adds release 2.1's seal ring and fill (95 s). The
fill of Activ, GatPoly, Metal5, TopMetal1 and TopMetal2 is copied as placed.
On Metal1 to Metal4 every release 2.1 square within 0.42 um of added
wiring is dropped, and the pockets that the dropped squares and removed
wires leave are filled again by the passes of the release's fill script:

.. list-table::
   :header-rows: 1

   * - layer
     - squares in 2.1
     - dropped
     - added
     - changed wiring (um2)
     - density in the 5 um window, 2.1 / 2.2
   * - Metal1
     - 93,727
     - 0
     - 0
     - 1.5
     - 32.1% / 32.1%
   * - Metal2
     - 240,747
     - 127
     - 64
     - 161.2
     - 27.9% / 26.5%
   * - Metal3
     - 264,350
     - 293
     - 108
     - 239.9
     - 31.1% / 29.1%
   * - Metal4
     - 179,888
     - 55
     - 61
     - 64.2
     - 30.5% / 25.7%

The fill lost 192 um2 on Metal2, 355 um2 on Metal3 and 237 um2 on Metal4,
at most 0.06% of one of the kit's 800 x 800 um density windows.

The kit's DRC deck, density aside, ran on a clip of the changed region
with 10 um of margin (``make 4lane-m2-drc-clip``, 238 x 228 um) in release
2.1 and in release 2.2 (about 6 min each). The clip's own edges give the
same markers in both::

    markers: 1525 in the base clip, 1525 in the new clip, 0 gone
    PASS drc_clip: no marker of the new clip that the base clip lacks

With a Metal2 square placed 0.1 um beside the new wiring the comparison
fails (``make 4lane-m2-drc-clip-test``)::

    FAIL drc_clip: 3 markers only in the new clip: M2.b 2, M2.d 1

Open
----

- The whole GDS, LVS, antennas, the frozen layers and the mask list are
  judged by sign-off (Release 2.2: sign-off), not by this stage. The four released nets are
  routed again on Metal2 to Metal4 and count among the nets whose wiring
  changed.
- The extraction runs the release's script, which sets its session to 8
  threads from the release's settings. Extraction ran on one thread (22 s,
  user time equal to wall time).
