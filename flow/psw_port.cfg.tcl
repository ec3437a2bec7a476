# Port partition settings, by stage of the flow

# Product: base or deep, which differ in the payload SRAM alone
set product       [expr {[info exists ::env(PRODUCT)] ? $::env(PRODUCT) : "deep"}]

# Libraries
set pdk_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The layout takes the platform's LEFs, which sign-off reads too
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
# The SRAMs of both products: the derivative's payload SRAM is the 1024x32
set srams         {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set sram_lefs     {}
foreach sram $srams {
  lappend sram_lefs $pdk_dir/sg13g2_sram/lef/$sram.lef
}
set slow_libs     [list $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set typ_libs      [list $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
set fast_libs     [list $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach sram $srams {
  lappend slow_libs $pdk_dir/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  lappend typ_libs $pdk_dir/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
  lappend fast_libs $pdk_dir/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}
set rc_script     $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/IHP_rcx_patterns.rules
set thread_count  8
set dont_use      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# The RTL instantiates its clock gates, which repair must not add
set clock_gate_cells {sg13g2_slgcp_1}

# Floorplan
set site_name          CoreSite
set target_utilization 52.0
# Cell area after scan, clock tree and repair, over the synthesized area. The outline of
# release 2.0 takes it from the gated partition routed on a first outline of its own:
# 388,601 um2 of cells, antenna diodes and hold buffers included, over 282,121 um2
# synthesized and 54,185 um2 of scan growth.
set cell_growth        1.156
# The core that this derivation gave for release 2.0, kept for every later build of
# the base. The derivative's core holds release 2.1's routed cells with 5% added and
# its three SRAMs at 52%, on the site and row grid.
if {$product eq "base"} {
  set frozen_core      {1229.76 1232.28}
} else {
  set frozen_core      {1329.60 1330.56}
}
# Die margin in x and y, whole sites and rows
set core_margin        {3.36 3.78}
set south_band         220.0
set north_band         150.0
set east_column_min    480.0
set power_net          VDD
set ground_net         VSS

# Tracks, x and y pitch: Metal1 to Metal5 on the site grid and the row grid
set track_pitch        {0.48 0.42}
set top_track_layer    TopMetal1
set top_track_pitch    {2.28 2.28}
set top_track_offset   {1.46 1.46}

# Macros, from the south: master pattern, instance pattern, orientation
set macro_roles {
  replay  RM_IHPSG13_2P_512x32_* *replay* R0
  header  RM_IHPSG13_2P_256x32_* *header* R0
  payload RM_IHPSG13_2P_*x32_* *payload* MX
}
set macro_halo         20.0
# Keeps the rail of the row below off the SRAM's Metal1 blockage
set macro_pin_keepout  1.0
set macro_channel      60.0

# Pins by port name, west to east on each edge, bus bits from bit 0
set pin_layer          Metal4
set pin_size           {0.2 1.0}
set pin_corner_gap     20.0
set south_pins {
  tx_data tx_datak tx_ready pclk rx_valid rx_status rx_datak rx_data
}
set north_pins {
  scan_mode scan_en scan_clk scan_in scan_out core_rst_n port_rst_n
  link_up link_training dl_up link_disable retrain_req cfg_link_disable cfg_retrain
  ig_head_valid ig_head_older ig_head_dw0 ig_head_dw2 ig_head_dw3
  ig_pop ig_pop_type ig_pop_drop ig_pop_cfg0 ig_pop_dest
  ig_valid ig_sop ig_eop ig_data ig_dest
  core_clk
  fc_dl_up fc_link_training fc_ph_limit fc_pd_limit fc_nph_limit fc_npd_limit
  fc_cplh_limit fc_cpld_limit fc_infinite
  eg_space_limit eg_entry_limit eg_valid eg_sop eg_eop eg_data
}

# Power grid
set signal_layers      Metal1-Metal5
set rail_width         0.44
set tm1_width          2.2
set tm1_pitch          75.6
set tm1_offset         13.6
# Core Metal5 straps lie midway between two rails, so the rails' stacked vias
# to TopMetal1 pass beside them. On a rail they cut those vias off (PDN-0179).
set m5_width           1.6
set m5_pitch           75.6
set m5_offset          1.89
set sram_m5_width      2.0
set sram_m5_pitch      30.0
set sram_m5_offset     6.0

# Scan
set scan_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port   scan_en
set scan_mode_port     scan_mode
set scan_in_port       scan_in
set scan_out_port      scan_out
# Clock, chain numbers
set scan_domains {
  pclk     {0 1 2 3}
  core_clk {4 5 6 7}
}
set scan_chain_max     1000
# The derivative's payload read keeps the capture register's setup short: a plain flop
# takes 0.19 ns at slow where its scan twin takes 0.32 ns. These registers only ever
# load the SRAM's output, which no scan pattern sets.
set scan_plain_flops   {}
if {$product eq "deep"} {
  set scan_plain_flops {u_ingress_read.payload_capture*}
}
set scan_band          30.0
set scan_gate_cell     sg13g2_and2_1
set lockup_cell        sg13g2_dllrq_1
set tie_high_cell      sg13g2_tiehi
set scan_buffer_cell   sg13g2_buf_4
set scan_buffer_fanout 8
set sync_first_stage   {*stage1*}

# Global placement
set place_density      0.50

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8.
# A 100 um buffer distance made the pclk tree 22 levels and 2.8 ns deep. Strong
# buffers at the builder's own spacing give 6 to 8 levels and about 1.35 ns.
set cts_buffers        {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer    sg13g2_buf_16
set cts_cluster_size   8
set cts_max_skew       0.3
# The 1024x32 payload SRAM takes 7.42 ns from its read clock to DOUT at slow, against
# 6.56 ns for the 512x32, which leaves nothing for the capture register's setup and the
# uncertainty. Its read clock therefore comes from a buffer beside the clock port, and
# the registers' tree starts behind one more, about 0.9 ns after the macro. With the
# macro straight on the port's net its 118 fF broke the top's tree, and the buffer
# without the delay kept only 0.37 ns of setup. Each delay buffer makes the
# partition's outputs that much later at the top, whose paths into the arbiters keep
# about 1 ns.
set early_clock_pins   {}
set tree_delay_buffers 0
if {$product eq "deep"} {
  set early_clock_pins {payload B_CLK}
  set tree_delay_buffers 1
}
set early_clock_buffer sg13g2_buf_16

# Timing repair, at the slow and fast corners
set port_buffer        sg13g2_buf_4
# A port buffer stands within this many um of its pin
set port_buffer_reach  30.0
set scan_clock_port    scan_clk
set scan_clock_buffer  sg13g2_buf_16
set shift_sdc          constraints/$::env(DESIGN)_shift.sdc
# Hold is repaired to 0.1 ns to leave room at the SRAM address and data pins,
# whose own hold is long (up to 1.03 ns at slow).
# The derivative's setup is repaired toward sign-off's goal of 0.4 ns with 0.05 ns
# to spare for extraction. The base keeps release 2.1's 0.05 ns, with which it was
# signed off at +0.673 ns.
if {$product eq "deep"} {
  set setup_margin     0.45
} else {
  set setup_margin     0.05
}
set hold_margin        0.1
set hold_buffer_limit  20
# Routing took up to 60 ps of hold from the SRAM data pins after the repair on the
# global routes (0.100 there, 0.040 ns at sign-off with the wider patches), so that
# repair keeps 0.13 ns. At 0.15 its 4,100 um2 of delay cells took the base's
# utilization to 52.04%.
set route_hold_margin  0.13
# Detailed routing still took the derivative's header SRAM address to 0.036 ns at
# sign-off, so an ECO on the routed database repairs hold again on the extracted wires.
# The base was signed off without it (+0.085 ns at fast in release 2.1), and in the
# base the repair put 438 hold buffers in for 8 endpoints, which took its utilization
# to 52.2%, so the base's routed database passes through the stage unchanged.
set eco_hold_margin    0.1
set eco_repair         [expr {$product eq "deep"}]

# Global route
# Metal1 holds the rails and the cells' pins, so signals route from Metal2.
# Crowding Metal2 slows detailed routing most, hence its larger cut. With 0.65
# and 0.5 on Metal2 and Metal3 some 140 gcell edges overflowed, with these a few,
# each with free tracks left.
set route_layers       Metal2-Metal5
set layer_adjustments  {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}

# Detailed route
# The router sizes its minimum-area patches on Metal2 to Metal5 for 0.21 um2, the
# kit's 0.144 plus the largest via enclosure on these layers (0.29 by 0.21 um), so a
# patch meets the rule without the vias on it. Metal4 takes 0.2 um2, the area of a
# 0.2 by 1.0 um pin, because the unread inputs rx_status[0] and rx_status[1] join
# nothing and the router flags their pins at any larger figure. TopMetal1 carries no
# signals here and has no area rule in the kit.
set min_area_kit       0.144
set min_area_target    {Metal2 0.21 Metal3 0.21 Metal4 0.2 Metal5 0.21}

# Antennas
set antenna_cell       sg13g2_antennanp
set antenna_margin     10

# Fill: filler cells alone, since the kit's decap cells break rule M1.b
set filler_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
