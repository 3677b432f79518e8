# Meghna-SFD final views

source flow/open.tcl
open_design $build_dir/match/match.odb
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

# Parasitics of the final database, extracted in a session of its own, since extraction rewrites the wires
set ::env(EXTRACT_DATABASE) $build_dir/final/meghna_sfd.odb
set ::env(EXTRACT_SPEF) $build_dir/final/meghna_sfd
exec openroad -no_init -threads [thread_count] -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final/meghna_sfd.$corner.spef
}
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
