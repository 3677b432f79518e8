# Meghna-SFD placement

source flow/open.tcl
open_design $build_dir/pdn/pdn.odb

# Signal layers, and a light capacity reduction for the placer's congestion estimate
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $placement_layer_adjustment

# Global placement without pins, then pins by their logic
global_placement -skip_io -density $placement_density
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Global placement with pins, timing and routability driven
global_placement -timing_driven -routability_driven -density $placement_density

# Buffer for slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin $placement_slew_margin -cap_margin $repair_cap_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement

# Supply connections
check_power_grid -net VDD
check_power_grid -net VSS

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
save_stage place
