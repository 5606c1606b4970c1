source flow/settings.tcl
source flow/pads.tcl
set_thread_count $threads
file mkdir $report_dir

load_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
layer_rc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# abc buffers
remove_buffers

# the edge that carries every signal pin of a macro, from its LEF.
proc pin_edge {master} {
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set distances [list \
      S [um [$box yMin]] \
      N [expr {$height - [um [$box yMax]]}] \
      W [um [$box xMin]] \
      E [expr {$width - [um [$box xMax]]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    dict incr edges $nearest
  }
  if {[dict size $edges] != 1} {
    error "[$master getName] has signal pins on more than one edge: $edges"
  }
  return [lindex [dict keys $edges] 0]
}

# orientation that turns a macro's pin edge to face the given side.
proc orientation_for {edge facing preferred} {
  set vectors {S {0 -1} N {0 1} E {1 0} W {-1 0}}
  lassign [dict get $vectors $edge] x y
  foreach orient $preferred {
    switch $orient {
      R0 {set turned [list $x $y]}
      R90 {set turned [list [expr {-$y}] $x]}
      R180 {set turned [list [expr {-$x}] [expr {-$y}]]}
      R270 {set turned [list $y [expr {-$x}]]}
      MX {set turned [list $x [expr {-$y}]]}
      MY {set turned [list [expr {-$x}] $y]}
    }
    if {$turned eq [dict get $vectors $facing]} {
      return $orient
    }
  }
  error "no orientation in $preferred turns edge $edge to $facing"
}

# macros by role
set lane_pattern {^u_core\.g_lane\\?\[(\d+)\\?\]\.u_lane\.}
set lanes {}
set state_macro ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $sram_sp} {
    if {![regexp "${lane_pattern}u_(hist|coef)\\.u_macro\$" $name -> lane role]} {
      error "single-port macro $name is not a lane macro"
    }
    dict set lanes $lane $role $inst
  } elseif {$master eq $sram_tp} {
    set state_macro $inst
  }
}
set n_lanes [dict size $lanes]
if {$n_lanes < 3 || $n_lanes > 5 || $state_macro eq ""} {
  error "expected 3 to 5 lanes and the lattice state macro, found $n_lanes lanes"
}
puts "lanes: $n_lanes"

# halo box of a macro in its own frame, as {west south east north}
proc halo_sides {edge} {
  set sides {}
  foreach side {W S E N} {
    lappend sides [expr {$side eq $edge ? $::macro_pin_halo : $::macro_halo}]
  }
  return $sides
}

set sp_master [$db findMaster $sram_sp]
set tp_master [$db findMaster $sram_tp]
set sp_edge [pin_edge $sp_master]
set tp_edge [pin_edge $tp_master]
set sp_width [um [$sp_master getWidth]]
set sp_height [um [$sp_master getHeight]]
set tp_width [um [$tp_master getWidth]]
set tp_height [um [$tp_master getHeight]]

# area taken by macros with their halos
proc halo_area {width height edge} {
  lassign [halo_sides $edge] west south east north
  return [expr {($width + $west + $east) * ($height + $south + $north)}]
}
set macro_area [expr {2 * $n_lanes * [halo_area $sp_width $sp_height $sp_edge] \
  + [halo_area $tp_width $tp_height $tp_edge]}]

# standard cell area with allowances for scan and hold
set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set twin [$db findMaster [string map {sg13g2_dfr sg13g2_sdfr} [$master getName]]]
  if {[$master isSequential] && $twin ne "NULL" && $twin ne $master} {
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    set scan_area [expr {$scan_area + $area - [um [$master getWidth]] * [um [$master getHeight]]}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
set hold_master [$db findMaster $hold_cell_master]
set hold_cell_area [expr {[um [$hold_master getWidth]] * [um [$hold_master getHeight]]}]
set hold_area [expr {$hold_cells_per_macro * (2 * $n_lanes + 1) * $hold_cell_area}]
set cell_area [expr {$cell_area + $hold_area}]

# core and die
# The core is a whole number of rows high and of sites wide, so its sides
# differ by less than one site.
set core_side [snap_up [expr {sqrt($macro_area + $cell_area / $start_utilization)}] $row_height]

# the outline is frozen at the derivative's first synthesis, so that the die,
# the pad ring and the package stay those of release 2.0. A netlist that needs
# a core more than one row larger stops here; one that needs less, or less
# than one row more, starts on the frozen core, the latter a little above the
# starting utilization that sized it (the log gives the figure).
set core_need [expr {sqrt($macro_area + $cell_area / $start_utilization)}]
if {$core_need > $frozen_core_side + $row_height} {
  error [format "the netlist needs a core of %.2f um, more than a row above the frozen %.2f um" $core_need $frozen_core_side]
}
puts [format "core needed at %.0f%%: %.2f um, frozen core %.2f um" [expr {100 * $start_utilization}] $core_need $frozen_core_side]
set core_side $frozen_core_side
set core_width [snap_up $core_side $site_width]
set io_offset [expr {$io_sealring_offset + $io_bondpad_size}]
set margin [snap_up [expr {$io_offset + $io_length + $core_ring_space}] $floorplan_grid]
set die_side [expr {$core_width + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_side}]] \
  -site $site
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset
foreach side {south east north west} {
  place_pads -row IO_[string toupper $side] [side_pads $side]
}
place_corners $io_corner
foreach side {SOUTH EAST NORTH WEST} {
  place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment
# no-connect leads are left unbonded, so that no bond pad joins the open
# terminal of their pad cell
set pads {}
foreach {lead name} $pad_leads {
  if {$name ne "NC"} {
    lappend pads [pad_instance $lead $name]
  }
}
place_bondpad -bond $io_bondpad_master $pads -offset [list 5.0 [expr {-$io_bondpad_size}]]

# ports on the bond pads' Metal5, since signals end at Metal5. The bond pad
# carries its terminal on every layer from Metal2 up.
set port_layer [[ord::get_db_tech] findLayer $max_signal_layer]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $port_layer {*}$box
    }
    $pin setPlacementStatus FIRM
  }
}
remove_io_rows

