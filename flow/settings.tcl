# Meghna-SFD flow settings

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
# The bank of an SRAM is the first generate index in its instance name
set sram_bank_pattern {\[([0-9]+)\\?\]}
set slow_libraries [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libraries [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set scan_flop sg13g2_sdfrbpq_1
set clock_gate sg13g2_slgcp_1

# Floorplan
# The outline was frozen with the RTL (specification, RTL freeze): 53% starting utilization of the synthesized
# area at an aspect ratio of 5:1 gave this die. The floorplan stage prints what the synthesized area now fills.
set die_width 4298.40
set die_height 865.62
set utilization 0.53
# The repairs after release 1.1 (specification, Changes after the freeze) fill the same core to 0.576; the floorplan
# check holds the design at or below this ceiling, so that growth beyond it needs a new decision.
set utilization_ceiling 0.58
set site_width 0.48
set row_height 3.78
set die_margin_x 3.84
set die_margin_y 3.78
set sram_pair_gap 10.0
set sram_pair_gap_limit 20.0
set sram_pin_keepout 10.0
set sram_side_keepout 5.0

# Tracks, on the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Pins by edge
set north_pins {clk rst_n sym_*}
set south_pins {rpt_*}
set west_pins {s_axil_* axi_clk axi_rst_n scan_*}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_keepout 20.0

# Routing layers
# Metal1 stays in the cells, as in the kit's flow
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set chip_layer TopMetal2

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 3.0
set sram_strap_spacing 4.0
set sram_strap_pitch 20.0
set sram_strap_offset 4.0

# Placement
set placement_density 0.62
# Tied pins to a tie cell, within the library's fanout limit
set tie_fanout_limit 8
set port_buffer sg13g2_buf_4
set placement_layer_adjustment 0.3

# Register cloning
set register_fanout_limit 24

# Clock trees
# The library's fanout limit of 8 binds the tree's leaves too.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A sink cluster drives at most 8 registers within 60 um
set cts_sink_buffer sg13g2_buf_4
# Each SRAM clock leads its bank registers, since the SRAM's input hold times exceed a register's
# clock-to-output (architecture, Power grid and clock tree).
set sram_clock_advance 0.7
# The clock gate and the buffer at the SRAM's clock pin
set sram_gate_delay 0.35
set sram_clock_buffer sg13g2_buf_8
set sram_clock_search_radius 800
set sram_clock_trials 6
set clock_wire_delay_per_um 0.0002
set clock_fanout_limit 8
set clock_leaf_span 300
set clock_split_buffer sg13g2_buf_8
# Branch roots, clock gates and leaf buffers, further than this from their clock's mean arrival are moved
set balance_tolerance 0.04
set balance_rounds 8
set balance_delay_cell sg13g2_buf_2
# Buffers, not delay cells, so that the AXI tree's added delay follows the core tree's over the corners
set axi_delay_cell sg13g2_buf_2
set axi_delay_step 0.08
set axi_delay_cells_max 40

# Timing repair
# Margins cover the step from the flow's parasitics to sign-off's extraction: the trial build missed an
# SRAM output's 64 fF limit and SRAM input hold at the slow corner by 67 ps with none.
set repair_slew_margin 20
# Until global routing, data slews are held to 1.0 ns, 60% under the library's 2.51 ns limit. The setup miss of
# the whole run of 29d73f6 ran through an sg13g2_nand2b_1 and an sg13g2_nor2_1 that placement left at 1.15 and
# 1.62 ns of slew, and that read 1.21 and 1.78 ns extracted. The ECO rounds keep the looser margin.
set placement_slew_margin 60
set repair_cap_margin 20
set repair_setup_passes 10
# The release build's worst path read 0.33 ns worse at sign-off than at global route
set setup_margin 0.3
set hold_margin 0.1
set hold_buffer_percent 20

# Global routing
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 100

# Antennas
set antenna_iterations 5
set antenna_ratio_margin 20
set antenna_rounds 3

# Fill, without decap cells
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# Detailed routing
set route_iterations 64
