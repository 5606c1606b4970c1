Release 2.2: the metal-only patch and its connection
====================================================

The patch of revision 2.2 was computed by ``derivative/m2/patch.py`` from
release 2.1's final netlist and the synthesis of the revision 2.2 RTL
(``make 4lane-m2-patch``), and connected on release 2.1's final database by
``derivative/m2/connect.tcl`` (``make 4lane-m2-connect``, two threads). The
revision carries two changes: ``DIV`` at the eighth clamped update, and
``CTRL.LSHIFT`` taken at the edge that accepts a frame. Release 2.1's
database is the one that ``make signoff`` built from a clean checkout of
commit b6756e3. No cell was added,
removed, moved or resized, and no clock net was touched.

Comparison
----------

Registers are matched by name, a clock gate's clones by the name of the gate
they were cloned from, and the spare flops by their output nets. Every
register and latch data pin, macro input and pad input is compared on 4 x
65,536 random patterns. Those that differ, and those whose inputs differ
between the two netlists, are then checked over every pattern of their
inputs. The eight scan outputs, which only the chains drive, are not
compared. Synthesis names the sequencer's ``lshift_q`` after the lattice
engine input that it drives, ``u_core.u_lattice.lshift``.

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
     - differs (32 inputs)
     - equal (32 inputs)
   * - ``u_core.u_lattice.forget_shift[0]`` to ``[3]``
     - differ (6 inputs)
     - equal (5 inputs)
   * - ``u_core.u_csr.div_count[0]``, ``[1]``
     - equal (15 inputs)
     - equal
   * - ``u_core.u_csr.div_count[2]``
     - only in revision 2.2
     - equal (15 inputs), reset equal
   * - ``u_core.u_lattice.lshift[0]`` to ``[3]``
     - only in revision 2.2
     - equal (16 inputs), reset equal
   * - the other 14,140 compare points
     - equal on random patterns
     - equal on random patterns

The 1,225 compare points that a changed net reaches were checked over every
pattern of their inputs on the patched netlist, and again on the netlist
that OpenROAD wrote from ``5_1_connect.odb``::

    patch: 16 spare cells used, 120 operations, 53 nets changed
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
net of ``div_count[0]`` and ``[1]``. ``div`` is rectified at ``_79068_ B1``,
whose net ``_40527_`` is the old ``div_set``, now ANDed with the third bit.
The next state of the third bit came from an exhaustive search over the 48
nets of the 2.1 cones on all 2^16 patterns of their inputs. Of the 192
three-gate forms that hold the bit through a mux on an enable, the one with
the least wiring is::

    D = !clear & (step ? clamped & !div_count[2] : div_count[2])
    step = evt_upd & (!clamped | div_count[1] & div_count[0])

The four ``CTRL.LSHIFT`` samples take the flops of the clusters nearest the
centre of ``adapt_q``, the four ``CTRL.LSHIFT`` registers and the four
``forget_shift`` registers (813.2, 1020.8 um) whose clock comes from the
``clk`` pad through buffers alone, as that of ``adapt_q`` does. Clusters
51, 35, 40, 32 and 45 lie among them but hold flops behind the gates of
lane 3 and the lattice engine, and are passed over. The bits were matched
to the four flops for the least total distance to each bit's own
registers:

.. list-table::
   :header-rows: 1

   * - bit
     - flop (cluster, distance)
     - clock, first buffers from the leaf
   * - 0
     - ``spare_52_flop`` (52, 177.0 um)
     - ``clknet_3_1__leaf_clknet_free_1_2``, 16 buffers to the pad
   * - 1
     - ``spare_43_flop`` (43, 293.9 um)
     - ``clknet_4_11__leaf_clknet_free_0_0``, 15 buffers
   * - 2
     - ``spare_42_flop`` (42, 158.2 um)
     - ``clknet_leaf_37_clknet_free_0_1``, 15 buffers
   * - 3
     - ``spare_30_flop`` (30, 267.8 um)
     - ``clknet_leaf_52_clknet_free_0_1``, 15 buffers

Each bit's next state was searched over all 2^16 patterns of its 16 inputs,
from the 50 or 51 nets of the 2.1 cone of ``adapt_q``, its inputs and the
gates that read them. Three one-gate forms hold the bit through a mux, and
the one taken loads the ``CTRL.LSHIFT`` bit on the accept enable of
``adapt_q``. That enable ends the slow corner's worst path, and 46 nets of
one buffer tree carry it. The four muxes take it through ``spare_42_buf``,
31.2 um from the driver of ``net11577``, which is two buffers from the gate
that computes the enable, has room for a load, and lies nearest the
samples among such nets. Bits 1 and 2 of
``CTRL.LSHIFT`` reset to 1, so their registers hold them inverted
(``_00280_``, ``_00279_``), and the mux reads the true bit from the
inverter of the read multiplexer (``_12939_``, ``_12935_``). Each sample's
reset is a net equal to that of ``adapt_q`` with a free fanout place.

``forget_shift`` takes the sample at one pin:

- bits 0 and 3 at the one pin that read the ``CTRL.LSHIFT`` bit
  (``_50734_ A``, ``_78612_ A``), which moves to the sample's net;
- bit 2 at ``_50730_ A1``, through a spare inverter, since that pin read
  the inverted bit;
