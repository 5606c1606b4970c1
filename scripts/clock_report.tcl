source flow/settings.tcl
source flow/corner_spef.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

# one mode at one corner a session: with both corners loaded, latencies mix
set mode $::env(MODE)
set corners $::env(CORNER)
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.5}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set advance_limit [expr {[info exists ::env(CLOCK_ADVANCE_LIMIT)] ? $::env(CLOCK_ADVANCE_LIMIT) : 0.2}]

load_views
read_db $::env(CHECK_DB)
set ::env(FLOW_SDC) constraints/rnc_chip_$mode.sdc
set ::clock_tree_built 1
read_constraints
layer_rc
if {[info exists ::env(SPEF)]} {
  read_corner_spef $::env(SPEF) $corners
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set label "$mode $corners"

# the timer takes GCLK low when GATE is low, whatever SCE holds. SCE holds
# the gate open here, so GATE is held high to clock its registers as silicon does.
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gate_pin [get_pins [$inst getName]/GATE]
  if {[sta::pin_sim_logic_value [get_pins [$inst getName]/SCE]] eq "1" && [sta::pin_sim_logic_value $gate_pin] eq "0"} {
    set_case_analysis 1 $gate_pin
    lappend held $inst
    puts "$label held open: [$inst getName] (SCE 1, GATE 0 held at 1)"
  }
}
report_wns > /dev/null

# delay from the clock edge that gives a clock pin its active transition,
# the one that the pin's setup checks take. Behind an inverting stage that
# is the falling edge of the clock.
set active_edges {}
proc latency {pin clock} {
  set port [$pin liberty_port]
  set cell [[$port cell] liberty_cell]
  set key [$cell name]/[$port name]
  if {![dict exists $::active_edges $key]} {
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] eq "setup" && [[$arcs from] name] eq [$port name]} {
        dict set ::active_edges $key [[lindex [$arcs timing_arcs] 0] from_edge_name]
      }
    }
  }
  if {![dict exists $::active_edges $key]} {
    error "[get_full_name $pin]: $key has no setup check to give its active edge"
  }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator [dict get $::active_edges $key] max]
  while {[$paths has_next]} {
    set path [$paths next]
    set start [$path start_path]
    if {[$start pin] in [$clock sources]} {
      set value [expr {([$path arrival] - [$start arrival]) * 1e9}]
      if {$latest eq "" || $value > $latest} {
        set latest $value
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "[get_full_name $pin]: no [get_name $clock] path to its active edge"
  }
  return $latest
}

# every register and sram clock pin, by clock
set arrivals {}
set unclocked {}
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set register_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked $iterm
  }
  foreach clock $clocks {
    dict set arrivals [get_name $clock] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [latency $pin $clock]
  }
}
set registers {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set registers $name [expr {[dict exists $arrivals $name] ? [dict size [dict get $arrivals $name]] : 0}]
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      foreach clock [get_property $pin clocks] {
        dict set arrivals [get_name $clock] [$inst getName]/[[$iterm getMTerm] getName] [latency $pin $clock]
        if {[get_name $clock] eq "clk"} {
          dict lappend srams [$inst getName] [latency $pin $clock]
        }
      }
    }
  }
}

# insertion and skew of every clock of the mode
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $arrivals $name]} {
    puts "FAIL $label $name insertion: no register or sram clock pin on $name"
    set failed 1
    continue
  }
  set values [dict values [dict get $arrivals $name]]
  set insertion [tcl::mathfunc::max {*}$values]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
  puts [format "clock pins on %s: %d registers, %d sram pins" $name [dict get $registers $name] \
    [expr {[llength $values] - [dict get $registers $name]}]]
  foreach {item value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
    set verdict [expr {$value > $limit ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s %s %s %s: %.3f ns (limit %.3f)" $verdict $label $name $item $value $limit]
  }
}

# registers that the mode leaves without a clock. Only a clock gate that the
# mode holds shut (GATE and SCE at 0) may stop them, since the report cannot
# measure any other.
set stopped {}
set lost {}
foreach iterm $unclocked {
  set net [$iterm getNet]
  set gate ""
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      set gate $driver
      break
    }
    set cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
    if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter]) || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set shut [expr {$gate ne ""}]
  set source [expr {$gate eq "" ? [[$iterm getInst] getName] : [$gate getName]}]
  foreach enable {GATE SCE} {
    if {$shut && [$gate findITerm $enable] ne "NULL" && [sta::pin_sim_logic_value [get_pins [$gate getName]/$enable]] ne "0"} {
      set shut 0
    }
  }
  if {$shut} {
    dict incr stopped $source
  } else {
    dict incr lost $source
  }
}
set count [llength $unclocked]
if {[dict size $lost]} {
  set failed 1
  set names [lmap {source n} $lost {format "%s %d" $source $n}]
  puts "FAIL $label unclocked: $count registers without a clock, [tcl::mathop::+ {*}[dict values $lost]] of them behind no gate held shut ([join [lrange $names 0 4] {, }]), so not measured"
} elseif {$count} {
  set names [lmap {source n} $stopped {format "%s %d" $source $n}]
  puts "PASS $label unclocked: $count registers without a clock, all behind gates held shut ([join $names {, }])"
} else {
  puts "PASS $label unclocked: none"
}

