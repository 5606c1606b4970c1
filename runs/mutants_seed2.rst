Mutants: second draw on revision 2.2
====================================

The mutant check draws its mutants from each expression's own text, so the
sign-off draw of a part is the same at every run. A second draw on the
revision 2.2 RTL, run again from the sources of commit b6756e3 with

.. code-block:: sh

   signoff run signoff/rnc_chip_4lane_m2.toml --only lock,design,bench,coverage,mutants --seed 2 -j 4

failed the check, with the ten survivors that signoff/pending listed::

    FAIL  mutants      1 of 2 items passed, 1054 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Cause
-----

Four survivors change the pins, but only in cases that no run made.

- 5, ``rst_n`` left out of the SPI frame reset. ``spi_miso`` keeps a one
  through ``rst_n`` until the next falling edge of ``spi_sck``. Every read
  that ``rst_n`` met in the bench was at 10 MHz or ended on a zero.
- 7, ``frame_locked`` stuck at 1 in the port's word strobe. The port hands
  over the words of the frame before the lock. The core drops them because
  it is not locked, and only a word that meets the memory clear shows, as
  ``STATUS.DROP``. No clear met such a frame.
- 9, the fourth element of March C- running up the addresses. A stuck cell
  is found in any order, and the bench had no other fault.
- 105, the memory clear skipping lane 2's history. The bench's adapting
  frames came only after a reset at power-up, when the histories were
  still zero from the start of simulation.

The other six (11, 12, 14, 91, 92 and 108) change no pin under the inputs
that the specification allows (testbench README, Second mutant draw).

Fix
---

Each of the four got a check in a run that every part already has.

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - check
   * - 5
     - ``resets``, both seeds
     - a read of ``ID`` at 1 MHz stopped with ``spi_csn`` low after its
       second data bit, a one, then ``rst_n``, with ``spi_miso`` low
   * - 7
     - ``resets``, both seeds
     - a gap in ``tdm_fsync``, then a soft reset whose clear covers slot 0
       (seed 1) or slot 5 (seed 2) of the frame before the lock, with no
       ``STATUS.DROP``
   * - 9
     - ``bist_fault``
     - a coupling fault in the lane 2 history macro, which March C- finds
       only in its fourth element
   * - 105
     - ``spi``
     - four updates ahead of the soft reset, so that the adapting frames
       after it find stale history words unless the clear removed them

Each check was first shown against its mutant with the bench built on the
draw's own mutated netlist (``+signoff_mutant=N``). With the mutant on::

    mutant 5, resets seed 1: FAIL in rst_n: ... spi_miso 1 (want 0 0 0 1 0), 46 times
    mutant 7, resets seed 1: FAIL soft reset over slot 0 before the lock: STATUS 0x00000008, want no DROP
    mutant 7, resets seed 2: FAIL soft reset over slot 5 before the lock: STATUS 0x00000008, want no DROP
    mutant 9, bist_fault:    FAIL lane 2 history macro, ...: bist_fail 0 as bist_done rises, want 1
    mutant 105, spi:         FAIL frame 8: speaker words f2b339 1e930d 8fc6c6 ffc456, expected f2b339 1ec0d7 8fc6c6 000000

and with none, all four runs passed. The six equivalent mutants were run in
lockstep with the design (``make mutant-lockstep``, patches
``tests/cases/mutants/s2-*.patch``).

After
-----

The same draw with the new bench, from the same sources::

    PASS  mutants      2 of 2 items passed, 998 s

.. list-table::
   :header-rows: 1

   * -
     - before
     - after
   * - all modules
     - 24 of 30 (80%)
     - 27 of 30 (90%)
   * - control logic
     - 16 of 20 (80%)
     - 17 of 20 (85%)
   * - survivors
     - 5, 7, 9, 11, 12, 14, 91, 92, 105, 108
     - 11, 12, 14, 91, 92, 108

The bench's runs took 44 s in both, on a loaded machine.

Draws of every part
-------------------

CI now runs the mutant check in the function step of every part, with the
new bench. In the CI run below each part's sign-off draw gave the same
figures and left only the survivors that the lockstep runs already show
equivalent (testbench README, Known limits).

