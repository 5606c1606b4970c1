set design rnc_chip
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir $build_dir/reports
file mkdir $report_dir

# results repeat exactly only at a fixed thread count
set threads 8

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_sp RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_tp RM_IHPSG13_2P_512x32_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/$sram_sp.lef \
  $sram_dir/lef/$sram_tp.lef]

set corners {slow fast}
set libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $io_lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/${sram_sp}_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_tp}_slow_1p08V_125C.lib]
set libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $io_lib_dir/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/${sram_sp}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${sram_tp}_fast_1p32V_m55C.lib]

# synthesis
set synth_period_ps 8680
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set synth_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan
set start_utilization 0.52
set frozen_core_side 1508.22
set band_utilization_max 0.60

# the placed design may read below the start by the core's rounding to the
# row grid, and above it by the buffers and ties that placement adds.
set utilization_below 0.03
set utilization_above 0.06
set macro_halo 40.0
set macro_pin_halo 10.0
set core_ring_space 40.0
set io_length 180.0
set io_bondpad sg13g2_io_bondpad
set io_bondpad_master bondpad_70x70
set io_bondpad_size 70.0
set io_sealring_offset 70.0
set io_corner sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set site CoreSite
set row_height 3.78
set site_width 0.48
set floorplan_grid 30.24

# scan replacement takes a flop from 49 to 64 um2 here, and about 1,000 hold
# delay cells come at the macro inputs after the clock tree. Both are
# allowed for when the core is sized, spread over the nine macros of N = 4.
set scan_flop_master sg13g2_sdfrbpq_1
set hold_cells_per_macro 112
set hold_cell_master sg13g2_dlygate4sd3_1

# routing
set min_signal_layer Metal2
set max_signal_layer Metal5
set grt_adjust_metal2 0.65
set grt_adjust_metal3 0.5
set grt_adjust_upper 0.15
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 20

# global-route parasitics read low against extraction, which sign-off scales
# by 1.12 at the slow corner: slew and capacitance are repaired with a
# margin, and hold with more than after the tree.
set grt_slew_margin 20
set grt_cap_margin 20
set grt_hold_margin 0.08
set macro_pin_buffer sg13g2_buf_4
set macro_pin_buffer_distance 150
set droute_end_iteration 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# eco on the extracted routes
# the resizer judges the nets it touches on global-route estimates, which
# left three nets of 0.305 to 0.337 pF over the 0.3 pF limit at a 10%
# margin, so capacitance takes 25%.
set eco_slew_margin 20
set eco_cap_margin 25
set eco_hold_margin 0.05


# power grid
# the rings are 10 um wide and run side by side along each core edge, so
# their space is the kit's wide-line space on TopMetal2 (TM2.bR: 5.0 um
# beside a line wider than 5.0 um over a run of more than 50 um), not the
# plain 2.0 um of TM2.b.
set pdn_ring_width 10.0
set pdn_ring_spacing 5.0
set pdn_ring_offset 4.5
set rail_width 0.44
set metal5_width 1.2
set metal5_pitch 75.6
set metal5_offset [expr {$row_height / 2 - $metal5_width / 2}]
set top1_width 2.2
set top1_pitch 75.6
set top2_width 2.2
set top2_pitch 75.6
set sram_metal5_width 1.6
set sram_metal5_pitch 20.0
set sram_top1_width 2.2
set sram_top1_pitch 20.0

# placement
set place_density 0.60
set place_timing_driven 1
set place_congestion_estimate 1
set scan_chains 8
set scan_row_pitch 60.0
set scan_enable_gate sg13g2_and2_1
set scan_lockup sg13g2_dllrq_1

# views into a session
proc load_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc layer_rc {} {
  source $::platform_dir/setRC.tcl
}

# a constraint that matches nothing stops the flow
proc read_constraints {} {
  with_output_to_variable messages {
    read_sdc $::env(FLOW_SDC)
  }
  puts -nonewline $messages
  set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
  if {[llength $unmatched]} {
    error "constraints match nothing:\n[join $unmatched \n]"
  }
}

# clock tree
# the liberty's fanout limit of 8 binds clock nets too, so leaves take 8
# sinks at most. The root is buffered every 150 um on its way from the pad
# at the southwest corner to the lane array.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buf_distance 150
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set clock_muxes {u_core.u_clkmux_tdm.u_mux u_core.u_clkmux_spi.u_mux}
set clock_mux_pin A1
set setup_margin 0.0
set hold_margin 0.04

# trunk
# the core is cut into tiles of a square grid, and each tile with clock
# pins gets a tap at the centre of its pins. An H-tree from the core centre
# feeds the taps, and a buffered spine brings clk to it from the pad.
set trunk_tiles 4
set trunk_buffer sg13g2_buf_16
set trunk_spacing 400.0

# tap loads
# every clock gate gets a copy in each tile that holds its registers, and
# the free registers of a tile hang on a driver of their own, so that each
# tap drives a few short nets and the tree builder works below them.
set free_driver sg13g2_buf_2
set group_min 16

# branch balancing
# the roots below the taps are delayed until their mean arrivals meet the
# latest, with buffers for small steps and delay cells for large ones. A
# branch closer than the tolerance is left alone, since the smallest step
# (about 0.11 ns at the slow corner) would take it past the latest.
set balance_tolerance 0.08
set balance_rounds 12
set balance_cells {
  0.40 sg13g2_dlygate4sd1_1
  0.12 sg13g2_buf_2
  0.00 sg13g2_buf_1
}

# hold repair with test_mode held, once low for function and memory bist and
# once high for capture and shift. With test_mode free, clk and a port clock
# both reach the flops behind each test clock mux, and a path between the two
# would need hold cells for a case that no mode has. In capture and shift the
# port clocks do not exist, and their input budgets would hold the tester's
# pins against clk at unrelated edges, so that hold is cut for the second
# pass and stays cut for the rest of the session.
proc repair_hold_by_mode {margin} {
  set block [ord::get_db_block]
  foreach value {0 1} {
    set cells_before [llength [$block getInsts]]
    set_case_analysis $value [get_ports test_mode]
    if {$value} {
      set_false_path -hold -from [get_clocks {tdm_bclk spi_sck}] -to [get_clocks clk]
    }
    repair_timing -hold -hold_margin $margin
    puts "hold cells, test_mode $value: [expr {[llength [$block getInsts]] - $cells_before}]"
  }
  unset_case_analysis [get_ports test_mode]
}

proc report_hold_by_mode {} {
  foreach value {0 1} {
    set_case_analysis $value [get_ports test_mode]
    puts "hold with test_mode $value"
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
  }
  unset_case_analysis [get_ports test_mode]
}
