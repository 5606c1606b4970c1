Release 2.2: the metal-only patch and its connection
====================================================

The patch of revision 2.2 was computed by ``derivative/m2/patch.py`` from
release 2.1's final netlist and the synthesis of the revision 2.2 RTL
(``make 4lane-m2-patch``), and connected on release 2.1's final database by
``derivative/m2/connect.tcl`` (``make 4lane-m2-connect``, two threads). No
cell was added, removed, moved or resized, and no clock net was touched.

Comparison
----------

Registers are matched by name, a clock gate's clones by the name of the gate
they were cloned from, and the spare flop by its output net. Every register
and latch data pin, macro input and pad input is compared on 4 x 65,536
random patterns. Those that differ, and those whose inputs differ between
the two netlists, are then checked over every pattern of their inputs. The
eight scan outputs, which only the chains drive, are not compared.

.. list-table::
   :header-rows: 1

   * - register
     - release 2.1 against revision 2.2
     - patched release 2.1 against revision 2.2
   * - ``u_core.u_csr.div``
     - differs (16 inputs)
     - equal (16 inputs)
   * - ``u_core.rd_data[0]``, ``[1]``
     - differ (22, 21 inputs)
     - equal
   * - ``u_core.u_seq.adapt_q``
     - differs (32 inputs, not seen on random patterns)
     - equal (32 inputs)
   * - ``u_core.u_csr.div_count[0]``, ``[1]``
     - equal (15 inputs)
     - equal
   * - ``u_core.u_csr.div_count[2]``
     - only in revision 2.2
     - equal (15 inputs), reset equal
   * - ``u_core.u_seq.map_error[4]``, ``[5]``
     - equal (11 inputs, other gates)
     - equal
   * - the other 14,131 compare points
     - equal on random patterns
     - equal on random patterns

The 103 compare points that a changed net reaches were checked over every
pattern of their inputs on the patched netlist, and again on the netlist
that OpenROAD wrote from ``5_1_connect.odb``::

    differ: none
    PASS

Patch
-----

The revision field moves one load a bit:

.. list-table::
   :header-rows: 1

   * - bit
     - pin
     - from
     - to
   * - 0
     - ``_47566_ A2``
     - ``g_bit[0].tie_high``
     - ``g_bit[0].tie_low``
   * - 1
     - ``_47555_ A1``
     - ``g_bit[1].tie_low``
     - ``g_bit[1].tie_high``

The third count bit is the flop of cluster 21, 69.8 um from the centre of
the 128 ``csr`` registers (cluster 42 is next at 102.8 um). Its output net
``scan_chain_0_51174`` is named ``u_core.u_csr.div_count[2]``, and keeps its
scan load. Its reset moves from ``spare_21_high`` to ``net13322``, the reset
net of ``div_count[0]`` and ``[1]`` (5 loads, 6 after). Its clock and its
SCD and SCE stay.

``div`` is rectified at one pin. Of the five pins of its 2.1 cone that a
change can rectify alone, four take one gate. The one taken is ``_79068_
B1``, whose net ``_40527_`` is the old ``div_set`` (``evt_upd``, clamped,
``div_count[1:0]`` = 3), now ANDed with the third bit. The next state of the
third bit came from an exhaustive search over the 48 nets of the 2.1 cones
on all 2^16 patterns of their inputs. No form takes fewer than three gates,
and of the 192 that hold the bit through a mux on an enable, the one with
the least wiring is::

    D = !clear & (step ? clamped & !div_count[2] : div_count[2])
    step = evt_upd & (!clamped | div_count[1] & div_count[0])

.. list-table::
   :header-rows: 1

   * - spare (cluster, place)
     - use
     - inputs
     - output
   * - ``spare_21_flop`` (21, 891.84 880.74)
     - ``div_count[2]``
     - D ``eco_m2_1``, RESET_B ``net13322``
     - ``u_core.u_csr.div_count[2]``
   * - ``spare_21_mux`` (21, 908.64 880.74)
     - AND, A0 on its tie
     - S ``_12754_`` (not the clear write), A1 ``eco_m2_2``
     - ``eco_m2_1``
   * - ``spare_42_mux`` (42, 734.88 880.74)
     - enable
     - S ``_40567_`` (step), A0 ``div_count[2]``, A1 ``eco_m2_3``
     - ``eco_m2_2``
   * - ``spare_42_aoi`` (42, 731.04 880.74)
     - new value
     - A1 ``_12756_`` (not clamped), A2 ``_40567_``, B1 ``div_count[2]``
     - ``eco_m2_3``
   * - ``spare_43_mux`` (43, 734.88 733.32)
     - AND, A0 on its tie
     - S ``_40527_``, A1 ``div_count[2]``
     - ``eco_m2_4`` to ``_79068_ B1``

