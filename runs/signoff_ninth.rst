Ninth whole sign-off: releases 1.3, 1.4, 2.3 and 2.4
====================================================

The RTL of every part takes ``CTRL.LSHIFT`` at the edge that accepts a
frame (run record CTRL write at the accepting edge), so both bases were
laid out again and the revision 2 ECO and the metal fix made again on them.
All ran on a new machine with an empty build folder, each ``make signoff``
in a clean clone with its own build link to that folder, at the flows'
pinned eight threads.

1. ``make signoff`` from a clean clone of commit 0afa59b laid out release
   1.3 (``rnc_chip``) and release 2.3 (``rnc_chip_4lane``) side by side from
   synthesis to the sealed, filled GDS, and ran each part's sign-off
   (``-j 4``) and own checks. Its revision 2 step stopped (``rev2_flow``,
   369 s): the patch made ``rd_req``, ``wr_addr[0]`` and ``wr_valid`` drive
   9 loads, and the repair round that followed stopped with RSZ-3006, since
   the start loads are do-not-touch. Its metal-fix step stopped in the
   compare stage, on the list of spares used on the release 2.1 database,
   whose net names the new synthesis does not keep.
2. Commit 1c7fcb2 gives such a register a buffer that takes the patch loads
   and the start loads nearest the register, back to 8 loads. ``make
   signoff SIGNOFF_LEVELS=rnc_chip_rev2`` from a clean clone of it found
   release 1.3's layout up to date (``flow``, 1 s) and built and judged
   release 1.4 (``rnc_chip_rev2``).
3. The metal fix's first new run stopped in the compare stage: the spare
   flop's reset would have been the ninth load of ``div_count``'s reset net.
   Commit 1a09ea3 takes the copy of the same reset nearest the flop with a
   free place, and lists the five spares used. ``make signoff
   SIGNOFF_LEVELS=rnc_chip_4lane_m2`` from a clean clone of it found
   release 2.3's layout up to date and built and judged release 2.4
   (``rnc_chip_4lane_m2``).
4. The first run reached the derivative's verdict 13,934 s after its
   start, its mutant lockstep step last. It then read the metal fix's
   layout status, which the third run had written, and began that part's
   own checks again on release 2.4's database; it was stopped there, and its
   last steps, ``make views`` and ``make 4lane-views``, ran in the same
   clone: 17 of 17 views read back on release 1.3 (216 s) and on release 2.3 (184 s), as on releases 1.4 (221 s) and 2.4 (282 s) in their own runs.

Commits 1c7fcb2 and 1a09ea3 change only the ECO and metal-fix scripts, the
ECO's goal of cells added and documents, so the release 1.3 and 2.3
layouts are those that commit 1a09ea3 builds. The clones did not stand
beside the project's parent folder, so sign-off's ``lock`` check had
nothing to compare there (N/A); ``signoff lock`` in the working tree gave
``LOCK PASS`` (0 of 2 locked files missing or changed).

.. list-table::
   :header-rows: 1

   * - part
     - verdict
     - own steps
     - flow, sign-off command time
   * - release 1.3
     - ``SIGNOFF PASS rnc_chip: 28 passed``
     - all passed, each fault case failing as it must
     - 3,280 s, 3,383 s
   * - release 1.4
     - ``SIGNOFF PASS rnc_chip_rev2: 29 passed``
     - all passed, each fault case failing as it must
     - 573 s, 4,014 s
   * - release 2.3
     - ``SIGNOFF PASS rnc_chip_4lane: 28 passed``
     - all passed, each fault case failing as it must
     - 3,825 s, 4,465 s
   * - release 2.4
     - ``SIGNOFF PASS rnc_chip_4lane_m2: 29 passed``
     - all passed, each fault case failing as it must
     - 1,093 s, 4,496 s

Not applicable in each: ``rebuilt``, ``levels`` and ``faults`` (nothing
listed), ``lock`` (above), ``frozen`` on releases 1.3 and 2.3 (nothing
frozen), and ``record``, which wrote each part's rows of runs/signoff.csv.

.. list-table:: Slack (ns), worst of every mode, setup / hold
   :header-rows: 1

   * - part
     - slow
     - typical
     - fast
   * - release 1.3
     - +0.045 / +0.199
     - +3.005 / +0.106
     - +3.587 / +0.050
   * - release 1.4
     - +0.043 / +0.201
     - +3.007 / +0.107
     - +3.587 / +0.050
   * - release 2.3
     - +0.326 / +0.199
     - +2.872 / +0.101
     - +3.240 / +0.052
   * - release 2.4
     - +0.326 / +0.199
     - +2.872 / +0.101
     - +3.240 / +0.052

