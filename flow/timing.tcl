source flow/settings.tcl
set_thread_count $threads

# one mode at the slow corner, from a checkpoint, with placement parasitics.
set stage $::env(STAGE)
set mode $::env(MODE)
set ::env(FLOW_SDC) constraints/rnc_chip_$mode.sdc
set corners slow
load_views
read_db $build_dir/$stage.odb
read_constraints
layer_rc
estimate_parasitics -placement

set prefix $report_dir/${stage}_$mode
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $prefix.setup.rpt
report_wns -digits 3 > $prefix.wns.rpt
report_tns -digits 3 > $prefix.tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
with_output_to_variable unconstrained {
  check_setup -unconstrained_endpoints
}
set file [open $prefix.unconstrained.rpt w]
puts -nonewline $file $unconstrained
close $file
puts [exec cat $prefix.wns.rpt $prefix.tns.rpt]
