Herblay-RNC specification
=========================

Herblay-RNC is a road-noise cancellation processor for four speakers. Each
4 kHz audio frame brings six accelerometer references and four error
microphone samples over a TDM port. A least-squares lattice for each
reference turns the references into 72 backward errors. Multiply-accumulate
lanes form four speaker drives from those errors and adapt 288 speaker
coefficients by filtered-x LMS through 16 secondary-path models. The chip is
built in IHP SG13G2 as one flat design with a 64-pad ring, nine SRAM macros
and about 30,000 standard cells, and runs from a 115.2 MHz core clock, which
gives exactly 28,800 core cycles per frame.

The ports, registers and host-visible behaviour are given in the interface
document (Herblay-RNC interface). This document gives the arithmetic, the
schedule, the memories, the internal structure, the clocks and resets, the
test modes and the floorplan.

Revision 1 is release 1.3 (``rnc_chip``). Revision 2 (``rnc_chip_rev2``,
release 1.4) is a functional change to it that adds a divergence guard and a
new chip identifier. Its structure is given in the section Revision 2. The
four-lane derivative ``rnc_chip_4lane`` (release 2.3) is revision 2 at
``N_LANES`` = 4 with its own identifier and outline, given in the section
Four-lane derivative. Everything else holds for both revisions and for the
derivative. Revision 2.2 (``rnc_chip_4lane_m2``, release 2.4) is a fix of the
derivative made in the metal layers alone on the release 2.3 layout. It
raises ``DIV`` at the eighth clamped update in a row and reads an ``ID`` of
its own, and is given in the section Revision 2.2.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
     - clock
   * - ``rnc_chip``
     - pad ring, 64 I/O cells
     - none
   * - ``rnc_core``
     - clock gates, clock muxes, reset synchronizers, unit instances
     - all
   * - ``tdm_port``
     - TDM receive and transmit, frame lock, word crossings
     - ``tdm_bclk``, ``clk``
   * - ``spi_target``
     - SPI mode 0 shifter, command framing, register crossings
     - ``spi_sck``, ``clk``
   * - ``csr``
     - registers, interrupt, mute and fault outputs, soft reset
     - ``clk``
   * - ``sequencer``
     - frame assembly, per-frame schedule, memory clear, host memory access
     - ``clk``
   * - ``lattice_engine``
     - 6 x 12 lattice stages on one multiplier, state in the two-port macro
     - ``clk`` (gated)
   * - ``reciprocal``
     - reciprocal of a stage energy, normalize, seed table, two Newton-Raphson steps
     - ``clk`` (gated)
   * - ``mac_lane``
     - one 24x18 MAC, history and coefficient macros, address generation
     - ``clk`` (gated, one gate a lane)
   * - ``output_combine``
     - sums the lanes' partial outputs, rounds, saturates, holds the speaker words
     - ``clk``
   * - ``mbist``
     - March C- controller
     - ``clk`` (gated)
   * - ``mbist_collar``
     - registered BIST controls and compare for one macro
     - as its macro
   * - ``sram_sp_512x32``, ``sram_tp_512x32``
     - macro, capture registers, tie-offs, collar
     - as the user
   * - ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``
     - cell wrappers
     -

The lane count is the parameter ``N_LANES`` of ``rnc_core`` (3 to 5). Lane
``l`` owns the backward errors ``k`` with ``k mod N_LANES = l``. Its local
index is ``e = k div N_LANES``, and it owns ``E(l) = ceil((72 - l) / N_LANES)``
errors.

Number formats
--------------

Every value is a two's complement integer with an implied binary point.
``Qa.b`` has ``a`` integer bits including the sign and ``b`` fraction bits.
Two operators are used throughout.

- ``rnd(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)`` for ``s >= 1``, that is an
  arithmetic right shift with round half up. ``rnd(v, 0) = v``.
- ``shf(v, s)`` is ``rnd(v, s)`` for ``s > 0`` and ``v * 2^(-s)`` for
  ``s <= 0``.
- ``satW(v)`` clamps ``v`` to ``[-2^(W-1), 2^(W-1) - 1]``.

Intermediate products and sums are exact. Only the operators above lose
bits.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - sample, forward error ``eta``, backward error ``psi``, microphone ``e``
     - 24
     - Q1.23
   * - reflection coefficients ``KF``, ``KB``
     - 32
     - Q5.27
   * - energies ``F``, ``B``
     - 32, unsigned
     - Q8.24, kept in ``[1, 2^32 - 1]``
   * - conversion factor ``gamma``
     - 32
     - Q2.30, kept in ``[G_MIN, 2^30]``, ``G_MIN = 2^14``
   * - reciprocal mantissa ``R``
     - 24, unsigned
     - ``1/E = R * 2^(1-p)`` for energy ``E`` (see Reciprocal)
   * - block-floating quotient
     - 26 mantissa, 6 exponent
     - value ``mant * 2^(-1-p)``
   * - secondary-path tap word ``T``
     - 32
     - Q2.30, the MAC uses ``T[31:14]`` (Q2.16)
   * - speaker coefficient word ``W``
     - 32
     - Q4.28, the MAC uses ``W[31:14]`` (Q4.14)
   * - step size
     - 17-bit mantissa, 4-bit shift
     - ``mu = mant * 2^(-17-shift)``
   * - lane accumulator
     - 48
     - exact sum of 24x18 products

Reciprocal
----------