Worst setup paths at the slow corner in ``func``: release 1.3 from lane 1's
``offset[4]`` to its ``coef_addr[4]`` (+0.045 ns), then from
``u_seq.target_lane[1]`` to ``mem_rdata[2]`` (+0.094 ns); release 2.3 from
``u_combine.lane_q[147]`` to ``u_combine.sum[42]`` (+0.326 ns). Release
1.3's flow reached +0.045 ns after two ECO rounds on the extraction (the
route left -1.780 ns on the ``target_lane`` to ``mem_rdata`` paths, behind
drive 1 placement buffers; round 1 left 2 capacitance misses and -0.161
ns of hold, round 2 was clean). Release 2.3's first ECO round was clean:
it took ``place15179`` (``sg13g2_buf_2``, 606 fF against 600 fF) to drive 4
and ``place14881`` to drive 2, as commit ef41f9c lets it.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
     - release 2.3
     - release 2.4
   * - synthesized cells
     - 41,871
     - 41,965
     - 48,372
     - 48,293 (revision 2.2 RTL)
   * - cell area, wire length
     - 782,524 um2, 2,708,672 um
     - 783,251 um2, 2,712,911 um
     - 908,006 um2, 3,134,944 um
     - 908,006 um2, 3,135,979 um
   * - power at the workload (NC analog pads)
     - 74.12 mW (49.44)
     - 74.16 mW (49.44)
     - 75.05 mW (49.44)
     - 75.05 mW (49.44)
   * - static drop, worst rail
     - 3.24 mV
     - 3.24 mV
     - 4.16 mV
     - 4.16 mV
   * - coverage, lines and branches
     - 99.59%, 98.60%
     - 99.59%, 98.62%
     - 99.59%, 98.63%
     - 99.59%, 98.63%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - ECO
     - -
     - 54 cells added (5 flops, 46 gates, 3 buffers), 91 nets changed, 134 routed again, none moved, resized or removed
     - -
     - 5 spares used, 3 tie connections moved, 21 nets changed, 24 routed again (4 held neighbours released), no cell added, moved, resized or removed; masks Metal1 to Metal4, Via1 to Via3

The bench's ``ctrl_edge`` run passed on the RTL, the synthesized netlist
and the final netlist of each part. The mutant survivors are those of the
earlier draws (12, 16, 103, 108 on the three-lane parts; 13, 16, 105, 109
on release 2.3), and each part's lockstep step ran them without a
difference.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.4
     - release 2.3
     - release 2.4
   * - ``clk`` insertion and skew, slow, ``func`` and ``shift``
     - 2.888, 0.381 ns; 2.911, 0.404 ns
     - 2.888, 0.381 ns; 2.917, 0.410 ns
     - 3.142, 0.338 ns; 3.142, 0.435 ns
     - 3.142, 0.338 ns; 3.142, 0.435 ns
   * - SRAM clock advance, slow
     - -0.028 to +0.005 ns
     - -0.028 to +0.005 ns
     - -0.035 to +0.018 ns
     - -0.035 to +0.018 ns
   * - the 35 BIST flops with the gate held open, setup, hold slow and fast
     - +3.938, +0.346, +0.114 ns
     - +3.942, +0.349, +0.115 ns
     - +3.775, +0.414, +0.141 ns
     - +3.774, +0.414, +0.141 ns
   * - scan chains
     - 689 to 690 flops
     - 689 to 695 flops
     - 792 to 793 flops
     - 792 to 793 flops
   * - SRAM input hold, worst slow and fast
     - +0.199, +0.053 ns (636 pins)
     - +0.201, +0.054 ns (636 pins)
     - +0.199, +0.052 ns (812 pins)
     - +0.199, +0.052 ns (812 pins)
   * - placed utilization, bands
     - 53.9%; 53.6%, 56.0%, 55.8%
     - release 1.3's
     - 56.1%; 55.2%, 57.1%, 57.2%, 58.2%, control region 55.2%
     - release 2.3's
   * - power and drop in ``bist`` and ``shift``
     - not run
     - not run
     - 91.9 mW, 9.49 mV (0.79%); 23.1 mW, 2.36 mV
     - 91.9 mW, 9.49 mV (0.79%); 21.6 mW, 2.21 mV
   * - stricter antenna deck
     - not run
     - not run
     - no marker (1,726 s)
     - no marker (1,694 s)

The sign-off timer's register tables mark the same 35 BIST flops and the
lockup latch unclocked in ``capture`` and ``shift`` on every part, so the
'tool:' row in signoff/pending stays.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 3 --out`` (an own folder for
each) ran for the four parts side by side, on a clean clone of commit
197c502 beside the project's parent folder, with its build folder linked
to the one that the runs above had built, beside CI. With the release bars
and the lock compared:

.. list-table::
   :header-rows: 1

   * - release
     - verdict
   * - 1.3
     - ``SIGNOFF PASS rnc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - 1.4
     - ``SIGNOFF PASS rnc_chip_rev2: 31 passed; not applicable: rebuilt, levels, faults``
   * - 2.3
     - ``SIGNOFF PASS rnc_chip_4lane: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - 2.4
     - ``SIGNOFF PASS rnc_chip_4lane_m2: 31 passed; not applicable: rebuilt, levels, faults``

Releases 1.3, 1.4, 2.3 and 2.4 are commit 197c502.
