set design cwb
set build build/cwb
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries
set vt_flavors {L R SL}
set lib_groups {SEQ INVBUF SIMPLE AO OA}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*}

# floorplan
set aspect_ratio 1.6
set start_utilization 0.54
set scan_growth_per_flop 0.0729
set core_margin_x 1.08
set core_margin_y 2.16
# fixed from the 2.0 netlist at two circulants a cycle; clear both to derive the outline again
set core_width 226.422
set core_height 141.480
set macro_halo 1.08
set pin_channel 6.0
set macro_gap 0.108
set site_width 0.054
set row_height 0.27

# pins
set pin_hor_layer M4
set pin_ver_layer M5
set pin_length 0.084
set pin_width 0.024
set m4_track_offset 0.012
set m4_track_pitch 0.048
set m5_track_offset 0.012
set m5_track_pitch 0.048
set clock_ports {clk_full clk_red clk_scan}
set clock_pin_span 6.0

# pin order, from the south end of the west and east edges and the west end of the south edge
set pin_order_west {in_valid in_ready in_room in_channel in_profile in_sof in_eof in_bytes in_data}
set pin_order_east {
  {ncp_data ncp_channel ncp_valid ncp_ready}
  {cw_data cw_channel cw_start cw_last cw_odd cw_valid cw_ready cw_credit}
}
set pin_order_south_west {
  {scan_in scan_out scan_en test_mode}
  {clk_sel clk_rst_n core_rst_n ctl_rst_n}
}
set pin_order_clock {clk_scan clk_full clk_red clk_ctl_out}
set pin_order_south_east {
  {s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
    s_axi_bresp s_axi_bvalid s_axi_bready}
  {s_axi_araddr s_axi_arvalid s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready}
}
set pin_pitch_west 0.672
set pin_pitch_east 0.960
set pin_pitch_south 0.576
set pin_group_gap 2.688
set clock_pin_pitch 2.976
set clock_pin_clearance 8.928

# taps and grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set m5_strap {0.12 0.072 2.16}
set m6_strap {0.288 0.096 4.32}
set grid_pin_layer M6

# scan
set scan_chains 8
set scan_exclude {u_clk.*}
set scan_first_stage first_stage
set scan_second_stage second_stage
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_out_buffer BUFx3_ASAP7_75t_R
set scan_enable_buffer BUFx2_ASAP7_75t_R
set scan_band 5.0

# Spare groups for a metal-only fix, each tied low through its own tie cell: two inverters and a buffer
# for a polarity or a delay stage, NAND2, NOR2, AOI21, OAI21 and AOI22 for a missing or wrong term, an
# XOR for a bit or a polarity by mode, two flops for a missing register stage, and a tie-high for a
# wrong reset value or constant. The grid keeps every row within spare_reach of a group, and the offset
# half-pitch grid quadruples the groups over the control port, the queue manager and the packer, whose regions come
# from the 2.0 placement (die coordinates in um).
set spare_tie TIELOx1_ASAP7_75t_R
set spare_cells {
  {inv INVx2_ASAP7_75t_R 2}
  {buf BUFx2_ASAP7_75t_R 1}
  {nand2 NAND2x1_ASAP7_75t_R 2}
  {nor2 NOR2x1_ASAP7_75t_R 2}
  {aoi21 AOI21x1_ASAP7_75t_R 1}
  {oai21 OAI21x1_ASAP7_75t_R 1}
  {aoi22 AOI22x1_ASAP7_75t_R 1}
  {xor2 XOR2x1_ASAP7_75t_R 1}
  {flop DFFHQNx1_ASAP7_75t_R 2}
  {tiehi TIEHIx1_ASAP7_75t_R 1}
}
set spare_pitch {32.4 28.35}
set spare_reach 24.0
set spare_dense_regions {
  {control_port 112 2 176 22}
  {queue_manager 20 46 86 100}
  {packer 68 22 138 60}
}
set spare_datapath_region {ldpc_encoder 152 24 227 122}

# clock root cells placed on the centre line, top first
set clock_root_cells {u_clk.u_mux.u_join u_clk.u_mux.u_core_buffer u_clk.u_gate_*.u_icg}
set clock_core_root u_clk.u_mux.u_core_buffer
set clock_ctl_root u_clk.u_divider.u_ctl_buffer
set clock_divider_flop u_clk.u_divider.u_divider_flop
set clock_root_gap 2.0
set clock_fixed_cells {u_clk.u_mux.u_join u_clk.u_mux.u_core_buffer u_clk.u_mux.*u_gate.u_* u_clk.u_gate_*.u_icg
  u_clk.u_divider.u_divider_flop u_clk.u_divider.u_bypass u_clk.u_divider.u_ctl_buffer u_clk.u_ctl_out_buffer}

# placement and repair
set place_density 0.62
set hold_margin 10
set setup_margin 0

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_max_skew 40
set trunk_rule clock_trunk
# The PLL pins' two-level trees become inverter pairs, whose rising and falling edges cancel, so that the
# clk_full leg keeps its two phases within 0.28 ps of each other at the mux output at SS and FF. The sizes
# come from the stage table of the first 2.0 layout.
set pin_tree_ports {clk_full clk_red}
set pin_tree_root_inverter INVx11_ASAP7_75t_SL
set pin_tree_leaf_inverter INVx5_ASAP7_75t_SL
# a clock pin that the tree builder leaves with logic on it (clk_scan, a latch and a NAND) gets a buffer
set clock_pin_buffer BUFx4_ASAP7_75t_SL

# Decaps before routing: within decap_clock_reach um of each clock tree cell in its own row and the rows
# either side, then within decap_datapath_reach um of the cells in every 10 um tile where the encoders
# own most of at least decap_tile_registers registers. Their capacitance and leakage, which the kit's
# Liberty lacks, are estimated in the specification.
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R}
set decap_clock_reach 1.5
set decap_datapath_reach 1.5
set decap_tile 10
set decap_tile_registers 8

# routing
set signal_layers M2-M7
set clock_layers M6-M7

# Hold ECO on the routed block. The margin covers the 4 to 6 ps by which hold inside a block read worse in
# flat timing at a top than alone, with room for the chip's own clock; a delay buffer gives about 8 ps of
# hold at FF and costs about 25 ps of setup at SS. The ECO aims 2 ps above the 10 ps margin, because sign-off
# takes the port budgets from another reference register of the clock tree, and its hold at the control port
# in shift read 0.9 and 1.2 ps worse than the flow's on the first two 2.0 layouts. Setup slack is listed up to
# eco_setup_guard and taken as that figure where an endpoint is not listed. It is wide enough for the five
# buffers that an SE pin next to the scan_en port needs in capture, the only mode that times it.
set eco_scenes {full_SS full_FF reduced_SS reduced_FF shift_SS shift_FF capture_SS capture_FF}
set eco_hold_margin 12
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_buffer_hold 8
set eco_buffer_setup 25
set eco_setup_reserve 10
set eco_setup_guard 200

# fill after routing; the decaps went in before it
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