# places a macro with its bounding box's lower left corner at x y, and
# keeps standard cells out of its halo.
proc place_block {inst x y orient edge} {
  $inst setOrient $orient
  $inst setLocation [dbu [snap_down $x $::site_width]] [dbu [snap_down $y $::row_height]]
  set box [$inst getBBox]
  set dx [expr {[dbu [snap_down $x $::site_width]] - [$box xMin]}]
  set dy [expr {[dbu [snap_down $y $::row_height]] - [$box yMin]}]
  lassign [$inst getLocation] lx ly
  $inst setLocation [expr {$lx + $dx}] [expr {$ly + $dy}]
  $inst setPlacementStatus FIRM
  lassign [halo_sides $edge] west south east north
  set box [$inst getBBox]
  set sides [dict create W [um [$box xMin]] S [um [$box yMin]] E [um [$box xMax]] N [um [$box yMax]]]
  set halo [list \
    [expr {[dict get $sides W] - $west}] [expr {[dict get $sides S] - $south}] \
    [expr {[dict get $sides E] + $east}] [expr {[dict get $sides N] + $north}]]
  lassign $halo hx0 hy0 hx1 hy1
  set hx0 [expr {max($hx0, $::core_x0)}]
  set hy0 [expr {max($hy0, $::core_y0)}]
  set hx1 [expr {min($hx1, $::core_x1)}]
  set hy1 [expr {min($hy1, $::core_y1)}]
  odb::dbBlockage_create $::block [dbu $hx0] [dbu $hy0] [dbu $hx1] [dbu $hy1] $inst
  lappend ::halo_boxes [list [dbu $hx0] [dbu $hy0] [dbu $hx1] [dbu $hy1]]
}
set halo_boxes {}

# rows are cut away under every halo, so that no rail is left in a channel
# between macros that the grid above cannot reach.
proc cut_rows_under {boxes} {
  set count 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set cuts {}
    foreach halo $boxes {
      lassign $halo x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        lappend cuts [list $x0 $x1]
      }
    }
    if {![llength $cuts]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set start [$box xMin]
    set segments {}
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x0 x1
      if {$x0 > $start} {
        lappend segments [list $start $x0]
      }
      set start [expr {max($start, $x1)}]
    }
    if {$start < [$box xMax]} {
      lappend segments [list $start [$box xMax]]
    }
    set name [$row getName]
    set orient [$row getOrient]
    set origin [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set part 0
    foreach segment $segments {
      lassign $segment x0 x1
      set first [expr {($x0 - $origin + $site_width - 1) / $site_width}]
      set last [expr {($x1 - $origin) / $site_width}]
      if {$last - $first >= 10} {
        odb::dbRow_create $::block ${name}_$part $site [expr {$origin + $first * $site_width}] $y $orient \
          HORIZONTAL [expr {$last - $first}] $site_width
        incr part
      }
    }
    incr count
  }
  return $count
}

# lane tiles from the northeast corner, row by row from east to west;
# positions are rounded away from their neighbours, which costs each row
# up to two row heights
set columns [expr {$n_lanes >= 5 ? 3 : 2}]
set rows [expr {($n_lanes + $columns - 1) / $columns}]

# lane columns
# tiles span the core's height. A lane holds more cells than the control
# logic for its share of the core, so its column is widened until the
# bands and the control region start at the same utilization. The lane's
# size comes from one lane mapped alone, since flat synthesis names only
# the registers.
set tile_height [expr {($core_side - ($rows + 1) * $macro_halo) / $rows - 2 * $row_height}]
set band_height [expr {$tile_height - 2 * $sp_height - 2 * $macro_pin_halo}]
set file [open $build_dir/1_lane_cells.txt]
set lane_synth [dict create {*}[read $file]]
close $file
set lane_cells [expr {[dict get $lane_synth lane_logic_area_um2] \
  + [dict get $lane_synth lane_flops] * $scan_area / $flops + 2 * $hold_cells_per_macro * $hold_cell_area}]
