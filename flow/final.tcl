# Meghna-SFD final views

source flow/open.tcl
open_design $build_dir/route/route.odb
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Supply pins of the cells that later stages added: buffers, clones, the tree, diodes and fill
global_connect

# Views
file mkdir $build_dir/final
write_db $build_dir/final/meghna_sfd.odb
write_def $build_dir/final/meghna_sfd.def
# The netlist leaves out fill, which has no logic
write_verilog -remove_cells $fill_cells $build_dir/final/meghna_sfd.v

# Parasitics from the routed wires, after the views, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final/meghna_sfd.spef
# The extracted parasitics are nominal; both corners read them, so the report below is an estimate that
# sign-off's own extraction replaces
read_spef -corner slow $build_dir/final/meghna_sfd.spef
read_spef -corner fast $build_dir/final/meghna_sfd.spef
set ::clock_tree_built 1
read_sdc constraints/meghna_sfd_func.sdc
set_propagated_clock [all_clocks]

# Report, functional mode with scan enable held low as sign-off holds it
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final/electrical.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -format summary -group_path_count 100 \
    > $build_dir/final/endpoints.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -format summary -group_path_count 100 \
    > $build_dir/final/hold_endpoints.rpt
