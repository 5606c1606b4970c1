Metal5 stripes over the core
============================

The specification puts the grid on Metal5, TopMetal1 and TopMetal2, but the
core grid had Metal5 only in the single-port macros' own grids: core-wide
Metal5 stripes had stopped the grid generator. The stripes were tried again
on the scan database of the second whole sign-off (eb64333), one
``flow/pdn.tcl`` session each, with the stripes at mid-row every 37.8 um.

With 1.6 um stripes the generator listed every row region between two
stripes, over the whole core and not only beside the two-port macro, and
stopped::

    [WARNING PDN-0178] Remaining channel (362.8800, 362.6600) - (1871.5200, 370.6600) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (362.8800, 374.0000) - (1374.2400, 389.5600) on Metal1 for nets: VDD
    ...
    [ERROR PDN-0179] Unable to repair all channels.

A channel is a Metal1 follow-pin rail with no via above it. The rails
reach the grid only through their via stacks to TopMetal1, and with wide
stripes on Metal5 none of those stacks was kept: the via debug output of
the 1.5 um session reports 1,048 vias removed for obstructions, and the
failure stays when the Metal5 to TopMetal1 connection is left out. The
channel repair then has no layer to add straps on, since Metal1 carries the
rails themselves. The exact rule that drops the stacks was not traced in
the generator; the width at which it starts was measured instead.

.. list-table::
   :header-rows: 1

   * - core Metal5 stripes
     - result
   * - 1.6 um, Metal1 to Metal5 connection
     - PDN-0179, the rails cannot reach horizontal stripes
   * - 1.6 um, Metal1 to TopMetal1 and Metal5 to TopMetal1
     - PDN-0179, 80 channels
   * - 1.6 um, Metal1 to TopMetal1 only
     - PDN-0179, 80 channels
   * - 1.5 um
     - PDN-0179, 80 channels
   * - 1.42 um, 1.4 um, 1.2 um, 0.8 um
     - grid built, every supply connected
   * - 1.6 um in a second grid of the core domain
     - grid built, every supply connected

The core now takes 1.2 um stripes, centred between two rails, every 75.6 um
for each net, joined to TopMetal1 above them, with the rails reaching
TopMetal1 through their own via stacks (commit be6ff6f). The narrower
width and the pitch of the TopMetal stripes keep the Metal5 tracks that
signal routing uses: at global route of the flow of commit be6ff6f Metal5 offers
735,678 track units against 753,558 without core stripes (2.4% fewer),
with 8.3% of them used and no overflow.
