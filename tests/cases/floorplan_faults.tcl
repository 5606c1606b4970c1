source flow/settings.tcl

read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# history macro of lane 0 turned with its pins up
set macro [$block findInst {u_core.g_lane\[0\].u_lane.u_hist.u_macro}]
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setLocation [$box xMin] [$box yMin]

# clock and bit clock pads swapped
set first [$block findInst u_pad_clk]
set second [$block findInst u_pad_tdm_bclk]
lassign [$first getLocation] x1 y1
lassign [$second getLocation] x2 y2
foreach pad [list $first $second] {
  $pad setPlacementStatus PLACED
}
$first setLocation $x2 $y2
$second setLocation $x1 $y1

file mkdir $build_dir/tests
write_db $build_dir/tests/floorplan_faults.odb
