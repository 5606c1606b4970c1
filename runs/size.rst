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
