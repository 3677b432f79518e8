# Meghna-SFD global routing and repair

source flow/open.tcl
open_design $build_dir/cts/cts.odb
set_routing_layers -signal $signal_layers -clock $signal_layers
constrain_tree

# Layer capacities
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global routing
pin_access
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/grt/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "After global routing"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# Repair from global-route parasitics
repair_design -slew_margin $placement_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_setup_passes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
# Setup repair removes buffers, which can leave a driver over its fanout limit
repair_design -slew_margin $placement_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt/congestion_repair_timing.rpt

# Antenna diodes on the global routes
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement

# Fill before detailed routing
filler_placement $fill_cells
check_placement

# Report
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/grt/electrical.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -format summary -group_path_count 100 \
    > $build_dir/grt/endpoints.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -format summary -group_path_count 100 \
    > $build_dir/grt/hold_endpoints.rpt
save_stage grt