The input is an energy ``E`` with ``1 <= E < 2^32``. The output is the pair
``(R, p)`` with ``1/E`` in real terms equal to about ``R * 2^(1-p)``.

1. ``p = floor(log2(E))``, 0 to 31.
2. ``m = (E * 2^(31-p)) div 2^8``, so ``2^23 <= m < 2^24``.
3. ``i = (m div 2^17) mod 64``, the six bits below the leading one.
4. ``y0 = SEED[i]`` with ``SEED[i] = (2^31 div (129 + 2i) + 1) div 2``.
5. Twice: ``d = (m * y) div 2^23``, ``c = 2^24 - d``, ``y = (y * c) div 2^23``.
6. ``R = min(y, 2^23)``.

All divisions here truncate. The result is within ``2^-21`` of ``1/m`` in
relative terms for every input, and the unit is defined for every input from
1 upward. The energy clamps below keep it from seeing zero. The clamp of
step 6 never acts: ``y`` stays below ``2^23`` for every one of the ``2^23``
mantissas, which the lattice unit bench checks exhaustively, so the RTL
omits it.

Lattice stage
-------------

The lattice is the a-priori least-squares lattice with error feedback. Each
reference ``r`` (0 to 5) has 12 stages ``m`` (0 to 11), and each
``(r, m)`` pair keeps seven state words. Stage ``m`` receives the forward
error ``eta``, the backward error ``psi`` and the conversion factor ``gamma``
of order ``m`` for the current frame and passes those of order ``m + 1`` to
stage ``m + 1``. Stage 0 receives ``eta = psi = x``, the reference sample,
and ``gamma = 2^30``.

.. list-table:: Lattice state words, at address ``72 w + k`` with ``k = 12 r + m``
   :header-rows: 1

   * - ``w``
     - name
     - contents
     - value after clear
   * - 0
     - ``KF``
     - forward reflection coefficient
     - 0
   * - 1
     - ``KB``
     - backward reflection coefficient
     - 0
   * - 2
     - ``F``
     - forward error energy
     - 1
   * - 3
     - ``B``
     - backward error energy
     - 1
   * - 4
     - ``PSD``
     - ``psi`` of the previous frame, sign-extended
     - 0
   * - 5
     - ``GD``
     - ``gamma`` of the previous frame
     - ``2^30``
   * - 6
     - ``VD``
     - ``gamma psi / B`` of the previous frame, ``{p[5:0], mant[25:0]}``
     - 0