# setup and hold of the registers behind the gates held open, since sign-off
# timing of this mode leaves them without a clock
set hold_margin [expr {[info exists ::env(CLOCK_GATED_HOLD_MARGIN)] ? $::env(CLOCK_GATED_HOLD_MARGIN) : 0.0}]
set gated {}
foreach gate $held {
  set nets [list [[$gate findITerm GCLK] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$load getMaster] getName]] 0]
      set name [$load getName]/[[$iterm getMTerm] getName]
      if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[dict exists $register_pins $name]} {
        lappend gated [get_cells -of_objects [dict get $register_pins $name]]
      }
    }
  }
}
if {![llength $held]} {
  puts "PASS $label gated_registers: none, no gate held open"
} elseif {![llength $gated]} {
  puts "FAIL $label gated_registers: no register found behind [join [lmap gate $held {$gate getName}] {, }]"
  set failed 1
} else {
  set endpoints {}
  foreach delay {max min} {
    set slack($delay) ""
    foreach direction {-from -to} {
      foreach path [find_timing_paths $direction $gated -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        dict set endpoints [get_full_name [get_property $path endpoint]] 1
        set value [get_property $path slack]
        if {$slack($delay) eq "" || $value < $slack($delay)} {
          set slack($delay) $value
        }
      }
    }
  }
  set stage [file rootname [file tail $::env(CHECK_DB)]]
  set file $report_dir/${stage}_${mode}_${corners}.gated_registers.rpt
  report_checks -from $gated -path_delay min_max -digits 3 > $file
  report_checks -to $gated -path_delay min_max -digits 3 >> $file
  if {$slack(max) eq "" || $slack(min) eq ""} {
    puts "FAIL $label gated_registers: [llength $gated] registers, no setup or hold path found"
    set failed 1
  } else {
    set verdict [expr {$slack(max) < 0 || $slack(min) < $hold_margin ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s %s gated_registers: %d registers, %d endpoints, setup %+.3f ns, hold %+.3f ns (hold margin %.3f)" \
      $verdict $label [llength $gated] [dict size $endpoints] $slack(max) $slack(min) $hold_margin]
  }
}

# sram advance against the registers of the same clock net ahead of the
# tree, the lane's gated clock
foreach inst_name [lsort [dict keys $srams]] {
  set inst [$block findInst $inst_name]
  set root ""
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      break
    }
  }
  # climb the tree's buffers to the clock gate's output
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk* [$driver getName]]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  set lane {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match clk* [$load getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[dict exists $arrivals clk [$load getName]/[[$iterm getMTerm] getName]] && [[$load getMaster] getType] ne "BLOCK"} {
        lappend lane [dict get $arrivals clk [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set sram [tcl::mathfunc::min {*}[dict get $srams $inst_name]]
  if {![llength $lane]} {
    puts "FAIL $label advance $inst_name: no registers found on [$net getName]"
    set failed 1
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$lane] / [llength $lane]}]
  set advance [expr {$mean - $sram}]
  set verdict [expr {$advance > $advance_limit ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s %s advance %s: %.3f ns against %d registers of %s (limit %.3f)" \
    $verdict $label $inst_name $advance [llength $lane] [$net getName] $advance_limit]
}

# propagated timing of the mode at this corner
set stage [file rootname [file tail $::env(CHECK_DB)]]
set prefix $report_dir/${stage}_${mode}_$corners
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $prefix.hold.rpt
with_output_to_variable summary {
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}
set file [open $prefix.wns.rpt w]
puts -nonewline $file $summary
close $file
puts -nonewline $summary

# the stage's own reports print the figures and leave the verdict to the check
if {$failed} {
  puts "FAIL $label clock tree"
  if {![info exists ::env(CLOCK_REPORT_ONLY)]} {
    exit 1
  }
}
