Release 2.2: mask change list
=============================

``make 4lane-m2-masks`` compared the GDS of release 2.2, built by ``make
4lane-m2-gds`` from release 2.1's database (Release 2.2: routing with the
upper layers held), with that of release 2.1 as ``make signoff`` built it
from a clean checkout of commit b6756e3, flattened under ``rnc_chip``, layer
by layer and datatype by datatype, in tiles of 200 um on 4 threads. 60
layers were compared in 111 s with a peak of 1,083 MB. Every other layer,
the base layers, Metal5, the top metals, their vias and the seal ring among
them, is equal.

.. list-table:: Changed layers
   :header-rows: 1

   * - layer
     - GDS
     - XOR area (um2)
     - XOR polygons
     - shapes in 2.1
     - shapes in 2.2
   * - Metal1 drawing
     - 8/0
     - 0.258
     - 19
     - 4,841,762
     - 4,841,769
   * - Metal2 drawing
     - 10/0
     - 479.524
     - 363
     - 2,596,222
     - 2,596,561
   * - Metal2 fill
     - 10/22
     - 849.525
     - 441
     - 240,747
     - 240,531
   * - Via1
     - 19/0
     - 2.351
     - 72
     - 2,029,605
     - 2,029,612
   * - Via2
     - 29/0
     - 16.804
     - 467
     - 1,399,351
     - 1,399,490
   * - Metal3 drawing
     - 30/0
     - 792.424
     - 253
     - 1,063,887
     - 1,064,214
   * - Metal3 fill
     - 30/22
     - 1,712.682
     - 1,058
     - 264,350
     - 263,696
   * - Via3
     - 49/0
     - 3.429
     - 95
     - 803,033
     - 803,076
   * - Metal4 drawing
     - 50/0
     - 528.885
     - 45
     - 131,843
     - 131,917
   * - Metal4 fill
     - 50/22
     - 725.121
     - 289
     - 179,888
     - 179,689

The script's verdict::

    changed masks: Metal1 (8/0), Metal2 (10/0 10/22), Via1 (19/0), Via2 (29/0), Metal3 (30/0 30/22), Via3 (49/0), Metal4 (50/0 50/22)
    PASS masks: 10 changed layers, all within Metal1 to Metal4 and Via1 to Via3

So the fix needs new masks for Metal1, Metal2, Metal3, Metal4, Via1, Via2
and Via3, seven in all. Metal1 changes only where a spare's pins are reached
(19 small polygons, 0.258 um2), and its fill is release 2.1's.

``make 4lane-m2-masks-test`` failed, as it must, on a copy of release 2.1's
GDS with one tie cell moved 2 um east::

    FAIL masks: 5 changed layers outside Metal1 to Metal4 and Via1 to Via3: Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, pSD.drawing 14/0, NWell.drawing 31/0

and on a cut file, a file without the top cell and an empty top cell.
