# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The cells' Liberty is the platform's (revision 0.1.3), which sign-off
# reads. The kit's own (0.1.4) has the same delay tables within 0.5% but gives
# input pin capacitance ranges, whose upper end static timing takes for setup.
set stdcell_lib_dir $platform_dir/lib

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}
set slow_libs [list $stdcell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
# The SRAMs have no view at -40 C, so their -55 C view stands in.
set fast_libs [list $stdcell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set site CoreSite
set row_height 3.78
set site_width 0.48
set rc_script $platform_dir/setRC.tcl
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# PICTURES
set image_resolution 2.0

# FLOORPLAN
# Utilization counts standard cells and macros over the core, as
# initialize_floorplan does. The outline followed the synthesized area until
# RTL freeze, and the frozen RTL's outline (0.499 at the floorplan) is now
# fixed here.
set core_utilization 0.50
set core_aspect 1.6
set core_size {2880.00 1803.06}

# Margins keep the core on the site and row grid.
set die_margin_x 10.08
set die_margin_y 11.34

# Tracks sit on the cells' pin grid, not on the platform's.
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# MACROS
set column_master RM_IHPSG13_1P_512x64_c2_bm_bist
# Each channel carries about 290 nets east-west to the spine (a bank's 128
# captured read bits, 128 write-data bits, addresses and controls). At 90 um
# global route overflowed in the channels (r07), and at 110 um still at the
# mouths of ch2 (r08), so the channels are 140 um.
set channel_width 140.0
set pair_gap 7.56
set macro_halo 7.56
set channel_mouth_depth 30.0
# The spine's edge in front of each mouth stays free of logic as well, so
# that the channel's buses can turn into the spine before they meet the
# lanes' cells. With the mask logic in every walker, r29's first global route
# overflowed by 38 on Metal3 and Metal5 at the west mouth of ch2 alone.
set channel_mouth_spine_depth 20.0
# Drives one channel's share of a net split at the channel's mouth.
set channel_split_buffer sg13g2_buf_4
set channel_split_clock_buffer sg13g2_buf_8
set clock_root_ports {core_clk cfg_clk}
set clock_path_cells {^sg13g2_(buf|inv|slgcp|lgcp)_}

# Each channel is faced by the two macros that match its pattern, one pair
# in each column. Patterns are regular expressions on instance names.
set column_channels {
  ch1 {{group_lookup\..*rows?\[0\]} {group_lookup\..*rows?\[1\]}}
  ch2 {{banks?\[0\]} {banks?\[2\]}}
  ch3 {{banks?\[1\]} {banks?\[3\]}}
}

# Queue macros, north to south, with their pin edges facing each other.
set queue_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set queue_channel_width 40.0

# PINS
set record_bits 40
set edge_pin_layer Metal4
set edge_pin_pitch 3.84
set west_pin_layer Metal3
set west_pin_pitch 3.36

# West pins by the channel or corner that leads them into the spine.
set west_pin_groups {
  ch1    {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
  ch2    {scan_en core_rst_n core_clk test_mode}
  ch3    {scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6]}
  corner {cfg_rst_n cfg_clk scan_in[7] scan_out[7]}
}

# ROUTING LAYERS
set signal_layers Metal2-Metal5
# Metal3 keeps most of its tracks for the channels' east-west buses: at
# 0.3 the west mouth of ch2 overflowed 134 times in r31, and at 0.15 with
# the same keep-out 21 times (r33). No cell has a pin above Metal2, and
# Metal5's reserve left the corners of the ch2 mouths 48 routing cells short
# in r12, so Metal5 keeps nearly all of its tracks.
set layer_adjustments {Metal2 0.4 Metal3 0.15 Metal4 0.15 Metal5 0.05}

# POWER GRID
# At 0.1 W/mm2 in the spine, fed every 200 um along each TopMetal1 strap,
# the drop on each rail stays under 1 mV against 36 mV allowed, so the straps
# are kept narrow. Every TopMetal1 strap drops a
# via stack to each rail under it, which blocks Metal2 and Metal4 there.
set rail_width 0.44
set core_strap_width 2.0
set core_strap_pitch 105.84
set top_strap_layer TopMetal1
set top_strap_width 3.0
set top_strap_pitch 100.8
set top_strap_offset 25.2

# Over a macro the pitch and offset put a VDD strap on the 38.8 um long
# VDD! pins at the pin edge in either orientation, so the periphery is fed
# there and not only through its four full-height VDD! pins.
set macro_strap_width 3.0
set macro_strap_spacing 3.0
set macro_strap_pitch 25.2
set macro_strap_offset 10.0

# PLACEMENT
# The queue manager's port registers sit in rows along the south edge under
# their pins: 16.8 um scan flops against a 3.84 um pin pitch need five rows.
set port_register_rows 5
# SRAM capture registers, 16.8 um wide, face DOUT pins about 12 um apart.
set capture_register_rows 2
# Cells grow by 15 to 20% through repair and the clock tree. At 0.40 the
# spine's cells spread out and placed WNS fell by 0.26 ns (r07), while at
# 0.55 the spine routed without overflow once the grid's via walls were gone
# (r05).
set place_density 0.55

# Routability mode stays off. With Metal1 to Metal4 blocked over the macros
# its overflow estimate stayed near 0.6, and the placer kept inflating cells
# for over ten minutes without converging.
set global_placement_options {-timing_driven}
set max_displacement 200

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so no cluster is larger.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_max_fanout 8
set clock_cluster_diameter 60
# The tree's repeaters cost 0.14 ns each at the slow corner, while 150 um of
# extracted wire between them costs a few picoseconds, so they stand 300 um
# apart (mean insertion 3.05 ns in r13, 2.37 ns in a trial tree).
set clock_buffer_distance 300
# The SRAM clock pins lead their capture registers by about this much at the
# slow corner, taken from a register tree net within reach of the pin.
set sram_clock_lead 0.2
set sram_clock_reach 250.0
set sram_clock_tolerance 0.1
set sram_clock_pins {A_CLK B_CLK}
# A hold margin of 0.03 ns left nothing at sign-off.
set hold_margin 0.05

# ROUTING
set congestion_iterations 10
# Margins of the repair at global route, for what the global routes miss
# against the extracted layout. In r13 a bank's A_DIN[63] read 0.56 ns of
# slew at global route and 0.87 ns extracted.
set route_setup_margin 0.1
set route_slew_margin 20
set route_cap_margin 15
set repair_max_transition 0.5
set antenna_diode sg13g2_antennanp
set antenna_iterations 3
set antenna_rounds 3
set antenna_ratio_margin 10
# The kit's extraction rules are nominal. Sign-off derives its max and min
# RC from them by scaling the capacitance by 1.12 and 0.88. The flow's own
# SPEF scales the capacitance the same way and keeps the resistance as
# extracted.
set rc_scale {slow 1.12 fast 0.88}
# Routing runs alone at the end of the flow. Its results repeat only at a
# fixed thread count.
set route_threads 10
# Plain fill only: decap cells break M1.b next to routed Metal1.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# The eco stage sizes for setup on the route stage's extraction with this
# margin. r14's full reroute after its repair moved the worst slack by 0.24
# ns; the stage now keeps the route stage's guides, and the margin stays
# until a run has measured the smaller change.
set eco_setup_margin 0.25
# Hold is repaired on the extraction with the tree stage's margin.
set eco_hold_margin 0.05
# Macro inputs are held this far under their limit (0.5952 ns at the slow
# corner for every SRAM input), for the change that routing again brings.
set macro_slew_target 0.5
# Clock pins over this slew at the slow corner go to a nearer leaf; sign-off
# holds them to 150 ps at the typical corner, which was 188 ps here.
set clock_sink_slew 0.17

# HAND-OFF VIEWS
set stream_layer_map $platform_dir/sg13g2.map
set stream_gds [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend stream_gds $sram_dir/gds/$master.gds
}
# The SRAM libraries hold empty placeholder cells, which the stream check allows.
set stream_empty_cells {^RM_IHPSG13_\dP_BITKIT_16x2_}
