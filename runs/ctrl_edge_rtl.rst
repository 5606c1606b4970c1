CTRL write at the accepting edge: RTL before and after the sample
=================================================================

The bench's ``ctrl_edge`` run writes ``CTRL`` = 0x23 (``EN``, ``ADAPT``,
``LSHIFT`` 2) after E(191) of a frame, and then one SPI write of 0xD1
(``EN``, ``ADAPT`` 0, ``LSHIFT`` 13, so every bit of the field changes),
swept so that the core applies it from three edges before to three edges
after the ``clk`` edge that accepts the next frame. After each update it
reads ``UCYCLES`` and the forward energy of stage 0 of each reference
(memory space 2), and expects both fields old or both new at every offset.

Before the sample
-----------------

On the RTL of commit 1784ef3, which loads ``forget_shift`` from
``CTRL.LSHIFT`` when the lattice starts, three edges after the accepting
edge, the run failed on both bases with 3 errors each, at the writes that
the core applies at the accepting edge and at the next two (offset -1 of
the sweep shown):

.. list-table::
   :header-rows: 1

   * - part
     - ``UCYCLES`` (``ADAPT``)
     - stage 0 energies (``LSHIFT``)
     - errors
   * - ``rnc_chip`` (three lanes)
     - 9,401: the old ``ADAPT``
     - those of a lattice run with s = 13: the new ``LSHIFT``
     - 3
   * - ``rnc_chip_4lane`` (four lanes)
     - 7,265: the old ``ADAPT``
     - s = 13: the new ``LSHIFT``
     - 3

Applied three edges or more before the accepting edge the update took both
new values, and three edges or more after it both old ones.

After the sample
----------------

Commit d9c3f9d takes ``CTRL.LSHIFT`` into the sequencer's ``lshift_q`` at
the accepting edge, beside ``adapt_q``, and the lattice engine reads
``lshift_q``. The function checks of both parts then passed on the RTL
(``signoff run --only`` with an own output folder for each): ``bench`` 14
of 14 on ``rnc_chip`` and 15 of 15 on ``rnc_chip_4lane``, ``ctrl_edge``
among them, coverage above its bar, and mutants with the same survivors as
before (12, 16, 103, 108 and 13, 16, 105, 109).

The ninth whole sign-off (run record Ninth whole sign-off) ran
``ctrl_edge`` in the bench and in gate-level simulation, on the synthesized
and the final netlists, of every part: releases 1.3, 1.4, 2.3 and 2.4. It
passed in each.
