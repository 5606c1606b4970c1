source flow/settings.tcl
set_thread_count 6

# the routing session reads the DEF in which every net but the changed ones
# is special, with its wires as special wiring. The router then sees them
# as fixed shapes and moves none of them. Read from the database instead of
# the DEF, the same session stops in the router.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/5_2_held.def
set block [ord::get_db_block]

set open {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend open [$net getName]
  }
}
puts "nets to route: [llength $open]"

# the changed nets stay below Metal5, so that only the masks of Metal1 to
# Metal4 and their vias change. Metal1 is left to pin access as in the
# release: routed on Metal1 too, a new net crossed a supply rail, and the
# rounds released 11 held nets in place of 4.
set top_layer Metal4
set_routing_layers -signal $min_signal_layer-$top_layer -clock $min_signal_layer-$top_layer
set_global_routing_layer_adjustment Metal2 $grt_adjust_metal2
set_global_routing_layer_adjustment Metal3 $grt_adjust_metal3
set_global_routing_layer_adjustment Metal4 $grt_adjust_upper
global_route -guide_file $report_dir/5_2_held.guide -congestion_report_file $report_dir/5_2_held_congestion.rpt -verbose

set guide [open $report_dir/5_2_held.guide]
set guide_layers {}
foreach line [split [read $guide] \n] {
  if {[llength $line] == 5} {
    dict incr guide_layers [lindex $line 4]
  }
}
close $guide
puts "global route guides by layer: $guide_layers"
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
  exit
}

detailed_route \
  -output_drc $report_dir/5_2_held_drc.rpt \
  -droute_end_iter $droute_end_iteration \
  -or_seed 1 \
  -verbose 1

# held nets in a violation with a routed net: a held wire over a spare
# cell's pin leaves that pin no access, and only routing the held net again
# clears it
set file [open $report_dir/5_2_held_drc.rpt]
set violations 0
set blocking {}
set supply_boxes {}
foreach record [lrange [split [regsub -all -line {^\s*violation type} [read $file] \x01] \x01] 1 end] {
  incr violations
  set sources [regexp -all -inline {net:(\S+)} $record]
  set held {}
  set routed 0
  foreach {- name} $sources {
    if {$name in $open} {
      incr routed
    } else {
      lappend held $name
    }
  }
  if {$routed} {
    foreach name $held {
      set net [$block findNet $name]
      if {[$net getSigType] in {POWER GROUND}} {
        regexp {bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\)} $record -> x0 y0 x1 y1
        lappend supply_boxes [list $x0 $y0 $x1 $y1]
      } else {
        dict set blocking $name 1
      }
    }
  }
}
close $file

# a supply rail can't be released: where a routed net shorts to one, the
# held signal wires around that place are released instead, so that the
# router finds another way to the pin
set dbu [$block getDefUnits]
set margin 2.0
foreach box $supply_boxes {
  lassign $box x0 y0 x1 y1
  set near_x0 [expr {int(($x0 - $margin) * $dbu)}]
  set near_y0 [expr {int(($y0 - $margin) * $dbu)}]
  set near_x1 [expr {int(($x1 + $margin) * $dbu)}]
  set near_y1 [expr {int(($y1 + $margin) * $dbu)}]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        if {[[$shape getTechLayer] getName] ni {Metal1 Metal2 Metal3}} {
          continue
        }
        if {[$shape xMin] <= $near_x1 && [$shape xMax] >= $near_x0 && [$shape yMin] <= $near_y1 && [$shape yMax] >= $near_y0} {
          dict set blocking [$net getName] 1
        }
      }
    }
  }
}
set file [open $report_dir/5_2_held_blocking.txt w]
puts $file [join [dict keys $blocking] \n]
close $file
puts "routing violations: $violations, held nets in them: [dict size $blocking]"

set unrouted {}
foreach name $open {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "nets left without wires: $unrouted"
}
write_def $build_dir/5_2_held_routed.def
