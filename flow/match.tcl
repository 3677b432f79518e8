# Meghna-SFD AXI tree match on the routed design

# The clock tree stage matches the AXI tree to the core tree from placement estimates, and the eco stage then holds
# the core clock's leaves in a window around their mean without touching the AXI tree. On the whole run of 2a4113a
# the AXI registers arrived 0.260 ns after the core's crossing registers at slow, over the own clock report's window
# of 0.220 ns. This stage joins the AXI tree's root to an earlier net of its delay chain, so that the two means meet
# on the routed extraction, and removes the delay cells that it passes by.
source flow/open.tcl
open_design $build_dir/settle/settle.odb
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
file mkdir $build_dir/match
# Fill goes before any parasitics are read, as in the eco stage
remove_fillers
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/match/settle.$corner.spef
}
read_sdc constraints/meghna_sfd_func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
source flow/balance.tcl
# Arrivals need timing brought up to date
sta::worst_slack_cmd max

proc mean_of {values} {
    return [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Registers of each clock on the crossings, traced from each AXI register as the own clock report traces them
set clock_of [dict create]
set clock_pin [dict create]
foreach clock {clk axi_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clock_of [get_full_name [$pin instance]] $clock
        dict set clock_pin [get_full_name [$pin instance]] $pin
    }
}
set crossing [dict create]
foreach pin [all_registers -clock axi_clk -output_pins] {
    foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled] {
        set other [get_full_name [$end instance]]
        if {[dict exists $clock_of $other] && [dict get $clock_of $other] eq "clk"} {
            dict set crossing $other clk
            dict set crossing [get_full_name [$pin instance]] axi_clk
        }
    }
}
foreach pin [all_registers -clock axi_clk -data_pins] {
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
        set other [get_full_name [$start instance]]
        if {[dict exists $clock_of $other] && [dict get $clock_of $other] eq "clk"} {
            dict set crossing $other clk
            dict set crossing [get_full_name [$pin instance]] axi_clk
        }
    }
}
proc crossing_mean {clock} {
    global crossing clock_pin
    set values {}
    dict for {name side} $crossing {
        if {$side ne $clock} {
            continue
        }
        set arrival [balance_arrival [dict get $clock_pin $name]]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    if {[llength $values] == 0} {
        error "No crossing register of $clock has a clock arrival"
    }
    return [mean_of $values]
}
set difference [expr {[crossing_mean axi_clk] - [crossing_mean clk]}]
puts [format "AXI crossing registers %.3f ns after the core's at slow" $difference]

# The delay chain at the AXI tree's root, from the port (insert_buffer numbers the names of its cells)
set chain {}
set net [[$block findBTerm axi_clk] getNet]
while {1} {
    set next "NULL"
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match axi_clock_delay* [[$term getInst] getName]]} {
            set next [$term getInst]
        }
    }
    if {$next eq "NULL"} {
        break
    }
    lappend chain $next
    set net [[$next findITerm X] getNet]
}
if {[llength $chain] < 2} {
    error "The AXI tree has [llength $chain] delay cells at its root"
}
set last [lindex $chain end]
set last_input [balance_arrival [get_pins [$last getName]/A]]

# Join the last cell's input to the net that brings the means closest together
set best 0
set best_error [expr {abs($difference)}]
for {set skipped 1} {$skipped < [llength $chain] - 1} {incr skipped} {
    set cell [lindex $chain end-$skipped]
    set removed [expr {$last_input - [balance_arrival [get_pins [$cell getName]/A]]}]
    if {abs($difference - $removed) < $best_error} {
        set best $skipped
        set best_error [expr {abs($difference - $removed)}]
    }
}
if {$best == 0} {
    puts "AXI tree left as it is"
    file copy -force $build_dir/settle/settle.odb $build_dir/match/match.odb
    exit
}
puts [format "AXI tree root joined past %d delay cells, %.3f ns expected from the core's" $best $best_error]

global_route -start_incremental
set earlier_net [[[lindex $chain end-$best] findITerm A] getNet]
set input [$last findITerm A]
$input disconnect
$input connect $earlier_net
foreach cell [lrange $chain end-$best end-1] {
    set output [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    if {[$output getWire] ne "NULL"} {
        odb::dbWire_destroy [$output getWire]
    }
    odb::dbNet_destroy $output
}
if {[$earlier_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$earlier_net getWire]
}
global_route -end_incremental
detailed_route -output_drc $build_dir/match/drc.rpt -droute_end_iter $route_iterations -verbose 1
filler_placement $fill_cells
check_placement
check_antennas -report_file $build_dir/match/antenna.rpt
if {![design_is_routed]} {
    error "Design has unrouted nets"
}
global_connect
write_db $build_dir/match/match.odb
puts "Saved $build_dir/match/match.odb"
