# ============================================================================
# config.tcl : layout settings of ubr_engine by flow stage
# ============================================================================

set design            ubr_engine

# Floorplan
set target_util       0.52
set aspect_w_over_h   1.5
set die_margin        10.0
set site_name         CoreSite
set site_width        0.48
set row_height        3.78
set mfg_grid          0.005

# Outline frozen at RTL freeze, from the cells after scan and the six
# macros at 52 % and 3:2: die and core corners in um
set frozen_die        {1530.90 1020.60}
set frozen_core       {11.52 11.34 1519.20 1009.26}

# Changes after freeze may fill the frozen core up to this utilization at
# placement start
set frozen_max_util   0.55

# Macro halos in um: pin edge faces the band, the other sides face the
# gaps. The pin-edge halo is a routing channel of about 47 Metal3 and 47
# Metal5 tracks for the escape of 100 to 130 signal pins a macro.
set halo_pin_edge     20.0
set halo_side         10.0

# Macro rows, west to east; an empty name marks the pin gap
set north_row         {u_nco_table {} u_coef_b0_hi u_coef_b1_hi}
set south_row         {{} u_coef_b0_lo u_coef_b1_lo u_ramp}
set north_orient      R0
set south_orient      MX
set min_gap_width     100.0

# Pins by edge
set pins_west         {chan_*}
set pins_east         {stk_*}
set pins_north_gap    {ring_* core_clk}
set pins_south_gap    {core_rst_n scan_* mbist_*}
set pin_layer_hor     Metal3
set pin_layer_ver     Metal4

# Routing layers and tracks. Signals may use Metal1 to Metal5; Metal1 holds
# the rails and the cell pins, so routes start on Metal2.
set signal_layer_min  Metal2
set signal_layer_max  Metal5
set track_pitch_x     0.48
set track_pitch_y     0.42
set route_adjustment  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Scan
set scan_flop_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_out_buffer   sg13g2_buf_2
set scan_enable_buffer sg13g2_buf_4
set max_fanout        8
set core_clock_port   core_clk
set ring_clock_port   ring_clk
set core_chains       11
set ring_chain        11
set max_chain_length  600
set sync_first_stage  {*first_stage*}

# Power grid
set rail_width        0.44
set tm1_width         4.0
set tm1_pitch         60.0
set tm1_offset        20.0
set m5_width          3.0
set m5_pitch          24.0
set m5_offset         6.0

# Placement
set place_density     0.62
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
}

# Clock tree. Leaf drivers are buf_4 or larger, so clock pins stay near
# 0.22 ns at the slow corner. A leaf cluster leaves two places free, for
# the functional and the test port clock pins of a macro, which share one
# leaf net so that the macro's port selection never moves its clock.
set macro_clock_pins  {A_CLK A_BIST_CLK}
set cts_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer   sg13g2_buf_16
set leaf_drivers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size  6
set cts_max_skew      0.30
set cts_max_sink_slew 0.25
set max_insertion     2.7
set max_skew          0.6
set max_macro_offset  0.1
set macro_leaf_tries  12

# Timing repair after the tree. Hold into the SRAMs takes a margin, because
# their address and data hold times are large at both corners.
set setup_margin      0.0
set hold_margin       0.1
set hold_cells        {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Routing. Every signal layer keeps 0.3 of its tracks back at global
# route, as the placed estimate showed room (19 % of the resource used).
set global_route_adjustment {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}
set global_route_iterations 100
set antenna_cell      sg13g2_antennanp
set antenna_margin    10
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing corners after placement: capacitance spread of the extraction
# rules at the slow (max RC) and fast (min RC) corner
set rc_capacitance_scale {slow 1.12 fast 0.88}