Addresses 504 to 511 are cleared to zero and are not used. With the
forgetting factor ``lambda = 1 - 2^-s`` (``s`` from ``CTRL.LSHIFT``, taken
when the frame is accepted, see Frame schedule),
stage ``(r, m)`` computes, in this order:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - 1
     - ``eta_next = sat24(eta + rnd(KF * PSD, 27))``
   * - 2
     - ``psi_next = sat24(PSD + rnd(KB * eta, 27))``
   * - 3
     - ``u = sat24(rnd(GD * eta, 30))``
   * - 4
     - ``F' = clampE(F - (F div 2^s) + rnd(u * eta, 22))``
   * - 5
     - ``t = sat24(rnd(gamma * psi, 30))``
   * - 6
     - ``B' = clampE(B - (B div 2^s) + rnd(t * psi, 22))``
   * - 7
     - ``(RF, pF) = recip(F')``, ``wm = sat26(rnd(u * RF, 21))``
   * - 8
     - ``KB' = sat32(KB - sat32(shf(wm * psi_next, pF - 3)))``
   * - 9
     - ``(RB, pB) = recip(B')``, ``vm = sat26(rnd(t * RB, 21))``
   * - 10
     - ``gamma_next = max(gamma - shf(t * vm, pB - 6), G_MIN)``
   * - 11
     - ``KF' = sat32(KF - sat32(shf(VD.mant * eta_next, VD.p - 3)))``
   * - 12
     - write ``KF'``, ``KB'``, ``F'``, ``B'``, ``psi``, ``gamma``, ``{pB, vm}``

``clampE`` clamps to ``[1, 2^32 - 1]``. The clamps ``sat26`` of steps 7
and 9 never act, because ``|u|`` and ``|t|`` are below ``2^23`` and ``R`` is
below ``2^23``, so the rounded quotient stays below ``2^25``; the RTL omits
them. The backward error handed to the
lanes for ``k = 12 r + m`` is ``psi``, the stage's input. The products ``u *
eta`` and ``t * psi`` are never negative, and ``t * vm`` is never negative,
so the energies only fall by the forgetting factor and ``gamma`` never
rises.

Each reflection coefficient has four integer bits above the sign, because in
a least-squares lattice only the product of the two coefficients of a stage is
bounded by one. A forward coefficient of magnitude 2 is exact for the input 1, 2, 4
after a clear, and is carried without saturation. The energies are updated in
time with the conversion factor, so that the backward energy after the input
1, 2 is 0.2 and not the a-posteriori sum 0.04.

While a stage has seen fewer frames than its order, the exact least-squares
solution itself has coefficients far above 16 and errors above full scale,
so the clamps act in the first frames after a clear. In the workload case
of the reference model, every clamp of ``KF`` and ``eta`` falls in those
frames.

The stages of one reference run in order, and the six references are
interleaved on one multiplier (a 32 by 24 bit product). Steps 7 and 9 each
use the reciprocal once, so a frame needs 144 reciprocals.

Lanes
-----

Every lane holds two single-port macros.

.. list-table:: Lane memories
   :header-rows: 1

   * - macro
     - address
     - contents
   * - history
     - ``20 e + j``, j = 0 to 19
     - ring of the last 20 values of ``b_k`` for local error ``e``, sign-extended
   * - coefficients
     - ``20 (4 j + s) + i``, j, s = 0 to 3, i = 0 to 19
     - tap ``i`` of the secondary path from speaker ``s`` to microphone ``j``
   * - coefficients
     - ``320 + 4 e + s``
     - speaker coefficient ``W(s, k)`` for local error ``e``

Updates are counted from zero after each core reset. In update ``n`` the
value ``b_k(n)`` is written at ``20 e + (n mod 20)``, and ``b_k(n - i)`` is
read from ``20 e + ((n - i) mod 20)``. Values before the first update are the
zeros of the clear.

Output
~~~~~~

For each speaker ``s`` every lane forms ``A(l, s) = sum over its k of
W(s,k)[31:14] * b_k(n)``, exactly, in its 48-bit accumulator, with the
coefficients from before this frame's adaptation. ``output_combine`` adds the
lanes exactly and forms the speaker word ``y_s = sat24(rnd(sum over l of
A(l, s), 14))``. A clamp sets ``STATUS.SAT``. The result does not depend on
``N_LANES``.

Adaptation
~~~~~~~~~~

When ``CTRL.ADAPT`` was set at the frame start, every lane does, for each
owned ``k`` and each speaker ``s``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - 1
     - for each microphone ``j``: ``xf(j) = sat18(rnd(sum over i of T(j,s,i)[31:14] * b_k(n - i), 23))``
   * - 2
     - ``g = sat24(rnd(sum over j of e_j * xf(j), 16))``
   * - 3
     - ``W(s,k)' = sat32(W(s,k) - rnd(MU_s.mant * g, 12 + MU_s.shift))``

Here ``e_j`` is microphone ``j`` of the same frame. Every lane holds its own
copy of all 320 taps.

Frame schedule
--------------

The sequencer starts an update when slots 0 to 5 of one TDM frame have all
been accepted (see the interface document for the rules). At the clock edge
that accepts the frame it takes ``CTRL.ADAPT`` into ``adapt_q`` and
``CTRL.LSHIFT`` into ``lshift_q[3:0]``, so that both fields of the update
come from one value of ``CTRL``. The adapt phase runs only when ``adapt_q``
is set, and the lattice engine loads ``forget_shift`` from ``lshift_q`` when
the lattice starts, at the third edge after the accepting edge. The update
runs these phases.

.. list-table::
   :header-rows: 1

   * - phase
     - work
     - cycles at 3, 4 and 5 lanes
   * - lattice
     - 72 stages, 6 references interleaved, a stage started every 11 cycles; each lane writes the errors it owns into its history
     - 826 at every lane count
   * - output
     - each lane reads its coefficients and the new history entries, 4 speakers in turn; ``output_combine`` adds, rounds and saturates
     - 110, 87, 76
   * - adapt
     - for each owned error and speaker, 80 tap products with the gradient steps and the previous coefficient update in their gaps
     - 8,462, 6,350, 5,294
   * - host
     - one queued memory access, then idle until the next frame
     - rest of the frame

The cycle counts were measured in the core unit bench. An update starts at
the clock edge at which ``STATUS.RUN`` rises, and every cycle count of an
update is taken from that edge. ``UCYCLES`` counts to the edge at which
``RUN`` falls. A full update then takes 9,401, 7,265 and 6,197 cycles, against
the limit of 20,000. The speaker words are handed to the TDM port 943, 920 and
909 cycles after the update starts, and ``STATUS.OUT`` is set at the next
edge. An update without adaptation ends at the edge that hands over its
words, so its ``UCYCLES`` is 943, 920 and 909. The update starts a few cycles after the last reference bit
crosses from the TDM domain, so the output latency stays well inside 1,500
cycles. The chip bench measures the full update and the output latency from
the pins (9,408 and 950 cycles at three lanes).

Memory clear
~~~~~~~~~~~~

After every core reset the sequencer writes all 512 words of every macro in
parallel, one address a cycle. Lane memories get zero. The lattice state gets
the values in its table, so energies start at 1 and conversion factors at
``2^30``. The clear lasts 520 cycles (512 writes, then 8 for the last writes
to reach the macros).

Revision 2
----------

Revision 2 stops adaptation after four clamped updates in a row and reports
it in ``STATUS.DIV``. The rule as the host sees it, with the cases that meet
in one cycle, is in the interface document (Herblay-RNC interface, Revision 2
registers, Revision 2 outputs and Requests that meet). The guard is placed in
``csr``, which already holds the sticky status bits and receives both events
that it needs: the clamp event ``evt_sat`` from ``output_combine`` and the
update end ``evt_upd`` from the sequencer. No other unit holds any of its
state.

.. list-table:: Registers added to ``csr``
   :header-rows: 1

   * - register
     - function
   * - ``clamp_seen``
     - set by ``evt_sat``, cleared at ``evt_upd``, so it marks the running update as clamped
   * - ``div_count[1:0]``
     - clamped updates in a row, changed at ``evt_upd`` and cleared by a write of 1 to ``STATUS[7]``
   * - ``div``
     - ``STATUS[7]``, set at the ``evt_upd`` that ends the fourth clamped update in a row
   * - ``irq_enable[7]``
     - ``IRQEN[7]``

The last ``evt_sat`` of an update comes with the last speaker word, at least
one cycle before its ``evt_upd`` even when the update does not adapt, so
``clamp_seen`` is complete when the count changes. The soft reset clears the
four registers with the rest of the ``clk`` domain. A soft reset in
mid-update stops the update before its ``evt_upd``, so that update is never
counted.

In revision 2 ``csr`` gives the sequencer ``CTRL.ADAPT`` and not the
next-state value of ``div`` in place of the bit itself, and ``adapt_q``
(Frame schedule) is unchanged. A ``div`` that is set, or cleared by a host
write, at the accepting edge therefore already applies to the new update.
The ``CTRL.ADAPT`` bit itself is kept and read back as written. An update
that starts with ``div`` set skips the adapt phase exactly as one with
``CTRL.ADAPT`` clear, so it ends after the lattice and output phases and its
``UCYCLES`` is the same as for such an update.

``div`` joins the terms of the registered ``irq`` (through ``irq_enable[7]``),
``mute`` and ``fault`` outputs of ``csr``, and ``ID`` reads 0x524E4305.

Four-lane derivative
--------------------

``rnc_chip_4lane`` is the revision 2 function at ``N_LANES`` = 4, with nine
macros (four history, four coefficient and the two-port lattice macro), an
``ID`` value and an outline of its own. The top and core modules, clocks,
modes, ports, pad order, register map, memory spaces and TDM slots are those
of revision 2.

The derivative is built as release 2.3, a base layout for later metal-only
fixes, on the outline of releases 2.0 and 2.1 and with spare cells. It reads
``ID`` 0x524E4423, and the low byte of its ``ID`` can be changed in metal
(Metal revision field).

Sources
~~~~~~~

The derivative is built from a copy of the sources in
``build/rnc_chip_4lane/src``, which make writes from the release sources and
then applies the revision 2 patch and the derivative's patch
(``make 4lane-src``). The derivative's patch sets the default of ``N_LANES``
in ``rnc_core`` to 4 and the derivative's ``ID``, freezes the new outline,
sets the lane column rule, the placement density and the build folder, and
carries the derivative's model and vector generator. From release 2.1 it
also adds ``metal_revision``. The testbench sets no parameter, so the RTL
default is the chip's lane count. No file that releases 1.3 and 1.4 read is
changed.

At four lanes every lane owns 18 backward errors. Its history macro uses 360
words and its coefficient macro 392 (320 taps and 72 speaker coefficients).

The speaker words, clamps, ``DIV``, coefficients and lattice state do not
depend on the lane count. The derivative's vector generator runs every case
at ``N_LANES`` 3, 4 and 5 and stops if any of them differ, and the results in
``tests/cases/4lane`` equal those of the revision 2 vectors. Only the time at
which an update ends depends on the lane count, and with it the bit at which
``DIV`` cuts the speaker words (``<case>_cut_expect.hex``, written from the
four-lane run).

Frame schedule at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane 0 owns the most errors, ``E(0) = ceil(72 / N_LANES)``, and sets the
length of the output and adapt phases. In the Frame schedule table, the adapt
phase takes 88 cycles for each of its errors and speakers plus 14 (the 80 tap
products with the gradient steps and coefficient updates in their gaps), and
the output phase with the cycles around the phases takes 4 cycles for each
error plus 17. With the 826 cycles of the lattice phase, an adapting update
takes ``857 + 356 E(0)`` cycles. This gives the measured totals, 9,401 at
three lanes (``E(0)`` = 24) and 7,265 at four (``E(0)`` = 18). The core unit
bench run on the derivative's own sources gave 7,265 as well (826, 87 and
6,350 cycles by phase).

At the pins the chip bench measured 9,408 cycles from E(191) to the end of
the update at three lanes (``workload`` run of the release 1.0 sign-off), 7
more than ``UCYCLES``. At four lanes the update ends 7,272 cycles after
E(191), as the chip bench measured in the ``workload`` run of the
derivative's sign-off. One bit time is 28,800 / 512 = 56.25 cycles, so
the update ends 129.3 bit times after E(191), between E(320) and E(321) in
slot 10. At three lanes it ends 167.3 bit times after E(191), between E(358)
and E(359) in slot 11. An adapting update that sets ``DIV`` thus cuts the
speaker words at the start of slot 10 and not in slot 11 (Herblay-RNC
interface, Revision 2 outputs). The speaker words are handed to the TDM port
920 cycles after the update starts, 927 cycles after E(191) at the pins in the
same run (950 at three lanes).

Memory BIST
~~~~~~~~~~~

``mbist`` runs March C- on the nine macros in parallel through their BIST
ports, as given in Memory BIST. The controller's sequence depends on the word
count only, so ``bist_done`` rises at the 5,129th rising edge of ``clk``
after ``rst_n`` rises, as at three lanes. The ``bist`` run of the
derivative's sign-off measured 5,129 cycles.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The floorplan script sized the core from the derivative's first synthesis
(``make 4lane-synth``: 48,220 logic cells, 677,909 um2, 6,274 flops) by the
rule of Floorplan, and the outline was then frozen. The core is 1,636.80 by
1,636.74 um (433 rows) and the die 2,362.56 um a side, which gives 5.58 mm2
against the die area goal of 5,720,000 um2 in the derivative's sign-off
limits. A netlist that needs a core more than one row larger stops the
floorplan, and one that needs less than a row more starts on the frozen core
a little above 52%. The netlist of release 2.3 starts at 52.03% of the free
core, since at 52% it would need a core of 1,637.02 um against the frozen
1,636.74 um.

The lane tiles form a 2 x 2 grid in the east of the core, placed from the
northeast corner, so the grid leaves no southwest slot. Each tile is that of
release 1.0 (facing macros, pin edges, halos, capture registers at the pins)
and spans half the core height, so the read paths keep their budget. The
control region is the west column, 443 um wide, with the rotated two-port
macro at its north end and the lattice engine beside its pins. ``tdm_port``,
``spi_target``, ``csr``, ``sequencer``, the reset and clock entry and
``mbist`` are placed in the southwest, near their pads.

A lane holds more cells than the control logic has for its share of the core
(design review V1), so a shorter tile would only fill the bands further. The
lane columns are widened instead, until the bands and the control region
start at the same utilization. The width comes from one lane mapped alone by
the synthesis script (``flow/lane_area.tcl``: 91,881 um2 of logic and 716
flops), with the scan and hold allowances, because flat synthesis names only
the registers. For a band of height ``H`` in a free core of area ``F`` with
``n`` lanes of cell area ``A`` and control cells of area ``C``, the column is
``A F / (H (C + n A))`` wide, and no narrower than a macro with its halo. The
extra width lies west of each column's macros, along the whole tile.

.. list-table:: Start utilization, floorplan report of the frozen outline for release 2.3 (``make 4lane-floorplan``, ninth whole sign-off)
   :header-rows: 1

   * - region
     - size
     - utilization
   * - each lane band
     - 585.1 x 344.3 um
     - 52.6%
   * - control region
     - 707,763 um2
     - 51.4%
   * - core left by macros and halos
     - 1,513,540 um2
     - 52.03%

Clock plan
~~~~~~~~~~

``clk`` enters at the southwest pad as in release 1.0. A spine of
repeaters brings it to the core centre and an H-tree to a tap in each of
16 tiles, as in release 1.0, so the trunk grows with the larger core. The
insertion delay is budgeted at 3.1 ns against the 3.5 ns limit: 0.4 ns for
the pad, 1.3 ns for the trunk and 1.4 ns for the tree below the taps. A
small group of a clock gate's registers joins the group of its gate in a
neighbouring tile only, and keeps a copy of its gate otherwise, since one
register pulled across the core set the insertion delay of the whole clock
in the first tree (run record Four-lane derivative: clock tree). From
release 2.1 a small group joins a neighbouring tile only when every one of
its pins lies within a cluster diameter (60 um) of that tile's group, and a
register left more than 200 um from its leaf is moved to an open leaf of its
own tree or to a copy of the nearest leaf buffer, so that no clock pin lies
more than 300 um from its driver (run record Release 2.1: clock tree). In the fourth whole sign-off, ``make clock-report`` on
release 1.0 measured 0.449 ns of skew in ``shift`` at the slow corner and an
SRAM clock advance of at most 0.008 ns. The register spread is therefore
budgeted at 0.45 to 0.5 ns, and the SRAM clock pins are clocked at most
0.1 ns ahead of their lane flops, so that skew stays within 0.6 ns. The
measured figures are in the integration notes (Herblay-RNC integration
notes, Four-lane derivative).

Spare cells
~~~~~~~~~~~

From release 2.1 the derivative is a tape-out base and carries spare cells,
so that a later fix can be made in the metal layers alone. They are added
after global placement by ``flow/spares.tcl`` in clusters of nine cells,
each within a 2-row footprint.

.. list-table:: One cluster
   :header-rows: 1

   * - cell
     - count
     - instance
   * - ``sg13g2_inv_2``
     - 2
     - ``spare_<n>_inv0``, ``spare_<n>_inv1``
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 1 each
     - ``spare_<n>_nand``, ``spare_<n>_nor``
   * - ``sg13g2_a21oi_2`` (AND-OR with inverted output)
     - 1
     - ``spare_<n>_aoi``
   * - ``sg13g2_mux2_2``, ``sg13g2_xor2_1``
     - 1 each
     - ``spare_<n>_mux``, ``spare_<n>_xor``
   * - ``sg13g2_buf_4``
     - 1
     - ``spare_<n>_buf``
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 1
     - ``spare_<n>_flop``

The inputs of the combinational cells and the flop's data input are tied
low through the cluster's own tie cells (``spare_<n>_tielo0`` and
``spare_<n>_tielo1``, at most 8 loads each), and the flop's reset is tied
high (``spare_<n>_tiehi``). Combinational outputs are left open. The
combinational cells, the ties and their nets are marked don't-touch, so
repair leaves them, and a fix must clear that mark on a net before it
connects to it. The flop is not marked, since the tree builder must connect
its clock. Each spare flop is a sink of the clock that most of its eight
nearest registers share, ``clk`` or a clock gate on it that the test modes
hold open, never a test clock mux or an inverted clock. Its scan pins are
left open for the stitching, so it sits in a scan chain like any other flop,
and its data and reset are never active.

