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
