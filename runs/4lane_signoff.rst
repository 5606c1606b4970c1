Four-lane derivative: sign-off
==============================

``make signoff`` with ``SIGNOFF_LEVELS=rnc_chip_4lane`` on a clean worktree
of commit ce0c44e judged the derivative after the ECO round with the far
clock sinks and the fill that keeps pocket squares apart (run record
Four-lane derivative: routing and ECO). The layout stages were those built
for that commit, and make found them up to date. Verdict::

    SIGNOFF PASS rnc_chip_4lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - first layout (1762d53)
     - after the ECO (ce0c44e)
   * - setup, worst mode, slow / typical / fast
     - +0.537 / +3.180 / +3.492 ns
     - +0.662 / +3.181 / +3.476 ns
   * - hold, worst mode, slow / typical / fast
     - +0.163 / +0.076 / +0.031 ns
     - +0.194 / +0.094 / +0.041 ns
   * - clock pin slew at the typical corner
     - 160.6 ps, 1 pin over 150 ps
     - 77.4 ps at most
   * - DRC
     - 2 markers of M3Fil.b
     - clean (density included)
   * - LVS
     - 23 of 23
     - 23 of 23
   * - power at the workload, ``func``, typical
     - 74.19 mW (cells and macros 24.30, pads 49.89)
     - 74.21 mW (cells and macros 24.31, pads 49.89)
   * - static IR drop, VDD
     - 3.65 mV (0.30%)
     - 3.70 mV (0.31%)
   * - cell area, placed cells
     - 892,598 um2, 58,443
     - 892,872 um2, 58,462

.. list-table:: Own checks on the final database (ce0c44e)
   :header-rows: 1

   * - check
     - result
   * - ``clk`` insertion and skew, ``func``, ``shift``, ``capture``
     - 3.303 ns and 0.527 ns slow in every mode; 1.551 ns fast, skew 0.274 ns (``func``) and 0.366 ns (``shift``, ``capture``)
   * - SRAM clock advance
     - -0.009 to +0.031 ns (limit 0.1 ns)
   * - gated BIST registers held open, ``shift`` and ``capture``
     - 35 registers, setup +4.057 ns, hold +0.430 ns slow and +0.053 ns fast
   * - SRAM input hold, ``func`` and ``bist``
     - 812 pins, worst +0.194 ns slow and +0.041 ns fast
   * - scan shift, every bit of 8 chains
     - 849 bits through each of 8 chains of 784 or 785 flops, and the swapped and bypassed fault cases fail
   * - chains, utilization, floorplan, capture registers, reset
     - all pass: utilization 55.2%, chains within 5%, every check of the floorplan, 288 read bits to one register each, no unknown control output after reset
   * - strict antenna deck
     - 10 markers at one place over the limit, worst ratio 200.2 (Ant.b_Metal3)
   * - lockstep runs of mutants 13, 105, 109, 16
     - no difference in 16 runs each; the fault case 92 differs in 12 of 16 runs, as it must

The far clock sinks cost insertion delay: 19 registers now sit behind a
buffer of their own, and the latest of them arrives 0.23 ns after the
latest register of the first layout, which takes ``clk`` in ``func`` at the
slow corner from 3.070 ns to 3.303 ns and its skew from 0.303 ns to
0.527 ns. Both stay within 3.5 ns and 0.6 ns, though above the plan's 3.1 ns
budget.

The strict antenna deck counts no diode above the layer that joins it, and
finds 10 markers on the derivative. Only one place lies over the ratio limit, at 1243.3, 1733.2 um, with a Metal3 ratio of 200.2 against 200, on a net that the ECO did not touch. The kit allows a ratio of up to 220 to stand, and
sign-off's own antenna check passes.
