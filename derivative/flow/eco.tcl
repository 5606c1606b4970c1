source flow/settings.tcl
source flow/corner_spef.tcl
set_thread_count $threads

# one round: ECO_DB_IN and its extraction ECO_SPEF in, ECO_DB_OUT out;
# ECO_TAG names the round's reports
set db_in $::env(ECO_DB_IN)
set db_out $::env(ECO_DB_OUT)
set tag $::env(ECO_TAG)

load_views
read_db $db_in
set ::clock_tree_built 1
read_constraints
layer_rc
set block [ord::get_db_block]
set_dont_use $cts_dont_use
if {![grt::have_routes]} {
  error "no global route in $db_in"
}

# extracted parasitics at both corners. Nets that the repair makes or
# changes take global-route estimates, the rest keep the extraction.
# In the first round the repair estimates the nets that it changes from
# their global routes. The cells that a round resizes keep global routes
# that miss their new pins, even after pin access and a fresh global
# route (EST-0026), and the repair then stops on them (RSZ-0074: a route
# that reaches one of two pins), so later rounds estimate changed nets
# from their placement.
if {$::env(ECO_ROUND) > 1} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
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

# far clock sinks
# the tree builder hangs a few registers, the BIST registers of the
# coefficient collars among them, on leaves up to 660 um away, and sign-off
# holds every clock pin to 150 ps of slew at the typical corner, which one
# of them missed (161 ps at 530 um). Each register farther than the reach
# from its leaf buffer gets a buffer of its own beside it.
set clock_sink_reach 300.0
set clock_sink_buffer sg13g2_buf_4
set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_sink_reach * [$block getDbUnitsPerMicron]} {
      lappend far_sinks [list $iterm $net $x $y]
    }
  }
}
set buffer_master [[ord::get_db] findMaster $clock_sink_buffer]
set index 0
foreach sink $far_sinks {
  lassign $sink iterm net x y
  set buffer [odb::dbInst_create $block $buffer_master clkfar_${tag}_$index]
  set far_net [odb::dbNet_create $block clknet_far_${tag}_$index]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  $iterm disconnect
  $iterm connect $far_net
  [$buffer findITerm X] connect $far_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}

# the estimates of the session no longer match the nets, so the new nets
# are estimated from their placement under the extraction of the rest
if {$index > 0} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_corner_spef $::env(ECO_SPEF) $corner
  }
}
puts "far clock sinks buffered: $index"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_hold_by_mode $eco_hold_margin

# repair_design leaves some drivers over the Liberty capacitance limit on
# the extraction, and a later round leaves them too (the second round on
# the b346cc6 database: _56622_/X at 312 fF and a lane flop's Q at 311 fF
# against 300 fF, unchanged; every round on the ca0b41c database:
# place15179/X, a drive 2 buffer, at 606 fF against 600 fF). Each such
# driver takes the next drive of the same function (1 to 2, 2 to 4, 4 to
# 8), whose limit is higher; its net and wires stay.
with_output_to_variable capacitance {
  report_check_types -max_capacitance -violators
}
set upsized 0
foreach line [split $capacitance \n] {
  if {![string match *VIOLATED* $line] || [string match u_pad_*/pad* $line]} {
    continue
  }
  set pin [lindex $line 0]
  # the database keeps the brackets of flattened names escaped
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance for $pin"
  }
  set master [[$inst getMaster] getName]
  set bigger NULL
  set next {1 2 2 4 4 8}
  if {[regexp {^(.*)_([0-9]+)$} $master -> base drive] && [dict exists $next $drive]} {
    set drive [dict get $next $drive]
    set bigger [[ord::get_db] findMaster ${base}_$drive]
  }
  if {$bigger eq "NULL"} {
    puts "capacitance: $pin ($master) has no larger drive"
    continue
  }
  $inst swapMaster $bigger
  puts "capacitance: $pin $master -> ${base}_$drive"
  incr upsized
}
puts "drivers upsized for capacitance: $upsized"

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
if {[llength $changed] == 0} {
  # nothing to route: the round passes its input through
  global_route -end_incremental
  puts "routing violations: 0 (nothing changed)"
  write_db $db_out
  exit
}
global_route -end_incremental -congestion_report_file $report_dir/${tag}_congestion.rpt
global_connect

# detailed route of the open nets, then antennas as after the first route
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
proc route {} {
  detailed_route \
    -output_drc $::report_dir/${::tag}_drc.rpt \
    -droute_end_iter $::droute_end_iteration \
    -or_seed 1 \
    -drc_report_iter_step 5 \
    -verbose 1
}
# repair_antennas reports true even when it finds no violation, so the
# loop stops on the diodes it inserts: a pass that inserts none leaves the
# routes as they are and needs no second detailed route
route
for {set round 0} {$round < 3} {incr round} {
  set cells [llength [$block getInsts]]
  repair_antennas -ratio_margin $antenna_ratio_margin
  if {[llength [$block getInsts]] == $cells} {
    break
  }
  route
}
check_antennas -report_file $report_dir/${tag}_antenna.rpt

set file [open $report_dir/${tag}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "routing violations: $violations"
write_db $db_out
