Release 2.2: routing with the upper layers held
===============================================

The 19 nets whose connections the patch changed (runs record Release 2.2:
the metal-only patch and its connection) were routed on Metal1 to Metal4
with every other net of release 2.1 held, by ``make 4lane-m2-route``
(derivative/m2/route.sh, 6 threads). The router moves the wires of
neighbouring nets, and it stops on wires marked fixed, so the session reads
a DEF in which every other net is a special net whose wires are special
wiring, routes the nets left regular, and the stage splices their wiring
into the patched database.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - outcome
     - cause and fix
   * - trial patch (a spare inverter and a tie move), ``detailed_route -top_routing_layer Metal4``
     - stopped at once with ``[ERROR DRT-0510] -top_routing_layer is deprecated``
     - the layers are set by ``set_routing_layers -signal Metal1-Metal4`` ahead of global routing
   * - trial patch, held nets special
     - 6 nets routed, no violation, held nets unchanged
     - the method stands
   * - the patch, first try
     - the stage's comparison stopped: ``FAIL 1 nets change their pins but are not listed as changed: scan_chain_0_51174``
     - the spare flop's output net is renamed ``u_core.u_csr.div_count[2]``, so a net of release 2.1 that is gone and whose pins all lie on a changed net is taken as renamed
   * - the patch, second try
     - 5 violations after round 1: shorts of three routed spare outputs with held Metal2 wires over their pins, and one with a VDD rail, which the stage then tried to release and stopped
     - A held net in a violation is released and routed again, but a supply rail cannot be. Where a routed net shorts to a rail, the held signal wires within 2 um of the short are released instead. Clean after round 3, with 11 nets released.
   * - the patch, as built by make (the run signed off)
     - clean after round 3, with 4 nets released
     - The routing layers now come from the flow's settings (route.tcl as committed). Round 1 took other paths and met no rail.

Run signed off
--------------

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - violations
     - held nets released for the next round
     - time
   * - 1
     - 19
     - 6
     - 3 (``_30104_``, ``u_core.rd_data[16]``, ``u_core.u_csr.status_word[3]``)
     - 417 s
   * - 2
     - 22
     - 1
     - 1 (``_12677_``)
     - 193 s
   * - 3
     - 23
     - 0
     - none
     - 70 s

The four released nets had no wiring on Metal5 or above (the stage stops on
one that has). Wire length of the 23 routed nets is 2,120 um (Metal2 726,
Metal3 1,112, Metal4 281 um) with 230 vias, and none on Metal5 or above.
The stage's comparison with release 2.1's DEF::

    held nets: 58046, with other wiring: 0; routed again: 19 changed, 4 released
    shapes on Metal5 and above, supply wiring included: 40915 in the base, 40915 in the new design
    PASS hold: held nets and every shape on Metal5 and above as in the base

``make 4lane-m2-route-test`` failed that comparison, as it must, on copies of
the routed DEF with a held net's segment moved by a track, a Metal5 wire on
a changed net and a cell moved.

Timing after routing
--------------------

The routed database was extracted and timed one mode and corner a session
(``make 4lane-m2-timing``). Every figure equals release 2.1's, and no path
through a routed net is the worst:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - worst setup through a routed net
     - hold (ns)
     - worst hold through a routed net
   * - func, bist slow
     - +0.321
     - +1.436 (``_30104_``)
     - +0.186
     - +0.621 (``rd_data[16]``)
   * - func fast
     - +3.460
     - +5.683
     - +0.050
     - +0.212
   * - capture, shift slow
     - +3.212
     - +3.853 (``net13322``)
     - +0.186
     - +0.621
   * - capture, shift fast
     - +6.615
     - +6.855
     - +0.050
     - +0.212

No hold repair was needed, so no spare buffer is used as delay.

Layout
------

The stream of the final DEF took 12 s and the fill 95 s
(derivative/m2/fill.py). The fill of Activ, GatPoly, Metal5 and the top
metals and the seal ring are copied from release 2.1's GDS. On Metal1 to
Metal4 each fill square within the fill spacing of a changed wire is taken
out and the freed area filled again. The density in the window around the
changed wiring went from 27.9 to 26.5% on Metal2, 31.1 to 29.1% on Metal3
and 30.5 to 25.7% on Metal4.

``make 4lane-m2-drc-clip`` ran the kit's deck, density aside, on the same
clip of both releases around the change. Its markers all come from the
clip's cut edges::

    markers: 1525 in the base clip, 1525 in the new clip, 0 gone
    PASS drc_clip: no marker of the new clip that the base clip lacks

The whole GDS is judged by sign-off's drc check (Release 2.2: sign-off).
