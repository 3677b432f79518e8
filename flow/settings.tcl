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
set utilization 0.53
set aspect_ratio 5.0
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
set signal_layers Metal1-Metal5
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
set placement_layer_adjustment 0.3

# Global routing, for the routing stage
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Register cloning
set register_fanout_limit 24