Clusters are sited on a grid over the standard-cell area, 200 um in the lane
bands and 150 um in the control region, where the sequencer and the
register file sit. A tile that a cluster already reaches within 140 um gets
none. No cluster lies in a macro halo or in the 30 um strip in front of a
macro's pin halo, where the capture registers are. Every standard cell then
lies within 150 um (straight line) of a cluster centre. The floorplan check
measures the distance, the mix and the keep-outs on the placed database
(``make 4lane-check-floorplan``).

Metal revision field
~~~~~~~~~~~~~~~~~~~~

From release 2.1 the low byte of ``ID`` is driven by tie cells, so that a
fix made in metal alone can also change the identifier. ``ID[31:8]`` stays a
constant of ``csr``. ``ID[7:0]`` comes from ``metal_revision``, instantiated
in ``csr`` as ``u_revision``, which holds one ``sg13g2_tiehi`` and one
``sg13g2_tielo`` for every bit. The parameter ``REVISION`` connects each bit
to the output of one of its two cells, and the output of the other cell is
left open. All eight bits are metal-programmable. The high nibble is the
major and the low nibble the minor release number, 2 and 3 in release
2.3 (Herblay-RNC interface, Identifier from release 2.1).

The 16 cells carry the keep attribute, so synthesis removes no open cell and
does not merge them with the netlist's own tie cells. The tie repair before
global placement would replace each used cell by a new one beside its load
and delete the open ones, so the 16 cells are marked don't-touch ahead of
it. Both cells of every bit are placed beside the register file of
``csr``. After flattening they are found by these names, with ``b`` from 0
to 7:

.. list-table::
   :header-rows: 1

   * - object
     - name
   * - tie-high cell
     - ``u_core.u_csr.u_revision.g_bit[b].u_tie_high``
   * - tie-low cell
     - ``u_core.u_csr.u_revision.g_bit[b].u_tie_low``
   * - their outputs
     - ``u_core.u_csr.u_revision.g_bit[b].tie_high``, ``u_core.u_csr.u_revision.g_bit[b].tie_low``

In release 2.3 bits 0, 1 and 5 take their tie-high cells and the other five
bits their tie-low cells. Each used output has exactly one load, a gate of
the read multiplexer in front of ``rd_data``. A metal-only fix steps the
field by moving the load of every bit that changes from the output of its
tie-low cell to that of its tie-high cell, or back, in the metal layers
only. Both cells of every bit are already in the base layers, so every value
of the byte can be reached this way. Raising the metal revision from 3 to 4
(0x524E4424, release 2.4), for example, moves bits 0 and 1 to their tie-low
cells and bit 2 to its tie-high cell. The RTL of the fix sets ``REVISION``
to the new value, so that the fixed netlist stays equivalent to it.

Revision 2.2
------------

Revision 2.2 is the function of release 2.3 with one change to the
divergence guard: ``DIV`` rises at the end of the eighth clamped update in
a row, not the fourth. ``ID`` reads 0x524E4424, with major release 2
in bits [7:4] and minor release 4 in bits [3:0]. Everything else, the
update schedule, outline, floorplan, pads and clocks included, is release
2.3's. The rule as the host sees it, with the cases that meet in one cycle,
is in the interface document (Herblay-RNC interface, Revision 2.2).

