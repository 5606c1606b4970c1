Fifth whole sign-off
====================

``make signoff`` with ``SIGNOFF_ARGS="--record"`` on a clean worktree of
commit 58b1b70: release 1.0 rebuilt from its frozen sources, then revision 2
made on its routed database (runs/eco_rev2.rst), each judged by its own
sign-off configuration beside the own checks. Verdicts::

    SIGNOFF PASS rnc_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rnc_chip_rev2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The build folder of the worktree held the release 1.0 stages that ``make
gds`` had built in an empty folder from commit c55d81c's flow in the same
session, whose inputs are unchanged by content, so the flow step took 0 s.
It also held the routed patch of revision 2 (``5_2_route``) from ``make
rev2-gds`` at commit 371eb68, whose patch inputs are the same by content;
make kept it and ran the extraction, fill and GDS of revision 2 again
(751 s). ``lock`` is not
applicable in a worktree outside the project's parent folder, and it passed
in the release run of revision 2 (run record Release 1.1).

Sign-off took 3,430 s for release 1.0 at 7 jobs, beside the revision 2
flow, and 3,599 s for revision 2 at 12 jobs, DRC the longest check in both.
``make views`` wrote and read back 17 of 17 views of release 1.0 (240 s).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - revision 2
   * - setup, ``func`` and ``bist``, slow / typical / fast
     - +0.624 / +3.646 / +3.754 ns
     - +0.624 / +3.646 / +3.754 ns
   * - setup, ``capture`` and ``shift``, slow / typical / fast
     - +4.830 / +6.383 / +7.237 ns
     - +4.799 / +6.366 / +7.227 ns
   * - recovery, ``capture`` and ``shift``, slow
     - +2.188 ns
     - +2.152 ns
   * - hold, every mode, slow / typical / fast
     - +0.227 / +0.117 / +0.057 ns
     - +0.227 / +0.117 / +0.057 ns
   * - slew, capacitance, fanout over
     - 0, 0, 0
     - 0, 0, 0
   * - synthesized cells, placed cells
     - 41,742, 50,537
     - 41,854, 50,589
   * - cell area, wire length
     - 780,842 um2, 2,697,387 um
     - 781,551 um2, 2,700,137 um
   * - power (``func``, typical, workload)
     - 74.08 mW
     - 74.11 mW
   * - IR drop, VDD
     - 3.080 mV (0.257%)
     - 3.082 mV (0.257%)
   * - coverage, lines and branches
     - 99.45%, 98.45%
     - 99.46%, 98.47%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - cells added, moved, resized, removed; nets routed again
     - -
     - 52, 0, 0, 0; 127
   * - DRC, LVS, routing, antenna
     - pass
     - pass

Worst paths of revision 2, as sign-off gives them::

    setup/func/slow_1p08V_125C | 0.62397 ns (at least 0), u_core.u_lattice.u_state.u_macro/B_DOUT[15] to u_core.lat_host_rdata[15]$_DFF_PN0_/D
    setup/capture/slow_1p08V_125C | 4.7987 ns (at least 0), rst_n to u_core.u_csr.status_word[3]$_DFF_PN0_/D
    recovery/capture/slow_1p08V_125C | 2.1518 ns (at least 0), rst_n to u_core.g_lane[2].u_lane.step[13]$_DFFE_PN0P_/RESET_B
    hold/func/fast_1p32V_m40C | 0.056983 ns (at least 0), u_core.u_lattice.result_q[12]$_DFF_PN0_/Q to u_core.u_lattice.u_state.u_macro/A_DIN[12]

The worst paths are those of release 1.0. The test-mode setup and recovery
from ``rst_n`` lose 31 and 36 ps, since the new registers add loads on five
reset nets. The revision 2 draw of mutants leaves 12, 16, 103 and 109,
which are the release draw's mutations 12, 16, 103 and 108, in modules that
revision 2 does not change, and the lockstep runs show them equivalent on the
patched RTL and bench. The one mutant drawn in the new logic (105, ``div &&
!div_clear`` inverted) is caught by the ``bist`` run.

Own checks
----------

Every own step of release 1.0 passed and failed its fault case as it must,
with the figures of the fourth whole sign-off to the picosecond (clock
report, SRAM hold, chains, floorplan, utilization, capture, scan shift,
reset, lockstep).

On revision 2 the reset simulation in the patched copy and the lockstep
runs passed. Five steps failed on faults of the steps, not of the layout:
the scan shift's fault case stopped on the do-not-touch mark of the
database, and the clock report, chains, SRAM hold and capture checks made
make rebuild the release flow into the revision 2 folder (runs/eco_rev2.rst,
Own checks on the revision 2 database). After the fixes (commits 26f3720
and 4586806) all five passed on the same database and failed their fault
cases as they must. The revision 2 views were written after the verdicts.

Not run or not counted
----------------------

- Sign-off counts 5,493 clock pins in ``capture`` and ``shift`` against
  5,529 in ``bist`` on both databases: the 35 BIST controller flops and the
  lockup latch behind the held-open gate stay unclocked (the 'tool:' row in
  signoff/pending). The clock report times the 35 flops.
- DRC does not count 809 markers inside the black-boxed I/O cells, where a
  bond pad meets its cell, on either database.
