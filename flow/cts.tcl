source flow/settings.tcl
set_thread_count $threads

load_views
read_db $build_dir/3_place.odb
read_constraints
layer_rc
set block [ord::get_db_block]
set_dont_use $cts_dont_use
estimate_parasitics -placement

# inverted clocks get their own inverter at each register
repair_clock_inverters

# the tree builder puts macros on a tree of their own and clocks them ahead
# of their registers, so the SRAM clock pins leave the tree here and hang on
# a leaf of the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match *CLK [[$iterm getMTerm] getName]] && [$net getSigType] ne "POWER"} {
      lappend sram_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "sram clock pins off the tree: [llength $sram_pins]"

# tree
# clk reaches the tree builder only from the pad's core side, and nets behind
# the clock gates and test muxes get a tree only when they are listed.
set root_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set clock_nets [list [$root_net getName]]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ([string match *lgcp* [[$inst getMaster] getName]] || [$inst getName] in $clock_muxes)} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [[$output getNet] getName]
      }
    }
  }
}
puts "clock nets: $clock_nets"

# ODB-0445 stops timing repair on a tree with non-default rules
clock_tree_synthesis \
  -clk_nets [join $clock_nets] \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buf_distance \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -apply_ndr none \
  -repair_clock_nets

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# nets of the tree below a clock net, through the buffers that the tree
# builder added
proc tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clk* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc distance {iterm net} {
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lassign [[$other getInst] getLocation] x y
      return [expr {abs($x - $px) + abs($y - $py)}]
    }
  }
  return 1e12
}

# each sram gets a copy of the nearest leaf buffer, driven from the same
# net, so that it is clocked with the registers of that leaf. The leaves
# themselves are full at the fanout limit.
set sram_groups {}
foreach entry $sram_pins {
  lassign $entry iterm name
  dict lappend sram_groups [[$iterm getInst] getName]|$name $iterm
}
dict for {key iterms} $sram_groups {
  lassign [split $key |] inst_name net_name
  set best ""
  set best_distance 1e12
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver ""
    set is_leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match clk* [[$iterm getInst] getName]]} {
        set is_leaf 0
      }
    }
    if {!$is_leaf || $driver eq "" || ![string match clk* [$driver getName]]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {[loads $parent] >= $cts_cluster_size} {
      continue
    }
    set d [distance [lindex $iterms 0] $net]
    if {$d < $best_distance} {
      set best $driver
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no leaf of $net_name can take $inst_name"
  }
  set name [string map {. _ \\ {} [ _ ] _} $inst_name]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set pin [[lindex $iterms 0] getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s on a copy of %s, %.1f um away" $inst_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
estimate_parasitics -placement

# the tree builder balances no branch behind a clock gate against the
# others, and the lane and lattice trees come out deepest. Each earlier
# branch gets delay cells ahead of its top buffer until its mean arrival is
# within 0.1 ns of the latest. The mux branches are matched below.
proc top_buffer {pin} {
  set top ""
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk* [$driver getName]]} {
      return $top
    }
    set top $driver
    set net [[$driver findITerm A] getNet]
  }
}

report_wns > /dev/null
set branches {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set top [top_buffer $pin]
  if {$top ne ""} {
    dict lappend branches $top $pin
  }
}
set muxed {}
dict for {top pins} $branches {
  foreach iterm [[[$top findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] in $clock_muxes} {
      lappend muxed $top
      dict unset branches $top
    }
  }
}
set units [$block getDbUnitsPerMicron]
for {set round 0} {$round < 24} {incr round} {
  set means {}
  dict for {top pins} $branches {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $top [expr {$sum / [llength $pins]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set inserted 0
  dict for {top mean} $means {
    set late [expr {$latest - $mean}]
    if {$late < 0.1} {
      continue
    }
    set cell [expr {$late > 0.8 ? "sg13g2_dlygate4sd3_1" : ($late > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    lassign [$top getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$top getName]/A] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name clkdly_${round}_[$top getId] -net_name clknet_dly_${round}_[$top getId]
    incr inserted
    puts [format "round %d: %s %.3f ns early, %s" $round [$top getName] $late $cell]
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
set balanced {}
dict for {top mean} $means {
  puts [format "branch %s: %d registers, mean arrival %.3f ns" [$top getName] [llength [dict get $branches $top]] $mean]
  lappend balanced {*}[dict get $branches $top]
}

# the test clock muxes put the tdm and spi flops on clk behind a mux and a
# tree of their own. Each mux takes clk from the point of the core tree whose
# arrival plus that delay meets the mean arrival at the other registers.
# test_mode is held high while the arrivals are read, so that they come from
# clk alone.
set_case_analysis 1 [get_ports test_mode]
set register_arrivals {}
foreach pin $balanced {
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) < 1e6} {
    lappend register_arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "mean clk arrival at %d registers: %.3f ns" [llength $register_arrivals] $mean_arrival]

set core_tree [tree_nets $root_net]
foreach mux_name $clock_muxes {
  set mux [$block findInst $mux_name]
  set input [$mux findITerm $clock_mux_pin]
  set input_arrival [get_property [get_pins $mux_name/$clock_mux_pin] arrival_max_rise]
  set mux_tree [tree_nets [[$mux findITerm X] getNet]]
  set mux_arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set arrival [get_property $pin arrival_max_rise]
    if {[lsearch -exact $mux_tree $net] >= 0 && abs($arrival) < 1e6} {
      lappend mux_arrivals $arrival
    }
  }
  if {![llength $mux_arrivals]} {
    puts "$mux_name: no registers found behind it, left on its leaf"
    continue
  }
  set behind [expr {[tcl::mathop::+ {*}$mux_arrivals] / [llength $mux_arrivals] - $input_arrival}]
  set target [expr {$mean_arrival - $behind}]
  set best ""
  set best_error 1e9
  foreach net $core_tree {
    if {[loads $net] >= $cts_cluster_size && $net ne [$input getNet]} {
      continue
    }
    set driver [driver_pin $net]
    if {$driver eq ""} {
      continue
    }
    set error [expr {abs([get_property $driver arrival_max_rise] - $target)}]
    if {$error < $best_error - 0.02 || ($error < $best_error + 0.02 && $best ne "" && [distance $input $net] < [distance $input $best])} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    puts "$mux_name: no point of the tree found, left on its leaf"
    continue
  }
  puts [format "%s: %.3f ns behind its input, target %.3f ns, on %s (%.3f ns off)" \
    $mux_name $behind $target [$best getName] $best_error]
  if {$best ne [$input getNet]} {
    $input disconnect
    $input connect $best
  }
}
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# timing repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "hold cells: [expr {[llength [$block getInsts]] - $cells_before}]"

# legal placement
detailed_placement
optimize_mirroring
with_output_to_variable placement_check {
  check_placement -verbose
}
puts -nonewline $placement_check
if {[regexp {violation} $placement_check]} {
  error "illegal placement"
}

estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

write_db $build_dir/4_cts.odb
