Fourth whole sign-off
=====================

``make signoff`` with ``SIGNOFF_ARGS="--record -j 14"`` on a clean worktree
of commit a916983: the ECO stage in rounds on each round's own extraction,
with drivers left over capacitance taken to drive 2 (runs/eco_rounds.rst),
and the hold and capacitance rows off the pending list. Verdict::

    SIGNOFF PASS rnc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The build folder of the worktree held the stages of the clean run of
a85511b (Third whole sign-off) up to detailed route. Their inputs are
unchanged by content (synthesis, floorplan, placement, clock tree and route
scripts, settings and constraints), so make kept them and ran the ECO
rounds, finish and GDS again. The ECO took two rounds (1,021 s and 1,332
s). ``make gds`` then took 939 s and sign-off 3,296 s, with DRC the longest
check (3,287 s). Every own step passed and failed its fault case as it
must, and ``make views`` wrote and read back every view (290 s).

.. image:: chip.png
   :width: 480
   :alt: routed chip of the fourth whole sign-off

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - third run (a85511b)
     - this run
   * - setup, ``func`` and ``bist`` slow / typical / fast
     - +0.572 ns slow
     - +0.624 / +3.646 / +3.754 ns
   * - setup, ``capture`` and ``shift`` slow / typical / fast
     - +2.192 ns slow
     - +4.830 / +6.383 / +7.237 ns
   * - hold, worst, every mode
     - -0.0019 ns (fast), 1 endpoint
     - +0.057 ns (fast), +0.117 ns (typical), +0.227 ns (slow)
   * - slew, capacitance, fanout
     - 0 pins, 2 nets over, 0
     - 0, 0, 0
   * - synthesized cells (``size``)
     - 41,742
     - 41,705 buffers and ties aside (41,742 recorded)
   * - cell area, wire length
     - 780,559 um2, 2,700,520 um
     - 780,840 um2, 2,697,400 um
   * - power (``func``, typical, workload)
     - 74.08 mW
     - 74.08 mW
   * - IR drop, VDD / VSS
     - 3.11 mV
     - 3.08 mV (0.257%) / 2.79 mV (0.232%)
   * - DRC, LVS, routing, antenna
     - pass
     - pass (863 rules with density; 120,287 instances and 50,653 nets compared)

Worst paths, as sign-off gives them::

    setup/func/slow_1p08V_125C | 0.62397 ns (at least 0), u_core.u_lattice.u_state.u_macro/B_DOUT[15] to u_core.lat_host_rdata[15]$_DFF_PN0_/D
    setup/bist/slow_1p08V_125C | 0.62397 ns (at least 0), u_core.u_lattice.u_state.u_macro/B_DOUT[15] to u_core.lat_host_rdata[15]$_DFF_PN0_/D
    setup/capture/slow_1p08V_125C | 4.8297 ns (at least 0), rst_n to u_core.u_csr.status_word[3]$_DFF_PN0_/D
    setup/shift/slow_1p08V_125C | 4.8297 ns (at least 0), rst_n to u_core.u_csr.status_word[3]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C | 0.056955 ns (at least 0), u_core.u_lattice.result_q[12]$_DFF_PN0_/Q to u_core.u_lattice.u_state.u_macro/A_DIN[12]
    hold/shift/fast_1p32V_m40C | 0.056952 ns (at least 0), u_core.u_lattice.result_q[12]$_DFF_PN0_/Q to u_core.u_lattice.u_state.u_macro/A_DIN[12]
    hold/func/slow_1p08V_125C | 0.22692 ns (at least 0), u_core.g_lane[1].u_lane.history_wdata[1]$_DFFE_PN0P_/Q to u_core.g_lane[1].u_lane.u_hist.u_macro/A_DIN[1]

The setup path is the two-port lattice macro's read into its capture
register, as at placement. Lane 0's history macro ``A_ADDR[8]``, the
third run's hold miss, was the one endpoint that the second ECO round
found under its margin (+0.001 ns), and one hold buffer took it past the
0.057 ns that is now the worst hold slack.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report``, ``func``
     - insertion 2.890 ns, skew 0.360 ns (slow); 1.275 ns, 0.188 ns (fast)
   * - ``make clock-report``, ``shift`` and ``capture``
     - insertion 2.953 ns, skew 0.449 ns (slow); 1.275 ns, 0.200 ns (fast);
       the 35 BIST flops behind ``u_core.u_cg_mbist`` held open: setup
       +3.610 ns, hold +0.374 ns (slow) and +0.130 ns (fast)
   * - SRAM clock advance over its flops
     - -0.058 to +0.008 ns at the slow corner (limit 0.2 ns)
   * - ``make sram-hold``, ``func`` and ``bist``
     - 636 pins, worst +0.227 ns (slow), +0.057 ns (fast)
   * - ``make scan-sim``, ``make reset-sim``, ``make check-chains``, ``make check-capture``, ``make check-floorplan``, ``make check-utilization``, ``make mutant-lockstep``
     - pass, each with its fault case failing

Not run or not counted
----------------------

- Sign-off's clock tree count is 5,493 clock pins in ``capture`` and
  ``shift`` against 5,529 in ``bist``: the 35 BIST controller flops behind
  the held-open gate stay unclocked in sign-off timing of those modes (the
  'tool:' row in signoff/pending), and the clock report times them.
- The kit's stricter antenna deck was not run on this GDS; the last run of
  it was on the second sign-off's GDS (runs/antenna_strict.rst).
- DRC does not count 809 markers inside the black-boxed I/O cells, where a
  bond pad meets its cell.