The change lies in ``csr`` alone. The count of clamped updates in a row
gains a third bit, and the set condition compares it with 7.

.. list-table:: Guard registers of ``csr``
   :header-rows: 1

   * - register
     - revision 2
     - revision 2.2
   * - ``clamp_seen``
     - set by ``evt_sat``, cleared at ``evt_upd``
     - as revision 2
   * - ``div_count``
     - ``[1:0]``, changed at ``evt_upd`` and cleared by a write of 1 to ``STATUS[7]``
     - ``[2:0]``, changed and cleared as in revision 2
   * - ``div``
     - set at the ``evt_upd`` that ends a clamped update with ``div_count`` = 3
     - set at the ``evt_upd`` that ends a clamped update with ``div_count`` = 7
   * - ``REVISION`` of ``metal_revision``
     - 0x23 (release 2.3)
     - 0x24

As in revision 2, ``div_count`` changes only at ``evt_upd``, returns to 0
after an update that is not clamped, at the set of ``div`` and at a
clearing write, and goes on counting while ``div`` is set. The soft reset
and ``rst_n`` clear it.

Sources
~~~~~~~

Revision 2.2 is built from a copy of the sources in
``build/rnc_chip_4lane_m2/src`` (``make 4lane-m2-src``). Make writes it as
it writes the derivative's copy and then applies the revision 2.2 patch,
which changes ``csr``, the reference model, the vector generator, the
testbench and the copy's sign-off level. No file of releases 1.3 to 2.3 is
changed. The vectors are in ``tests/cases/4lane_m2``
(``make 4lane-m2-cases``, held to the generator by ``make
4lane-m2-cases-check``). Their divergence case runs 28 frames: ``DIV`` rises
after frame 7, is cleared before frame 10, seven clamped updates and an
unclamped one follow, and ``DIV`` rises again after frame 25. The other
three cases are those of the derivative, and the saturation case now sets
``DIV`` after frame 11 in place of frame 7.

The reference netlist of the revision 2.2 RTL is written by the copy's
synthesis script (``make 4lane-m2-synth``). It is the netlist that the
fixed layout is proved equivalent to, and it is not placed.

.. list-table:: Synthesis, ``1_synth_cells.txt`` of each netlist, ninth whole sign-off
   :header-rows: 1

   * - netlist
     - logic cells
     - logic area
     - flops
   * - release 2.3 (``make 4lane-synth``)
     - 48,319
     - 679,748 um2
     - 6,278
   * - revision 2.2, release 2.4 (``make 4lane-m2-synth``)
     - 48,240
     - 679,135 um2
     - 6,279

