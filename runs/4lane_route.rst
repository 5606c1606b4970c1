Four-lane derivative: routing and ECO
=====================================

The clock tree of trial G (run record Four-lane derivative: clock tree) was
routed by the release's stages at commit 11c0524 (``make 4lane-gds``, eight
threads, beside other runs). Global route and its repair left no overflow,
and the router cleared its violations in its first pass.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - global route with repair
     - no overflow, 18.8% of the resources, 4.23 m; setup met, hold -0.042 ns after 100 hold cells
     - 340 s
   * - detailed route and three antenna rounds
     - 13,785 violations in the first iteration, 0 at the end
     - 2,314 s
   * - extraction of the routes
     - setup met, hold -0.011 ns; fanout 11 and 10 on two nets
     - 104 s
   * - ECO round 1 on the extraction
     - 25 hold cells, one driver upsized; extraction clean, hold +0.031 ns
     - 718 s
   * - fill, stream, seal ring and metal fill
     - sealed, filled GDS
     - 24 s, 16 s, 595 s

First sign-off
--------------

``make signoff`` with ``SIGNOFF_LEVELS=rnc_chip_4lane`` and
``SIGNOFF_4LANE_ARGS=--record`` on a clean worktree of commit 1762d53 judged
this layout. Every own check passed and failed its fault case, and sign-off
passed 27 checks and failed two::

    FAIL  clocks       22 of 26 items passed, 521 s
            fail slew/func/typ_1p20V_25C: 160.58 ps (at most 150), u_core.g_lane[3].u_lane.u_coef.bist_addr[2]$_DFF_PN0_/CLK; 1 of 6247 pins over
    FAIL  drc          3 of 4 items passed, 2966 s
            fail rule/M3Fil.b: 2 of 'Min. Metal3:filler space = 0.42' at (1822.51, 1733.31) in rnc_chip, (1822.51, 1733.31) in rnc_chip
    SIGNOFF FAIL rnc_chip_4lane (not signed off): 27 passed; failed: drc, clocks; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote the run's 18 main figures to runs/signoff.csv.

The slew miss is on a leaf net of lane 3's clock gate: four loads lie
within 100 um of the leaf buffer and the fifth, a BIST address register of
the coefficient collar, 530 um away, with 0.22 pF of wire on the net. The
tree builder hung 19 registers more than 300 um from their leaf buffers,
most of them BIST registers of the collars, which placement pulls toward
the controller. The derivative's ECO round now gives each register more than
300 um from its leaf buffer a buffer of its own beside it, ahead of the
round's repair, and the round estimates the new nets from their placement
under the extraction of the rest. Written with ``insert_buffer``, the step
stopped the session (a floating-point exception in the detailed placer's
legality check), so it edits the database directly.

The DRC miss is two Metal3 fill squares of two pocket passes in one tile,
whose corners lie 0.37 um apart (0.265 um in x, 0.26 um in y). Each pocket
pass keeps its own squares apart, but not those of another pass. The
derivative's fill now drops, once a layer is filled, every pocket square
that lies closer than the fill spacing to another square of the layer.

.. list-table:: ECO round 1 again, with the far clock sinks (commit ce0c44e)
   :header-rows: 1

   * - figure
     - first round
     - with far sinks
   * - far clock sinks buffered
     - 0
     - 19
   * - cells new, resized or moved; nets routed again
     - 57; 114
     - 76; 141
   * - extraction: setup, hold (flow)
     - met, +0.031 ns
     - met, +0.041 ns
   * - routing violations
     - 0
     - 0
   * - round time
     - 718 s
     - 1,157 s
