Four-lane derivative: clock tree
================================

The first clock tree of the derivative was built by the release's script on
the second placement (run record Four-lane derivative: placement). Its
insertion delay missed the limit::

    clk arrival at 5974 registers: 3.325 to 3.700, mean 3.503 ns
    FAIL func slow clk insertion: 3.702 ns (limit 3.500)
    PASS func slow clk skew: 0.406 ns (limit 0.600)

The run was stopped at global route. The latest register's clock path
against the same path of release 1.0 (slow corner, placement parasitics)
showed where the time went:

.. list-table::
   :header-rows: 1

   * - part of the path
     - release 1.0 (ns)
     - derivative, first tree (ns)
   * - port and pad
     - 0.436
     - 0.436
   * - spine to the core centre
     - 0.864
     - 1.010
   * - H-tree to the tap
     - 0.627
     - 0.756
   * - balancing cells, clock gate
     - 0.447
     - 0.609
   * - tree below the gate
     - 0.575
     - 0.891

The trunk is longer by the larger core, as the plan expected. The rest
came from the branch balancing: each branch below a tap is delayed until
its mean arrival meets the latest one, so the slowest branch sets the
insertion of the whole clock. Each run below started from the same placed
database with one idea changed at a time, and was judged on the tree
step's own arrival figures.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - arrival (ns)
     - outcome
   * - A
     - buffers every 300 um below the taps, trunk repeaters every 500 um
     - 3.141 to 3.567
     - 0.13 ns earlier; a four-load net of 0.185 pF then took 0.497 ns
   * - B
     - A, and clusters 100 um across
     - 3.252 to 3.593
     - worse than A
   * - C
     - A on an 8 x 8 tap grid
     - stopped
     - no leaf of lane 2's gate near enough to take its macro's clock
   * - D
     - 8 x 8 taps, buffers every 150 um
     - 3.139 to 3.555
     - macro clocks hung 145 to 531 um from their leaves, not taken
   * - E
     - A, and groups of 4 pins or more keep a gate copy
     - 3.151 to 3.574
     - the latest branch was lane 1's main gate, 3.249 to 3.574
   * - F
     - E with buffers every 150 um
     - 3.297 to 3.571
     - the same branch latest
   * - G
     - A, and a small group joins only a neighbouring tile
     - 2.880 to 3.142
     - taken
   * - H
     - G with buffers every 150 um
     - 2.953 to 3.248
     - later than G by 0.07 to 0.1 ns

Trials E and F showed the cause. A single register of lane 1 had been
placed in the south row of taps, about 800 um from the rest of its gate's
registers, and the release's rule made a group that small join the
nearest group of its gate, wherever that lay::

    tile 2 0: 1 pins of u_core.g_lane\[1\].u_cg_lane.u_gate join tile 2 2

The tree builder then stretched that gate's tree across the core, its
latest register set the balancing target, and every other branch was
delayed to it. In the derivative's script a small group joins a group of
its gate only in a neighbouring tile, and keeps a copy of its gate
otherwise. Trial G then gave on the tree database, before routing:

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - ``func``
     - ``shift``
   * - ``clk`` insertion delay
     - 3.170 ns
     - 3.170 ns
   * - ``clk`` skew
     - 0.307 ns
     - 0.307 ns
   * - SRAM clock advance over its registers
     - -0.028 to +0.040 ns
     - -
   * - gated BIST registers held open
     - -
     - setup +4.650 ns, hold +0.431 ns

The derivative's settings take trial G (buffers every 300 um below the
taps, trunk repeaters every 500 um) with the neighbour rule, and its
``make clock-report`` holds the SRAM advance to 0.1 ns.