set free_area [expr {$core_width * $core_side - $macro_area}]
set control_cells [expr {$cell_area - $n_lanes * $lane_cells}]
set band_width [expr {$lane_cells * $free_area / ($band_height * ($control_cells + $n_lanes * $lane_cells))}]
set band_width [expr {max($band_width, $lane_cells / ($band_height * $band_utilization_max), $sp_width + $macro_halo)}]
set column_pitch [snap_up $band_width $site_width]
set hist_orient [orientation_for $sp_edge S {R0 MY R180 MX}]
set coef_orient [orientation_for $sp_edge N {MX R180 R0 MY}]
set column_x [list [snap_down [expr {$core_x1 - $macro_halo - $sp_width}] $site_width]]
for {set column 1} {$column < $columns} {incr column} {
  lappend column_x [expr {[lindex $column_x end] - $column_pitch}]
}
set row_top [list [snap_down [expr {$core_y1 - $macro_halo}] $row_height]]
for {set row 1} {$row < $rows} {incr row} {
  set coef_y [snap_up [expr {[lindex $row_top end] - $tile_height}] $row_height]
  lappend row_top [snap_down [expr {$coef_y - $macro_halo}] $row_height]
}
set bands {}
for {set lane 0} {$lane < $n_lanes} {incr lane} {
  set x0 [lindex $column_x [expr {$lane % $columns}]]
  set top [lindex $row_top [expr {$lane / $columns}]]
  place_block [dict get $lanes $lane hist] $x0 [snap_down [expr {$top - $sp_height}] $row_height] $hist_orient S
  place_block [dict get $lanes $lane coef] $x0 [snap_up [expr {$top - $tile_height}] $row_height] $coef_orient N
  set hist_box [[dict get $lanes $lane hist] getBBox]
  set coef_box [[dict get $lanes $lane coef] getBBox]
  set band [list \
    [expr {[um [$hist_box xMax]] + $macro_halo / 2 - $column_pitch}] \
    [expr {[um [$coef_box yMax]] + $macro_pin_halo}] \
    [expr {[um [$hist_box xMax]] + $macro_halo / 2}] \
    [expr {[um [$hist_box yMin]] - $macro_pin_halo}]]
  dict set bands $lane $band
}
set array_x0 [expr {[lindex $column_x end] + $sp_width + $macro_halo / 2 - $column_pitch}]

# lattice state macro in the west column with its pins east, or in the
# southwest slot that the grid leaves when the column is too narrow.
set tp_orient [orientation_for $tp_edge E {R90 R270 MXR90 MYR90}]
set turned_width $tp_height
set turned_height $tp_width
set west_column [expr {$array_x0 - $core_x0}]
set lattice_strip 60.0
if {$west_column >= $macro_halo + $turned_width + $macro_pin_halo + $lattice_strip} {
  set tp_top [expr {$core_y1 - $macro_halo}]
} elseif {$n_lanes % $columns != 0} {
  set tp_top [lindex $row_top end]
} else {
  error "the lattice state macro fits neither the west column nor a free slot"
}
place_block $state_macro [snap_up [expr {$core_x0 + $macro_halo}] $site_width] [expr {$tp_top - $turned_height}] $tp_orient E

puts "rows cut under halos: [cut_rows_under $halo_boxes]"

# lane logic is left to the placer, which keeps it beside the macros that
# its capture flops read. Fences on the bands made global placement diverge
# (GPL-0305): it counts all fixed area into each region.
set band_report {}
dict for {lane band} $bands {
  lassign $band bx0 by0 bx1 by1
  set band_area [expr {($bx1 - $bx0) * ($by1 - $by0)}]
  lappend band_report [format "lane %d band %.1f x %.1f um, start utilization %.1f%%" \
    $lane [expr {$bx1 - $bx0}] [expr {$by1 - $by0}] [expr {100 * $lane_cells / $band_area}]]
}

# control region: the core outside the lane bands
set band_total 0.0
dict for {lane band} $bands {
  lassign $band bx0 by0 bx1 by1
  set band_total [expr {$band_total + ($bx1 - $bx0) * ($by1 - $by0)}]
}
set control_free [expr {$free_area - $band_total}]
lappend band_report [format "control region %.0f um2, start utilization %.1f%%" \
  $control_free [expr {100 * $control_cells / $control_free}]]
lappend band_report [format "lane columns %.1f um wide, lane array from x %.1f um, west column %.1f um" \
  $column_pitch $array_x0 $west_column]

# report
set report [open $report_dir/floorplan.txt w]
puts $report [format "lanes %d, lane grid %d x %d" $n_lanes $columns $rows]
puts $report [format "die %.2f um a side, core %.2f x %.2f um" $die_side $core_width $core_side]
puts $report [format "macros with halos %.0f um2, cells %.0f um2 (scan %.0f, hold %.0f), %d flops" \
  $macro_area $cell_area $scan_area $hold_area $flops]
puts $report [format "start utilization of the free core %.2f%%" [expr {100 * $cell_area / $free_area}]]
puts $report [join $band_report \n]
close $report
puts [exec cat $report_dir/floorplan.txt]

write_db $build_dir/2_1_floorplan.odb
