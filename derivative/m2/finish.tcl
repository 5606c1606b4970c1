source flow/settings.tcl
set_thread_count 6

load_views
read_db $build_dir/5_2_route.odb

# release 2.3 placed its fill cells, and no cell may be added, so the
# database is written as it stands
with_output_to_variable placement_check {
  check_placement -verbose
}
puts -nonewline $placement_check
if {[regexp {violation} $placement_check]} {
  error "illegal placement in $build_dir/5_2_route.odb"
}

# the database and the DEF are written ahead of any extraction, which drops
# the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# parasitics for the project's own reports
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
