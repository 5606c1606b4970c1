source flow/settings.tcl
set_thread_count $threads

load_views
read_db $build_dir/2_1_floorplan.odb
read_constraints

# flops become scan flops before the power grid, since scan_replace fails
# on this kit once the grid is built. Chains are stitched after placement.
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
report_dft_config
scan_replace

write_db $build_dir/2_2_scan.odb
