source flow/settings.tcl
source flow/corner_spef.tcl
set_thread_count $threads

load_views
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints
layer_rc
set block [ord::get_db_block]
set_dont_use $cts_dont_use
if {![grt::have_routes]} {
  error "no global route in $build_dir/5_2_route.odb"
}

# extracted parasitics at both corners. Nets that the repair makes or
# changes take global-route estimates, the rest keep the extraction.
estimate_parasitics -global_routing
foreach corner $corners {
  read_corner_spef $::env(ECO_SPEF) $corner
}

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on the extraction
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_hold_by_mode $eco_hold_margin

# only new and resized cells are legalized, around the routed ones
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]
      && $inst ni $changed} {
    lappend changed $inst
  }
}
with_output_to_variable placement_check {
  check_placement -verbose
}
puts -nonewline $placement_check
if {[regexp {violation} $placement_check]} {
  error "illegal placement after the eco"
}

# every net on a new, resized or moved cell loses its wires and is routed
# again; the rest keep their routes
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco cells: [llength $changed] new, resized or moved; nets to route: [dict size $nets]"
global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt
global_connect

# detailed route of the open nets, then antennas as after the first route
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
proc route {} {
  detailed_route \
    -output_drc $::report_dir/5_3_eco_drc.rpt \
    -droute_end_iter $::droute_end_iteration \
    -or_seed 1 \
    -drc_report_iter_step 5 \
    -verbose 1
}
route
for {set round 0} {$round < 3} {incr round} {
  if {![repair_antennas -ratio_margin $antenna_ratio_margin]} {
    break
  }
  route
}
check_antennas -report_file $report_dir/5_3_antenna.rpt

set file [open $report_dir/5_3_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "routing violations: $violations"
write_db $build_dir/5_3_eco.odb