- bit 1 at the register's own D pin, through a spare mux on the lattice
  start (``_15376_``, low when the lattice starts). Its pin ``_50732_ A1``
  would have taken the sample through an inverter too, but its net
  ``_00280_`` runs on Metal5 in release 2.1 and must keep its pins. The old
  gate ``_50732_`` is left without a load.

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
   * - ``spare_42_buf`` (42, 744.00 880.74)
     - accept enable
     - A ``net11577``
     - ``eco_m2_5`` to the four sample muxes
   * - ``spare_52_flop`` (52, 870.72 1183.14)
     - ``lshift[0]``
     - D ``eco_m2_6``, RESET_B ``net12751``
     - ``u_core.u_lattice.lshift[0]`` to ``_50734_ A``
   * - ``spare_51_mux`` (51, 887.52 1028.16)
     - load or hold
     - S ``eco_m2_5``, A0 ``lshift[0]``, A1 ``u_core.lshift[0]``
     - ``eco_m2_6``
   * - ``spare_43_flop`` (43, 721.44 737.10)
     - ``lshift[1]``
     - D ``eco_m2_7``, RESET_B ``net13218``
     - ``u_core.u_lattice.lshift[1]``
   * - ``spare_18_mux`` (18, 905.28 706.86)
     - load or hold
     - S ``eco_m2_5``, A0 ``lshift[1]``, A1 ``_12939_``
     - ``eco_m2_7``
   * - ``spare_52_mux`` (52, 884.16 1179.36)
     - ``forget_shift[1]`` next state
     - S ``_15376_``, A0 ``lshift[1]``, A1 ``forget_shift[1]``
     - ``eco_m2_8`` to the D pin of ``forget_shift[1]``
   * - ``spare_42_flop`` (42, 721.44 884.52)
     - ``lshift[2]``
     - D ``eco_m2_9``, RESET_B ``net12732``
     - ``u_core.u_lattice.lshift[2]``
   * - ``spare_35_mux`` (35, 734.88 1031.94)
     - load or hold
     - S ``eco_m2_5``, A0 ``lshift[2]``, A1 ``_12935_``
     - ``eco_m2_9``
   * - ``spare_35_inv1`` (35, 723.36 1031.94)
     - inverted sample
     - A ``lshift[2]``
     - ``eco_m2_10`` to ``_50730_ A1``
   * - ``spare_30_flop`` (30, 573.12 884.52)
     - ``lshift[3]``
     - D ``eco_m2_11``, RESET_B ``net12668``
     - ``u_core.u_lattice.lshift[3]`` to ``_78612_ A``
   * - ``spare_30_mux`` (30, 586.56 880.74)
     - load or hold
     - S ``eco_m2_5``, A0 ``lshift[3]``, A1 ``u_core.lshift[3]``
     - ``eco_m2_11``

The gates of the count and ``div`` were placed first, on the six nearest
spares of each type for the least total half perimeter of the nets they
join (1,160 um), and the gates of the samples then on the spares left
(4,432 um). Used spares keep their dont_touch mark.

Changed nets
------------

53 nets in ``changed_nets.txt``: 11 new (``eco_m2_1`` to ``eco_m2_11``),
five renamed spare outputs, 19 tie nets of the used spares and the revision
field, and 18 existing signal nets. None has wiring on Metal5 or above in
release 2.1, and no load passes the fanout limit of 8. The longest are the
sample outputs of bits 1 and 3 (650.6 and 514.1 um of pin span, half
perimeter), which run from the spare flops south and west of ``csr`` to
the lattice engine, and the buffered enable ``eco_m2_5`` (643.8 um).

.. list-table::
   :header-rows: 1

   * - nets
     - loads before, after
   * - ``net11577`` (accept enable), ``eco_m2_5`` (its buffered copy)
     - 5, 6; new, 4
   * - ``net12751``, ``net13218``, ``net12732``, ``net12668`` (reset), ``net13322`` (count reset)
     - 5, 6; 5, 6; 6, 7; 7, 8; 5, 6
   * - ``u_core.lshift[0]``, ``[3]``
     - 4, 4 (``forget_shift`` load to the mux)
   * - ``_00279_``, ``_12935_``, ``_12939_``
     - 4, 3; 1, 2; 1, 2
   * - ``_15376_``, ``u_core.u_lattice.forget_shift[1]``, ``_01743_``
     - 3, 4; 7, 8; 1, 0
   * - ``u_core.u_lattice.lshift[0]`` to ``[3]``
     - 1, 3 each (scan load, mux, ``forget_shift``)
   * - ``_12754_``, ``_12756_``, ``_40527_``, ``_40567_``, ``u_core.u_csr.div_count[2]``
     - 3, 4; 4, 5; 1, 1; 1, 3; 1, 4

Fault cases
-----------

``make 4lane-m2-patch-test`` gave::

    differ: u_core.rd_data[0]$_DFFE_PN0P_ D, u_core.rd_data[1]$_DFFE_PN0P_ D
    the check failed the patch without its u_revision operations, as it must
    differ: u_core.u_csr.div_count[2]$_DFFE_PN0P_ RESET_B, u_core.u_lattice.lshift[0]$_DFFE_PN0P_ RESET_B, ...
    the check failed the patch without its RESET_B operations, as it must
    differ: u_core.u_lattice.forget_shift[0]$_DFFE_PN0P_ D, ... forget_shift[3]$_DFFE_PN0P_ D
    the check failed the patch without its u_lattice.lshift operations, as it must
    Error: connect.tcl, 164 use: spare_21_flop is sg13g2_sdfrbpq_1 at 891.84 880.74, not sg13g2_sdfrbpq_1 at 891.840 884.52
    connect.tcl failed the spare at another place, as it must
    the patch stage failed the wrong list of spares, as it must

Not done here
-------------

The comparison here is the patch's own check and no equivalence proof. The
compare points that the patch does not reach were compared on random
patterns only. Routing, timing, fill and sign-off follow on
``5_1_connect.odb`` (Release 2.2: routing with the upper layers held).
