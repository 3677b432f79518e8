# Meghna-SFD detailed routing

source flow/open.tcl
open_design $build_dir/grt/grt.odb
set_routing_layers -signal $signal_layers -clock $signal_layers

# Detailed routing
set route_arguments [list -output_drc $build_dir/route/drc.rpt -output_maze $build_dir/route/maze.log \
    -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_arguments

# Antenna repair on the routed wires, each round followed by routing again
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas] == 0} {
        break
    }
    remove_fillers
    # A round that inserts no diode can't mend anything, so the loop ends there
    if {![repair_antennas -iterations 1 -ratio_margin $antenna_ratio_margin]} {
        filler_placement $fill_cells
        break
    }
    detailed_placement
    filler_placement $fill_cells
    detailed_route {*}$route_arguments
}
check_antennas -report_file $build_dir/route/antenna.rpt

# The routed design must have no open net
if {![design_is_routed]} {
    error "Design has unrouted nets"
}
save_stage route