The RTL adds one flop and a few gates of its cone, but the mapping of the
whole netlist shifts by up to about a hundred cells of a type, so the
difference in cells is not the size of the fix. The layout takes the
change from spare cells only.

Change in the layout
~~~~~~~~~~~~~~~~~~~~

The fix is made on the release 2.3 database, and no cell is added, removed,
moved or resized. The third count bit is a spare flop of a cluster near
``csr``, whose data, reset and enable (a spare 2:1 mux, since the kit's
flops have no enable) are reconnected, while its clock and scan connections
stay as they are. The revision field steps from 0x23 to 0x24 by moving
bits 0 and 1 to their tie-low cells and bit 2 to its tie-high cell (Metal
revision field).
The new nets are routed on Metal1 to Metal4, so the fix changes the masks
of Metal1 to Metal4 and Via1 to Via3 at most.

Internal interfaces
-------------------

Each SRAM wrapper registers its read data once in a capture register that
sits at the macro's pins. A read requested at clock edge ``t`` is captured at
edge ``t + 1`` and is usable by logic at edge ``t + 2``.

.. list-table:: ``sram_sp_512x32``
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - macro and capture clock
   * - ``ce``, ``we``
     - in
     - access, and write when ``we``
   * - ``addr[8:0]``, ``wdata[31:0]``
     - in
     - address, write data
   * - ``rdata[31:0]``
     - out
     - capture register
   * - ``bist_*``
     - in, out
     - BIST bus and fail flag (see Memory BIST)

``sram_tp_512x32`` has a write port (``we``, ``waddr``, ``wdata``) on port A
and a read port (``re``, ``raddr``, ``rdata``) on port B.

.. list-table:: Backward-error bus, from ``lattice_engine`` to every lane
   :header-rows: 1

   * - signal
     - meaning
   * - ``b_valid``
     - one cycle per error
   * - ``b_index[6:0]``
     - ``k = 12 r + m``
   * - ``b_data[23:0]``
     - ``psi`` of stage ``(r, m)``

The bus is registered at the lattice engine and again in each lane. Every
error is sent exactly once per update, in any order.

.. list-table:: Lane controls, from ``sequencer`` to every lane
   :header-rows: 1

   * - signal
     - meaning
   * - ``clear``, ``clear_addr[8:0]``
     - write zero at ``clear_addr`` in both macros
   * - ``frame_ptr[4:0]``
     - ``n mod 20``, steady during an update
   * - ``out_start``
     - start the output phase
   * - ``adapt_start``, ``mic[95:0]``, ``mu``
     - start the adaptation phase with the four microphone words and the step sizes
   * - ``host_*``
     - one memory access in the host phase
   * - ``out_valid``, ``out_spk[1:0]``, ``out_acc[47:0]``
     - lane output, one speaker a cycle, all lanes together
   * - ``out_done``, ``adapt_done``
     - phase complete (lane 0 is used; all lanes run the same count)

Clocks
------

``clk`` is 115.2 MHz (8.68 ns) and enters at the southwest corner pad. The
TDM bit clock ``tdm_bclk`` (2.048 MHz, 488.28 ns) and ``spi_sck`` (10 MHz at
most) are asynchronous to ``clk`` and to each other.

Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with the test
enable on ``test_mode``. Each lane, the lattice engine and the BIST
controller has one. In ``bist`` mode every gate in front of a macro, a
capture register or a collar is held open, and so is the controller's own.
In the test modes ``clock_mux`` puts the ``tdm_bclk`` and ``spi_sck`` domains
on ``clk``.

Every crossing is one of these:

- a held word qualified by a toggle that passes a ``sync_2ff``;
- a level that passes a ``sync_2ff`` (the TDM frame lock, ``mute``);
- a synchronized reset;
- the static mode pins.

Each is constrained by ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``. No crossing uses a clock group or a full false path.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - release
     - minimum length
   * - ``rst_n`` low
     - every domain, at once
     - ``clk`` and ``tdm_bclk`` domains through their own ``reset_sync``; SPI at once
     - 2 us (four ``tdm_bclk`` periods)
   * - soft reset (``CTRL.SRST``)
     - the ``clk`` domain except the crossing flops
     - after 16 cycles, then the memory clear
     - 16 ``clk`` cycles, generated inside
   * - ``spi_csn`` high
     - the SPI shifter and bit counter
     - at the falling edge of ``spi_csn``
     - 100 ns

A ``reset_sync`` releases its domain at the second rising edge of the
domain's clock after ``rst_n`` rises. When ``rst_n`` rises within the setup
and hold window of the first edge, the release can come one edge later.

The flops of every crossing (toggles, last-seen copies and held words) are
reset by ``rst_n`` alone, on both sides, so a soft reset never splits a pair.
A soft reset restarts the update count ``n`` at zero and the frame assembly,
which then waits for slot 0.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - ``func``
     - 0
     - 0
     - 115.2 MHz
   * - ``bist``
     - 0
     - 1
     - 115.2 MHz
   * - ``capture``
     - 1
     - 0
     - 25 MHz
   * - ``shift``
     - 1
     - 1
     - 25 MHz

The scan enable of every scan flop is ``test_mode & scan_en``. In the test
modes the reset synchronizers are bypassed by ``rst_n``.

Memory BIST
~~~~~~~~~~~

