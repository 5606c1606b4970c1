source flow/settings.tcl
source [file dirname [info script]]/nets.tcl
set_thread_count 6

# one mode at one corner a session, on the extraction: with both corners
# loaded, the latencies of the generated clocks mix
set mode $::env(MODE)
set corners $::env(CORNER)
set ::env(FLOW_SDC) constraints/rnc_chip_$mode.sdc
source flow/corner_spef.tcl
load_views
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_constraints
read_corner_spef $::env(REPORT_SPEF) $corners
set block [ord::get_db_block]
set label "$mode $corners"

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $label $setup [total_negative_slack -max] \
  $hold [total_negative_slack -min]]

# the worst path through each changed or released net
set nets [changed_nets $block $::env(CHANGED_NETS)]
if {[info exists ::env(RELEASED_NETS)] && [file exists $::env(RELEASED_NETS)]
    && [string trim [exec cat $::env(RELEASED_NETS)]] ne ""} {
  set nets [dict merge $nets [changed_nets $block $::env(RELEASED_NETS)]]
}
set through {setup {} hold {}}
dict for {name net} $nets {
  if {[llength [$net getITerms]] < 2} {
    continue
  }
  foreach {kind delay} {setup max hold min} {
    set path [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1]
    if {[llength $path]} {
      dict set through $kind $name [get_property [lindex $path 0] slack]
    }
  }
}
set prefix $report_dir/5_3_timing_${mode}_$corners
set file [open $prefix.nets.rpt w]
foreach kind {setup hold} {
  set worst ""
  dict for {name slack} [dict get $through $kind] {
    puts $file [format "%-5s %9.3f  %s" $kind $slack $name]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $name $slack]
    }
  }
  set design_worst [expr {$kind eq "setup" ? $setup : $hold}]
  if {$worst eq ""} {
    puts "$label $kind: no timed path through a routed net"
    continue
  }
  lassign $worst name slack
  set verdict [expr {$slack <= $design_worst + 1e-4 ? "the worst path of the design" : "not the worst"}]
  puts [format "%s %s through routed nets: %.3f ns at %s, %s (%.3f ns)" $label $kind $slack $name $verdict $design_worst]
}
close $file

with_output_to_variable paths {
  foreach {kind delay} {setup max hold min} {
    set names [dict keys [dict get $through $kind]]
    if {[llength $names]} {
      report_checks -through [get_nets $names] -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 3
    }
  }
  report_checks -path_delay max -digits 3
  report_checks -path_delay min -digits 3
}
set file [open $prefix.paths.rpt w]
puts -nonewline $file $paths
close $file
