Stricter antenna deck on the GDS
================================

The kit's antenna deck passes a gate whose net has a diode anywhere,
although a diode that only a higher metal joins does not protect the gate
while the lower metals are etched. The sign-off antenna check and the
router's own check read the routed database, not the GDS. A copy of the
kit's deck that counts no diode was run on the sealed, filled GDS of the
second whole sign-off (eb64333), with the kit's KLayout in batch mode::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=rnc_chip -rd report=antenna.lyrdb

It took 31 minutes. Every marker is the cumulative rule Ant.b (limit 200),
on two nets, each marker repeated on every metal above the one where the
sum first passes the limit.

.. list-table::
   :header-rows: 1

   * - gate polygons
     - place (um)
     - ratio of the first metal over the limit
     - cumulative ratio
   * - 2
     - 1,429.6, 737.8 (between lane 2's macros)
     - Metal3 198.4
     - 200.7
   * - 3
     - 637.2, 1,597.2 (beside the lattice macro's pins)
     - Metal4 160.9
     - 200.6

The kit's own deck passes both nets, since each has a diode. The strict
copy counts them 0.3% over the limit, and no other gate of the chip passes
200. They stay listed among the open items of the README. The deck is not
part of ``make signoff``, and it was run on this one GDS.

Release 1.0 and revision 2
--------------------------

``make antenna-strict GDS=<layout>`` makes the same stricter copy at run
time in ``build/antenna/<name>/``, runs it on one thread and summarizes the
report (``scripts/antenna_strict.sh``). The deck puts the ratios on each
marker as values, such as ``m3_ratio`` for the layer's own ratio and
``sum_m1_m3`` for the cumulative ratio up to Metal3, and the ratios in the
table above are those values. The target was run on the GDS of release 1.0,
rebuilt by the flow of c55d81c, and on the GDS of revision 2, both at once
and beside a sign-off run::

    make antenna-strict GDS=build/rnc_chip/6_final.gds
    make antenna-strict GDS=build/rnc_chip_rev2/6_final.gds

Neither layout has a marker. Both summaries end in
``ANTENNA: 0 markers, 0 places over a ratio limit, 0 markers without a ratio``.

.. list-table::
   :header-rows: 1

   * - database
     - run time
     - markers per rule
     - worst cumulative ratio
   * - release 1.0 (flow of c55d81c)
     - 1,491 s
     - 0 on each of the 31 rules
     - 199.2 at 798.1, 406.4
   * - revision 2
     - 1,495 s
     - 0 on each of the 31 rules
     - 199.2 at 798.1, 406.4

A report without markers carries no ratio, so the worst ratios come from a
second run by hand on each layout, with the cumulative limits lowered to 150
(Ant.b) and 15 (Ant.d) in a copy of the kit's rule values
(``-rd drc_json_default=``). It is not part of the target. Both layouts give
the same 993 markers at 103 places, every one of them Ant.b, so the
revision 2 ECO changed none of these nets. The five highest are below.

.. list-table::
   :header-rows: 1

   * - gate polygons
     - place (um)
     - ratio of the first metal over 150
     - cumulative ratio
   * - 2
     - 798.1, 406.4
     - Metal3 179.6
     - 199.2
   * - 2
     - 1,638.9, 1,593.2
     - Metal3 196.5
     - 199.1
   * - 2
     - 1,078.8, 1,090.5
     - Metal3 197.6
     - 199.0
   * - 3
     - 636.0, 1,661.5
     - Metal4 154.8
     - 198.9
   * - 2
     - 1,234.2, 939.4
     - Metal3 196.5
     - 198.2

The worst net is 0.4% under the limit, so the two nets of the second
sign-off's GDS no longer pass it, but a small routing change can bring a
net over again.

The first run on release 1.0 lost its report after 1,633 s. KLayout took
the relative report path from the layout's folder, logged
``Unable to open file: .../rnc_chip//build/antenna/rnc_chip/antenna.lyrdb``
and still exited 0. The summary stopped on the missing report. The script
now passes both paths in full and also fails on an ``ERROR:`` line in the
log. ``make antenna-strict-test`` shows that the summary fails on an empty
report and on one cut inside a marker. The deck is still not part of
``make signoff``.
