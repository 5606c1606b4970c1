source flow/settings.tcl
set_thread_count $threads

load_views
read_db $build_dir/2_2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $pdn_ring_width -spacings $pdn_ring_spacing \
  -core_offsets $pdn_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

# metal5 stripes of 1.5 um and wider left every Metal1 rail of the core
# without its via stack to TopMetal1, which pdngen reported as 80 channels
# it could not repair (PDN-0178, PDN-0179). Stripes up to 1.42 um keep the
# stacks, so the core stripes stay narrower and sit at mid-row, clear of
# the rails.
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# single-port macros keep their Metal4 supply pins upright, so horizontal
# Metal5 stripes cross them and reach the TopMetal1 stripes above.
define_pdn_grid -name sram_sp -macro -cells $sram_sp -grid_over_boundary
add_pdn_stripe -grid sram_sp -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch \
  -offset [expr {$sram_metal5_pitch / 2}]
add_pdn_connect -grid sram_sp -layers {Metal4 Metal5}
add_pdn_connect -grid sram_sp -layers {Metal5 TopMetal1}

# the turned two-port macro has horizontal Metal4 pins, parallel to Metal5,
# so its own TopMetal1 stripes land on them through via stacks.
define_pdn_grid -name sram_tp -macro -cells $sram_tp -grid_over_boundary
add_pdn_stripe -grid sram_tp -layer TopMetal1 -width $sram_top1_width -pitch $sram_top1_pitch \
  -offset [expr {$sram_top1_pitch / 2}]
add_pdn_connect -grid sram_tp -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_tp -layers {TopMetal1 TopMetal2}

pdngen

# every supply net must reach its pads
set failed {}
foreach net {VDD VSS IOVDD IOVSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt} message]} {
    lappend failed "$net: $message"
  }
}
if {[llength $failed]} {
  error "power grid check failed\n[join $failed \n]"
}

# maps a rectangle of a master onto its placed instance.
proc placed_rect {inst x0 y0 x1 y1} {
  set master [$inst getMaster]
  set corners {}
  foreach {x y} [list 0 0 [$master getWidth] [$master getHeight] $x0 $y0 $x1 $y1] {
    switch [$inst getOrient] {
      R0 {lappend corners $x $y}
      R90 {lappend corners [expr {-$y}] $x}
      R180 {lappend corners [expr {-$x}] [expr {-$y}]}
      R270 {lappend corners $y [expr {-$x}]}
      MX {lappend corners $x [expr {-$y}]}
      MY {lappend corners [expr {-$x}] $y}
      MXR90 {lappend corners $y $x}
      MYR90 {lappend corners [expr {-$y}] [expr {-$x}]}
    }
  }
  lassign $corners ax ay bx by cx cy dx dy
  set box [$inst getBBox]
  set shift_x [expr {[$box xMin] - min($ax, $bx)}]
  set shift_y [expr {[$box yMin] - min($ay, $by)}]
  return [list [expr {min($cx, $dx) + $shift_x}] [expr {min($cy, $dy) + $shift_y}] \
    [expr {max($cx, $dx) + $shift_x}] [expr {max($cy, $dy) + $shift_y}]]
}

# vias landing on each supply pin of the two-port macro
set report [open $report_dir/sram_tp_vias.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_tp} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pins [placed_rect $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    set vias 0
    set reached 0
    foreach rect $pins {
      lassign $rect x0 y0 x1 y1
      set landed 0
      foreach swire [[$iterm getNet] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "Metal4"} {
            continue
          }
          if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
            incr landed
          }
        }
      }
      incr vias $landed
      if {$landed} {
        incr reached
      }
    }
    puts $report [format "%s %s: %d vias on %d of %d strap pieces" [$inst getName] [$mterm getName] $vias $reached [llength $pins]]
    if {$reached < [llength $pins]} {
      close $report
      error "supply pin [$mterm getName] of [$inst getName] has strap pieces without a via"
    }
  }
}
close $report
puts [exec cat $report_dir/sram_tp_vias.txt]

write_db $build_dir/2_3_pdn.odb
