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
array set count {slew 0 capacitance 0 fanout 0 pads 0}
foreach line [split $electrical \n] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
    set section $kind
  } elseif {[string match *VIOLATED* $line]} {
    if {[string match u_pad_*/pad* $line]} {
      incr count(pads)
    } else {
      incr count($section)
    }
  }
}
puts "violations: slew $count(slew), capacitance $count(capacitance), fanout $count(fanout), output pads $count(pads)"
