source flow/settings.tcl
set_thread_count $threads

load_views
read_db $build_dir/2_3_pdn.odb
read_constraints
layer_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ties one to a load, placed beside it
set tie_lib [get_name [get_property [lindex [get_lib_cells */[lindex $tie_low 0]] 0] library]]
repair_tie_fanout -separation 0 $tie_lib/[lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 $tie_lib/[lindex $tie_high 0]/[lindex $tie_high 1]

# global placement
set place_args [list -density $place_density -routability_driven]
if {$place_timing_driven} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args

write_db $build_dir/3_1_place_global.odb
