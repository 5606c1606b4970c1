First synthesis and the lane count
==================================

The specification lets ``N_LANES`` take 3, 4 or 5 and sets it to the value
whose first synthesis comes nearest 30,000 cells. The whole chip was
synthesized at each value with the flow's own Yosys script (``make count``),
with the design flat, ABC mapped for the 8.68 ns clock and ABC's buffers
left out of the count. The counts are logic cells without buffers, tie
cells, pads and macros.

.. list-table::
   :header-rows: 1

   * - ``N_LANES``
     - logic cells
     - flops
     - macros
     - cell area (um2)
   * - 3
     - 41,796
     - 5,513
     - 7
     - 595,408
   * - 4
     - 48,181
     - 6,269
     - 9
     - 687,709
   * - 5
     - 54,507
     - 7,027
     - 11
     - 772,482

Every value lies above the estimate. A lane adds about 6,350 cells and 756
flops, and the rest of the chip is about 22,750 cells. The estimate of the
plan was written for a generic library; on this kit the mapping uses mostly
two-input cells, and the seven-word lattice with its conversion factor holds
more state than the six-word plan. ``N_LANES`` = 3 comes nearest 30,000 and
is taken. It keeps seven macros. At this value the chip bench measured an
update of 9,408 cycles against the 20,000-cycle limit and an output latency
of 950 cycles against 1,500 (``signoff run --only lock,design,bench`` on the
commit that set the value).

The counts come from the RTL of commit d51708e with the lane count as the
only change.

Synthesis without ABC buffering
-------------------------------

The ABC script used to end in ``buffer -c``, which put 46,262 buffers into
the synthesized netlist. The floorplan removed them again, so placement
buffered on its own wires, while equivalence and gate simulation judged a
netlist whose structure was never placed. The script now maps without
buffering and keeps ABC's gate sizing. Both netlists below come from the
RTL of the freeze (9536511) with the flow of commit b549af1, once as it
stood and once with the buffering step taken out (``make place`` in two
build folders).

.. list-table::
   :header-rows: 1

   * - figure
     - with ABC buffers
     - without
   * - cells in ``1_synth.v`` (Yosys ``stat``)
     - 88,040
     - 41,779
   * - of which buffers
     - 46,262
     - 1
   * - logic cells (buffers, ties, pads and macros left out)
     - 41,705
     - 41,705
   * - logic area (um2)
     - 604,903
     - 590,861
   * - cells after placement and repair
     - 47,411
     - 47,416
   * - worst setup slack at placement, ``func`` slow
     - +2.608 ns
     - +2.088 ns
   * - two-port read path at placement, ``func`` slow
     - +0.829 ns
     - +0.828 ns

The worst placed path in both runs is a reset recovery path into a
register of the SPI or speaker-word bank, timed with ideal clocks before
the tree. The read paths of the SRAMs, which bind after the tree, keep
their slack. The smaller logic area leaves the frozen core at 50.7% start
utilization in place of 51.7%, within the floorplan check's band of 49%
to 58%.