.. list-table::
   :header-rows: 1

   * - part
     - all modules
     - control logic
     - survivors
     - mutants (s)
   * - release 1.0
     - 28 of 30
     - 18 of 20
     - 12, 16, 103, 108
     - 2,115
   * - release 1.1 (revision 2)
     - 28 of 30
     - 18 of 20
     - 12, 16, 103, 109
     - 2,208
   * - release 2.1
     - 28 of 30
     - 18 of 20
     - 13, 16, 105, 109
     - 2,195
   * - release 2.2
     - 28 of 30
     - 18 of 20
     - 13, 16, 105, 109
     - 2,201

Coverage stayed at 99.59% of lines on every part and 98.60%, 98.62%,
98.63% and 98.63% of branches.

Lockstep runs
-------------

``scripts/mutant_lockstep.py`` ran the six equivalent survivors of the
second draw on every part. The first try on revision 2.2 failed two of them
on registers that the mutation itself changes and no output reads::

    FAIL mutant s2-12: ..., 2 of 18 runs differ; ... first u_core.g_lane[1].u_lane.host_rdata at 9.930 us
    FAIL mutant s2-14: ..., 11 of 18 runs differ; ... first u_core.u_tdm.tx_toggle_sync at 0.035 us

In mutant 12 the stuck cell of the ``bist_fault`` run is read at another
edge, and ``host_rdata`` and ``coef_operand`` take the capture register in
``bist`` mode. In mutant 14 the synchronized toggle keeps its value while
``rst_n`` is low until the first edge of ``tdm_bclk``. Both are now left out,
with the registers that read the toggle compared instead, and all six
passed on every part, with no difference in 16 runs on release 1.0 and in
18 on releases 1.1, 2.1 and 2.2 (figures in the testbench README, Second
mutant draw). On four cores the six took 589 s on release 1.0, 1,493 s on
release 1.1 and 1,570 s on release 2.1, and about 31 minutes on revision
2.2, as the load of the machine grew. ``make mutant-lockstep-test`` still
failed mutant 91 of release 1.0, as it must.

CI time
-------

``make ci`` on a clean clone with an empty home folder passed 35 steps in
2,229 s, against 869 s for 33 steps before. A whole sign-off and other
routing runs shared the machine, with a load of 35 to 44 on its 15 cores,
and the two placements alone took 1,191 s and 1,280 s. The four function
groups ran side by side and set the time.

Revision 2's early run takes its synthesized netlist, in which the scan
chains are not stitched yet. It gave ``SIGNOFF PARTIAL`` with the scan_in
delays in ``func`` and ``bist`` and the bound to the scan flops' SCD pins
open, under the three ``early/rnc_chip_rev2`` rows of signoff/pending, which
count in early runs only. Release 1.0's early run passes both on its placed
database.

.. list-table::
   :header-rows: 1

   * - group
     - steps (s)
     - total (s)
   * - sources and copies, before the groups
     - 9 steps, 7 s in all
     - 7
   * - release layout
     - place 1,191, early 147, floorplan 23, fault 27, scan_sim 380
     - 1,768
   * - derivative layout
     - 4lane_place 1,280, 4lane_early 172, 4lane_floorplan 190, 4lane_m2_early 190
     - 1,832
   * - revision 2 early run
     - rev2_cases 1, rev2_synth 55, rev2_early 56
     - 112
   * - release 1.0 function
     - function 2,116, reset_sim 20, reset_sim_fault 18
     - 2,154
   * - revision 2 function
     - rev2_model 3, rev2_function 2,209, rev2_reset_sim 10
     - 2,222
   * - release 2.1 function
     - 4lane_model 3, 4lane_function 2,196
     - 2,199
   * - release 2.2 function
     - 4lane_m2_model 4, 4lane_m2_function 2,202
     - 2,206
   * - periphery unit benches
     - 31, 24, 40, 43
     - 138

Not run
-------

The new checks ran on the RTL of every part, not yet on their netlists
(``gatesim``), which the next whole sign-off does. CI was not timed on a
machine free of other runs.
