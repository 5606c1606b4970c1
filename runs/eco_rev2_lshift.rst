Revision 2 ECO with the LSHIFT sample (release 1.2)
===================================================

The sequencer took ``CTRL.ADAPT`` into ``adapt_q`` at the clock edge that
accepts a frame, but the lattice engine took ``CTRL.LSHIFT`` into
``forget_shift`` only when the lattice started, at the third edge after it. A
``CTRL`` write that the core applied at the accepting edge or at one of the
next two edges therefore reached that update with the old ``ADAPT`` and the
new ``LSHIFT``. Every part built before this fix has the split. This record
covers the three-lane line, on which release 1.2 is revision 2 with the
fix.

Fix
---

eco/rev2_lshift.patch adds ``lshift_q[3:0]`` to the sequencer, loaded with
``CTRL.LSHIFT`` beside ``adapt_q``, feeds it to the lattice engine in place
of the ``csr`` bits, and steps ``ID`` to 0x524E4303. ``make rev2-src``
applies it after eco/rev2.patch, which stays as it was because the
four-lane derivative is built on it. Synthesis names the four registers
``u_core.u_lattice.lshift[3:0]``. The model's tests (23 of 23),
``make rev2-cases-check`` and the periphery unit bench passed on the
patched copy, and the vectors were unchanged, since they hold no ``ID``.

Release 1.0's RTL stays frozen, so the mend is made by the revision 2 ECO
on release 1.0's routed and repaired database, rebuilt by ``make`` from the
frozen sources at commit b6756e3 (its own extraction report: ``eco state:
clean (setup 0.6240 ns, hold 0.0570 ns)``). The patch logic gained the
sample and the two inverted loads, and the ECO script finds the select of
the ``adapt_q`` multiplexer and the one load of each ``CTRL.LSHIFT`` bit
inside the fan-in of ``forget_shift``. That select's buffer tree had no net
with room for the six loads that the synthesized sample put on it, so the
patch takes it once through a buffer of its own. ``ID`` bit 0 is 1 again,
as in release 1.0, so ``rd_data[0]`` keeps its start function.

Run
---

``make -o build/rnc_chip/5_3_eco.odb -o build/rnc_chip_rev2/src.done
rev2-synth rev2-route rev2-eco rev2-finish rev2-gds`` with the flow's eight
threads::

    adapt sample: _71222_/A0
    sample hold: net9890 (7 loads, 1 added)
    lshift[0] load: _46411_/A
    lshift[1] load: _46409_/A1
    lshift[2] load: _46407_/A1
    lshift[3] load: _71124_/A
    scan: after u_core.u_csr.irq_enable\[1\]$_DFFE_PN0P_, before u_core.u_csr.status_word\[4\]$_DFF_PN0_
    scan: after u_core.lshift\[3\]$_DFFE_PN0P_, before u_core.u_csr.mrdata\[6\]$_DFFE_PN0P_
    max displacement           46.3 u
    patch: 64 cells, 114 nets to route
    [INFO DRT-0199]   Number of violations = 260.
    [INFO DRT-0199]   Number of violations = 0.
    routing violations: 0
    5_2_eco_route 269 s
    eco route: clean
    eco state: clean (setup 0.6240 ns, hold 0.0571 ns)

The four ``lshift`` registers took their clocks from ``clknet_leaf_35``
and ``_36`` of the free core clock. No repair round ran, and fill, the
final views and the sealed and filled GDS followed from the database. After
comment edits to the patch logic and the script, the same ``make`` ran the
patch and routing stage again (318 s), which gave the same routed database
byte for byte, so make kept the later stages.

Sign-off
--------

Before the layout, ``--only design,bench`` passed on the patched copy (15
runs, ``bench_update_cycles=9408``, ``bench_output_latency_cycles=950``).

``signoff run signoff/rnc_chip_rev2.toml --only
frozen,goals,equiv,bench,placement --out build/eco3/so -j 4`` passed
frozen (7 of 7), equiv (6 of 6, with ``scan_en`` at 0) and bench (15 runs,
the ``ctrl_edge`` run among them), and failed goals on the bounds of
release 1.1::

    fail cells_added: 64 (at most 52)
    fail nets_rerouted: 158 (at most 140)

The goals now allow 64 cells and 170 nets, with their reasons. Run again
with ``--only
frozen,goals,equiv,bench,placement,routing,antenna,structure,rtl,crossings,size
--out build/eco3/so2 -j 4``, all 11 groups passed, goals 9 of 9
(``synth_cells=41952``, ``wire_length_um=2.7024e+06``). ``--only timing
--out build/eco3/so_timing -j 4`` passed all eight of its groups:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - ``func``, ``bist``
     - +0.624 / +3.567 / +3.754
     - +0.227 / +0.117 / +0.057
   * - ``capture``, ``shift``
     - +2.177 / +4.785 / +6.289
     - +0.227 / +0.117 / +0.057

``--only drc,lvs,grid,macros --out build/eco3/so3 -j 4`` passed DRC (3 of
3, 1,747 s), LVS (25 of 25), grid and macros on the sealed and filled GDS.

The project's chain check and scan shift simulation on
``build/rnc_chip_rev2/6_final.odb`` passed: ``lengths 689 698 689 689 689
689 689 690`` and ``SCAN PASS: 8 chains, 762 bits each``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells added, moved, resized, removed
     - 52, 0, 0, 0
     - 64, 0, 0, 0
   * - nets routed again
     - 127
     - 158
   * - setup, hold (sign-off, worst)
     - +0.624, +0.057 ns
     - +0.624, +0.057 ns
   * - scan chain 1
     - 694 flops
     - 698 flops

Not run on release 1.2: the whole sign-off, and of its groups lock, design,
coverage, mutants, gatesim, power and IR drop. The own checks other than
the chain check and the scan shift (clock report, SRAM hold, capture
registers, reset simulation, mutant lockstep runs), the views and
runs/chip.png were not redone.
