Four-lane derivative: placement
===============================

The derivative's first placement (``make 4lane-place``) ran on the frozen
outline with the widened lane columns (run record Four-lane derivative:
first synthesis and outline): scan flops in place and stitched into 8
chains, the power grid, timing-driven global placement, repair and
detailed placement. Timing is read at the slow corner in ``func`` with
ideal clocks, and the global route estimate with the flow's layer
adjustments.

The first run used the release's placement density of 0.60. Its timing and
routing estimate were good, but lane 3's band, the one beside the control
logic in the southwest of the lane array, was placed over its limit::

    FAIL band_utilization_3: 60.3% with hold cells, limit 60%

The placer fills a bin up to the target density, and timing repair adds
buffers after it, so a band beside a crowded region ends at the target plus
the repair cells. The derivative's density was set to 0.58, which is still
above the 55.2% of the whole free core, and the run was repeated.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.60
     - density 0.58
   * - setup, ``func`` slow, ideal clocks
     - +2.191 ns, TNS 0
     - TNS 0
   * - global route estimate
     - no overflow, 3.90 m of wire
     - no overflow, 17.7% of the resources used
   * - utilization of the free core, with the hold allowance
     - 55.2%
     - 55.2%
   * - lane bands 0 to 3 (limit 60%)
     - 54.7%, 57.6%, 57.8%, 60.3%
     - 54.7%, 55.7%, 55.7%, 57.7%
   * - control region
     - 52.4%
     - 54.3%
   * - scan chains
     - 784 or 785 flops each
     - 784 or 785 flops each
   * - global placement, repair and detailed placement
     - 157 s, 72 s
     - 223 s, 87 s

Both placements have their worst path at the same place, a reset recovery
path into lane 3 timed with ideal clocks, as in release 1.0:

::

  u_core.u_rsync_clk.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)        0.332
  ...
  place12556/X (sg13g2_buf_1)                                      5.248
  u_core.g_lane[3].u_lane.b_valid_q$_DFF_PN0_/RESET_B              5.391
  library recovery time                                            -0.798
  slack (MET)                                                       2.191

``make 4lane-check-floorplan`` passed every item of the second placement,
and the lane grid, control region and scan chain items are the derivative's
additions to the check.
