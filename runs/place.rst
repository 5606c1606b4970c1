Trial placement at three lanes
==============================

The first placement of the whole chip at ``N_LANES`` = 3, with scan flops in
place and stitched into 8 chains, the power grid, timing-driven global
placement, repair of slew, capacitance and fanout, and detailed placement
(``make place``). Timing is read at the slow corner (1.08 V, 125 C) in
``func`` with the mode's own constraints, 5% derates early and late, 0.3 ns
setup uncertainty and ideal clocks. No clock tree is built yet.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die, core
     - 2,234.40 um square, 1,508.64 x 1,508.22 um
   * - macros with halos
     - 925,661 um2, 7 macros
   * - start utilization of the free core
     - 51.7% planned, 54.9% placed with repair buffers and the hold allowance
   * - lane bands
     - 54.5%, 57.7%, 57.6% (limit 60%)
   * - setup, slow corner, ``func``
     - WNS +0.829 ns, TNS 0
   * - global route estimate
     - no overflow on Metal2 to Metal5, 3.47 m of wire
   * - stage times
     - synthesis 75 s, floorplan 21 s, scan 10 s, grid 18 s, global placement 217 s, repair and detailed placement 126 s

The worst register path in ``func`` is the two-port macro's read into its
capture register, as the plan expected:

::

  u_core.u_lattice.u_state.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
     6.948    6.948 ^ u_core.u_lattice.u_state.u_macro/B_DOUT[10]
     0.220    7.168 ^ wire13393/X (sg13g2_buf_4)
     0.024    7.192 ^ u_core.lat_host_rdata[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    -0.300    8.380   clock uncertainty
    -0.359    8.021   library setup time
              0.829   slack (MET)

The capture register carries the name of the lattice's host read bus,
because Yosys names a flattened register after one alias of its output net.
It is the wrapper's capture register, fed by ``B_DOUT`` alone.

Repair inserted 1,091 buffers on 101 nets for 19 slew, 49 fanout and 37
capacitance violations, mainly on the reset and enable trees. The widest
nets are the gated clocks of the lattice (1,567 pins) and the core clock
(1,485 pins), which the clock tree will buffer.

The early sign-off run on this database (``signoff run --early``) passed
``sdc`` (40 of 40), ``constrained`` (33 of 33) and ``exceptions`` (3 of 3)
in every mode and corner. The floorplan check passed every item.

Not checked at this stage: hold (ideal clocks), clock insertion and skew,
routed timing, DRC and LVS.
