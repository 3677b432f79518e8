# Meghna-SFD hand-off views

# One corner a session (VIEW_CORNER = slow or fast): with both corners loaded, the fast timing model takes
# the slow corner's clock-to-output and hides hold misses at the top.
source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Libraries and the final database
define_corners $corner
foreach library [set ${corner}_libraries] {
    read_liberty -corner $corner $library
}
read_db $build_dir/final/meghna_sfd.odb
read_spef -corner $corner $build_dir/final/meghna_sfd.$corner.spef

# Functional constraints without the ports' driving cells: write_timing_model adds a driver's delay to every
# arc, which the top's own driver then counts a second time
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/meghna_sfd_func.sdc
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

# Timing model
write_timing_model -library_name meghna_sfd_$corner -cell_name meghna_sfd $view_dir/meghna_sfd_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Abstract, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/meghna_sfd.lef
    file copy -force $build_dir/final/meghna_sfd.v $view_dir/meghna_sfd.v
    file copy -force constraints/meghna_sfd_common.sdc constraints/meghna_sfd_func.sdc $view_dir
}
puts "Views of corner $corner in $view_dir"