``mbist`` runs March C- (10 operations a word) on all ``2 N_LANES + 1``
macros in parallel from the release of reset in ``bist`` mode. A collar in
each SRAM wrapper holds registered copies of the controller's address, data
and controls and drives the macro's BIST port. The two-port macro is written
on port A and read on port B. The collar compares the functional capture
register with the expected data one cycle later and keeps a sticky fail flag.
No BIST cell sits between a macro's ``DOUT`` and its capture register.
A miscompare does not end the test. At its end the controller's result
register takes ``bist_done`` high and the OR of the collars' flags into
``bist_fail``, so ``bist_fail`` is low until ``bist_done`` rises and rises at
the same edge when any collar has flagged a miscompare. Both pins, and
``STATUS.BDONE`` and ``STATUS.BFAIL``, then hold until the next reset, and a
write to ``STATUS`` leaves them. With the ``clk`` domain released at the second edge,
``bist_done`` rises at the 5,129th rising edge of ``clk`` after ``rst_n``
rises. The controller leaves its idle state at the third edge, makes the
5,120 operations at the next 5,120 edges and waits five more for the last
compare to pass the collars, and the output register adds one edge.

Floorplan
---------

The die is square, with 16 pads of 80 um on each side and the corner cells
of the kit's I/O library. The core is square and is sized so that the
standard cells fill 52% of the core area left by the macros and their
halos. The cell area counted for that is the synthesized area, with scan
flops at their scan size and an allowance of about 1,000 delay cells at the
SRAM inputs for hold. The floorplan script computes every size and position
from the synthesized netlist and ``N_LANES``, and finds macros and pads by
their instance names. The outline was frozen with the RTL at a core of
1,508.6 by 1,508.2 um and a die of 2,234.4 um a side. A netlist that needs
a larger core stops the floorplan, and a smaller one keeps the frozen core
at a lower utilization.

Each lane is a tile of two facing single-port macros. The history macro
sits above with its pins down, the coefficient macro below, mirrored, with
its pins up, and the lane's logic fills the band between them. Lane tiles
fill a grid from the northeast corner, row by row from east to west, two
columns wide for 3 or 4 lanes and three for 5. The control region takes the
southwest slot that the grid leaves and a column along the west edge. The
two-port macro stands in that column, rotated so that its pins face east,
with the lattice engine beside its pins. ``output_combine`` sits at the west
edge of the lane array, between the rows of bands.

Every macro has a 40 um halo, 10 um on its pin edge so that the capture
flops stay close to the pins, and keeps its halo from the core edge as a
channel for pad wiring. Each lane band starts at 60% utilization or less.
The bands are not fenced. The placer keeps each lane's logic beside the
macros that its capture flops read, and the floorplan check holds every
band to the 60% limit, hold allowance included. Region fences on the bands
made global placement diverge (GPL-0305), because the placer counts the
fixed macro and halo area inside a region into its density.
The pad order is the lead table of the interface document for every lane
count, so the floorplan fits the pinout and not the other way round.

The read path budget sets the lane placement. A single-port macro's
clock-to-output at the slow corner is 6.38 ns (two-port 6.56 ns). With the
5% late derate, 0.3 ns of setup uncertainty and a scan flop's setup time,
about 1.2 ns of the 8.68 ns period is left for the wire from the pin to the
capture flop and for clock skew. Each ``DOUT`` bit therefore drives exactly
one capture register, placed at the pin.

Clock tree
----------

``clk`` enters at the southwest corner, the corner farthest from the lanes
that hold most of the clock pins. A buffered trunk runs from the pad to the
centre of the lane array, and the tree is built below its taps with a fanout
of 8 at most, the kit's limit. The insertion delay budget is 0.4 ns for the
pad, 1.2 ns for the trunk and 1.4 ns for five levels of leaf tree, 3.0 ns
against the 3.5 ns limit. The SRAM clock pins hang on the register tree and
are clocked at most 0.2 ns ahead of their lane flops, so that skew, 0.35 ns
of register spread and at most 0.2 ns of advance, stays within 0.6 ns. The
test clock muxes take ``clk`` from a point of the tree whose delay matches
the rest, so that the muxed domains meet the same limits in ``capture`` and
``shift``.

Power grid
----------

The core ring is on TopMetal1 and TopMetal2 and is fed by the 8 VDD and VSS
pad pairs. Its VDD and VSS rings are 10 um wide, the inner one 4.5 um from
the core. In ``rnc_chip`` and ``rnc_chip_rev2`` they stand 5.0 um apart, the
kit's TopMetal2 space beside a line wider than 5.0 um over a run of more
than 50 um (SG13G2 layout rules, TM2.bR); in ``rnc_chip_4lane`` and
``rnc_chip_4lane_m2`` they stand 2.0 um apart, which breaks that rule
(README, Known issues). Stripes run on TopMetal1 (vertical) and TopMetal2 (horizontal),
with Metal5 stripes (horizontal) below them and Metal1 follow-pin rails for
the cells. The core's Metal5 stripes are 1.2 um wide, 75.6 um apart for
each net and centred between two rails, and the rails reach TopMetal1
through via stacks beside them. The single-port macros' vertical Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) are crossed by the Metal5 stripes. The rotated
two-port macro has horizontal Metal4 pins, so its grid joins them straight to
the TopMetal1 stripes. Signals use Metal1 to Metal5 only. The static drop
limit is 3% (36 mV) on each rail at the sustained workload's activity,
measured from the pads.
