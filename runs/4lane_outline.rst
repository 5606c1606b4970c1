Four-lane derivative: first synthesis and outline
=================================================

The derivative's sources (release sources, revision 2 patch, derivative
patch at ``N_LANES`` = 4) were synthesized by the release's script with no
other change (``make 4lane-synth``, commit 0e8dbad, 33 s). The counts leave
out buffers, tie cells, pads and macros, as in the size record.

.. list-table::
   :header-rows: 1

   * - figure
     - derivative
     - size record, four lanes at d51708e
   * - logic cells
     - 48,220
     - 48,181
   * - logic area (um2)
     - 677,909
     - 687,709
   * - flops
     - 6,274
     - 6,269
   * - clock gates, macros, pads
     - 6, 9, 64
     - -, 9, 64

The size record's figure was mapped with ABC's buffering and without the
revision 2 registers. The derivative adds the five revision 2 flops and
maps without ABC's buffers, which gives about 10,000 um2 less logic.

Outline
-------

The release floorplan script, run on this netlist with the release's frozen
core, stopped as it must::

    Error: floorplan.tcl, 169 the netlist needs a core of 1636.74 um, above the frozen 1508.22 um

The script sizes the core from the macros with their halos (1,165,379 um2)
and the cells with the scan and hold allowances (785,510 um2) at 52% of the
rest, rounded up to whole rows. The derivative's outline is frozen at that
figure in its own settings: a core of 433 rows (1,636.80 x 1,636.74 um) and
a die of 2,362.56 um a side, 5,581,690 um2 against the goal of 5,720,000 um2.
The start utilization of the free core is 51.9%.

Lane columns
------------

The first trial of the derivative's floorplan cut the tiles short, as the
plan proposed, until the fullest band and the control region started at the
same utilization. It took each lane's size from the cells that carry the
lane's name, and gave bands of 257 um at 41.4 to 53.8% against a control
region at 55.2%. Flat synthesis names only the registers, so that figure
left out most of each lane's logic, and the review of the derivative's
floorplan showed the bands to be the fuller region (design review V1). The
trial was not placed.

The floorplan now keeps the tiles at the full core height and widens the
lane columns. A lane mapped alone by the same recipe (``flow/lane_area.tcl``)
has 91,881 um2 of logic and 716 flops, so with its scan and hold
allowances it holds about 107,000 um2 of cells.

.. list-table:: Floorplan report (``make 4lane-floorplan``)
   :header-rows: 1

   * - region
     - size
     - start utilization
   * - each lane band
     - 586.6 x 344.3 um
     - 52.5%
   * - control region
     - 705,780 um2
     - 51.3%
   * - free core
     - 1,513,540 um2
     - 51.9%

The west column is 443.4 um wide, which holds the turned two-port macro
(269.77 um with its 40 um halo and 10 um pin halo) with 123 um beside its
pins.