The spares were chosen among the six nearest of each type for the least
total half perimeter of the nets they join, 1,160 um. Used spares keep
their dont_touch mark.

Clock
-----

Both clocks run from the clock pad through the trunk buffers with no gate
or mux, so the third bit is clocked whenever the other two are, in every
mode::

    spare_21_flop CLK: clknet_leaf_55_clknet_free_1_1 <- ... <- clknet_trunk_q0_q3_1 <- clknet_trunk_q0_2 <- ... <- core_clk <- clk <- port clk, 15 buffers
    div_count[0] CLK:  clknet_leaf_41_clknet_free_0_1 <- ... <- clknet_trunk_q0_q2_1 <- clknet_trunk_q0_2 <- ... <- core_clk <- clk <- port clk, 15 buffers

Changed nets
------------

The 19 nets in ``changed_nets.txt``. None has Metal5 wiring in release
2.1, and no new load passes the fanout limit of 8.

.. list-table::
   :header-rows: 1

   * - net
     - loads before, after
     - pins span (half perimeter)
     - wiring in 2.1
   * - ``_12754_``
     - 3, 4
     - 211.7 um
     - Metal1 to Metal3
   * - ``_12756_``
     - 4, 5
     - 105.1 um
     - Metal1 to Metal3
   * - ``_40527_``
     - 1, 1
     - 124.2 um
     - Metal1, Metal2
   * - ``_40567_``
     - 1, 3
     - 86.2 um
     - Metal1, Metal2
   * - ``net13322``
     - 5, 6
     - 220.4 um
     - Metal1 to Metal3
   * - ``u_core.u_csr.div_count[2]``
     - 1, 4
     - 315.7 um
     - Metal1 to Metal3
   * - ``eco_m2_1`` to ``eco_m2_4``
     - new, 1 each
     - 11.0, 173.8, 4.6, 128.0 um
     - new
   * - ``g_bit[0].tie_high``, ``g_bit[1].tie_low``
     - 1, 0
     - none
     - Metal1 to Metal4, Metal1 and Metal2
   * - ``g_bit[0].tie_low``, ``g_bit[1].tie_high``
     - 0, 1
     - 44.2, 29.4 um
     - none
   * - ``spare_21_high``, ``spare_21_low1``, ``spare_42_low0``, ``spare_42_low1``, ``spare_43_low1``
     - 1, 0; 8, 5; 8, 6; 8, 4; 8, 6
     - within the cluster
     - Metal1 to Metal3

Fault cases
-----------

``make 4lane-m2-patch-test`` gave::

    differ: u_core.rd_data[0]$_DFFE_PN0P_ D, u_core.rd_data[1]$_DFFE_PN0P_ D
    the check failed the patch without its u_revision operations, as it must
    differ: u_core.u_csr.div_count[2]$_DFFE_PN0P_ RESET_B
    the check failed the patch without its RESET_B operations, as it must
    Error: connect.tcl, 164 use: spare_21_flop is sg13g2_sdfrbpq_1 at 891.84 880.74, not sg13g2_sdfrbpq_1 at 891.840 884.52
    connect.tcl failed the spare at another place, as it must
    the patch stage failed the wrong list of spares, as it must

Not done here
-------------

The database still carries the old wires of the changed nets. Routing them
on Metal1 to Metal4, timing of the new paths (``_40527_`` to ``div`` and
``adapt_q`` through ``spare_43_mux``, and the 174 um net ``eco_m2_2``),
hold, fill and sign-off follow on ``5_1_connect.odb``. The comparison here
is the patch's own check and no equivalence proof. The compare points that
the patch does not reach were compared on random patterns only.
