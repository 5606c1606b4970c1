source flow/settings.tcl
source flow/corner_spef.tcl
set_thread_count $threads

load_views
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  read_corner_spef $::env(REPORT_SPEF) $corner
}

puts "extracted: $::env(REPORT_DB)"
report_wns -digits 3
report_tns -digits 3
report_hold_by_mode
with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
puts -nonewline $electrical

# the output pads' own limits lie below the board load, which sign-off
# holds to the pads' tables instead, so they are counted apart
set section ""
array set count {slew 0 capacitance 0 fanout 0 diode_fanout 0 pads 0}
foreach line [split $electrical \n] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
    set section $kind
  } elseif {[string match *VIOLATED* $line]} {
    if {[string match u_pad_*/pad* $line]} {
      incr count(pads)
    } elseif {$section eq "fanout"} {
      # sign-off counts antenna diodes as capacitance, not as fanout
      set pin [get_pins [lindex $line 0]]
      set loads 0
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          incr loads
        }
      }
      if {$loads > [lindex $line 1]} {
        incr count(fanout)
      } else {
        incr count(diode_fanout)
      }
    } else {
      incr count($section)
    }
  }
}
puts "violations: slew $count(slew), capacitance $count(capacitance), fanout $count(fanout), output pads $count(pads); over fanout only with antenna diodes: $count(diode_fanout)"

# the state that decides whether another eco round runs
set setup [worst_slack -max]
set hold 1e30
foreach value {0 1} {
  set_case_analysis $value [get_ports test_mode]
  set hold [expr {min($hold, [worst_slack -min])}]
}
unset_case_analysis [get_ports test_mode]
set open {}
foreach kind {slew capacitance fanout} {
  if {$count($kind)} { lappend open "$kind $count($kind)" }
}
if {$setup < 0} { lappend open [format "setup %.4f ns" $setup] }
if {$hold < 0} { lappend open [format "hold %.4f ns" $hold] }
set state [expr {[llength $open] ? "open: [join $open {, }]" : "clean"}]
puts [format "eco state: %s (setup %.4f ns, hold %.4f ns)" $state $setup $hold]
if {[info exists ::env(REPORT_STATE)]} {
  set file [open $::env(REPORT_STATE) w]
  puts $file $state
  close $file
}
