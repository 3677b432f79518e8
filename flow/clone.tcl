# Meghna-SFD register cloning

source flow/open.tcl
open_design $build_dir/place/place.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement
puts "Before cloning"
report_worst_slack -max -digits 3
report_tns -max -digits 3

source flow/fanout.tcl

# The scan chain adds one load to every register, so functional loads are held one below the limit.
set functional_fanout_limit [expr {$register_fanout_limit - 1}]

proc load_location {load} {
    set box [[lindex $load 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc centre_of {loads} {
    set x 0.0
    set y 0.0
    foreach load $loads {
        lassign [load_location $load] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    return [list [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]]
}

# Split loads into groups of at most the limit, halving along the longer side of their bounding box
proc split_loads {loads limit} {
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex [load_location $load] 0}]
    set ys [lmap load $loads {lindex [load_location $load] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap load $loads {list [lindex [load_location $load] $axis] $load}]
    set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
    set cut [expr {int(round([llength $loads] * double($groups / 2) / $groups))}]
    return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
        [split_loads [lrange $sorted $cut end] $limit]]
}

proc connect_load {load net} {
    set term [lindex $load 0]
    $term disconnect
    $term connect $net
}

# Clone one register so that it and its copies each drive one group of loads. Ports stay where they are
# and count in the register's own group.
proc clone_register {register loads} {
    global block functional_fanout_limit inverter_master
    set name [$register getName]
    set output_net [[$register findITerm Q] getNet]
    set ports [lsearch -all -inline -index 0 -glob $loads *dbBTerm*]
    set pins [lsearch -all -inline -index 0 -not -glob $loads *dbBTerm*]

    # The register keeps the group nearest to it, less one place for each port
    set groups [split_loads $pins $functional_fanout_limit]
    set box [$register getBBox]
    set register_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set register_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set kept 0
    set nearest 1e18
    for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [centre_of [lindex $groups $i]] x y
        set distance [expr {hypot($x - $register_x, $y - $register_y)}]
        if {$distance < $nearest && [llength [lindex $groups $i]] + [llength $ports] <= $functional_fanout_limit} {
            set nearest $distance
            set kept $i
        }
    }

    for {set i 0} {$i < [llength $groups]} {incr i} {
        set group [lindex $groups $i]
        if {$i == $kept} {
            set net $output_net
        } else {
            # A copy of the register, with every input on the register's nets
            set copy [odb::dbInst_create $block [$register getMaster] "${name}_clone$i"]
            foreach term [$register getITerms] {
                set source [$term getNet]
                if {$source ne "NULL" && [$term isInputSignal]} {
                    [$copy findITerm [[$term getMTerm] getName]] connect $source
                }
            }
            # Halfway between the register and its group keeps both the input and the output wires short
            lassign [centre_of $group] x y
            $copy setLocation [expr {($x + $register_x) / 2}] [expr {($y + $register_y) / 2}]
            $copy setPlacementStatus PLACED
            set net [odb::dbNet_create $block "${name}_clone${i}_output"]
            [$copy findITerm Q] connect $net
        }

        # Loads of the register's polarity connect directly, inverted loads through one inverter
        foreach load [lsearch -all -inline -index 1 $group 0] {
            connect_load $load $net
        }
        set inverted_loads [lsearch -all -inline -index 1 $group 1]
        if {[llength $inverted_loads] > 0} {
            set inverter [odb::dbInst_create $block $inverter_master "${name}_clone${i}_inverter"]
            [$inverter findITerm A] connect $net
            set inverted_net [odb::dbNet_create $block "${name}_clone${i}_inverted"]
            [$inverter findITerm Y] connect $inverted_net
            lassign [centre_of $inverted_loads] x y
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
            foreach load $inverted_loads {
                connect_load $load $inverted_net
            }
        }
    }
    return [expr {[llength $groups] - 1}]
}

# Remove a buffer or inverter that drives nothing now, with its output net
proc remove_tree_cell {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        $term disconnect
        if {[$term isOutputSignal] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# Registers are scan flops of any drive strength
proc scan_flops {} {
    global block clock_gate
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] getName] ne $clock_gate} {
            lappend flops $inst
        }
    }
    return $flops
}

# Clone every register over the limit, and repeat for registers whose load grew
set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]
set total_clones 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set registers [scan_flops]
    set clones 0
    foreach register $registers {
        set tree_cells {}
        set port_cells {}
        set loads [tree_loads [[$register findITerm Q] getNet] 0]
        if {[llength $loads] <= $functional_fanout_limit} {
            continue
        }
        set clock_loads [lsearch -all -inline -glob [lmap load $loads {[[lindex $load 0] getMTerm] getName}] *CLK]
        if {[llength $clock_loads] > 0} {
            puts "Kept [$register getName]: it clocks other cells"
            continue
        }
        # Copies of a register without reset would power up apart (specification, section Registers that the flow
        # may clone), so such a register stops the stage. Synthesis names a register with a synchronous reset $_SDFF*.
        if {[regexp {\$_DFFE?_} [$register getName]]} {
            error "[$register getName] drives [llength $loads] loads and has no reset: give it one in the RTL"
        }
        puts "Cloning [$register getName]: [llength $loads] loads"
        incr clones [clone_register $register $loads]
        # Remove the cells in name order. Sorting the object handles would order them by memory address, which
        # changes from run to run and with it the ids and nets that the clones get.
        foreach name [lsort -unique [lmap inst $tree_cells {$inst getName}]] {
            set inst [$block findInst $name]
            if {$inst ni $port_cells} {
                remove_tree_cell $inst
            }
        }
    }
    puts "Pass $pass: $clones clones"
    incr total_clones $clones
    if {$clones == 0} {
        break
    }
}
puts "Register clones: $total_clones"

# Buffer the new nets, and size along the paths that they slowed
# repair_design buffers for slew and fanout only; one setup pass on the worst paths restores the drive
# strengths that placement had chosen around the cloned registers.
estimate_parasitics -placement
repair_design -slew_margin $placement_slew_margin -cap_margin $repair_cap_margin
estimate_parasitics -placement
repair_timing -setup -skip_gate_cloning -repair_tns 0 -max_passes 10

# Legalize and check
detailed_placement
check_placement

# Every register within the limit, every clone a scan flop
set worst 0
foreach inst [scan_flops] {
    set tree_cells {}
    set port_cells {}
    set worst [expr {max($worst, [llength [tree_loads [[$inst findITerm Q] getNet] 0]])}]
}
puts "Largest register load through buffers and inverters: $worst"
if {$worst > $functional_fanout_limit} {
    error "A register drives $worst functional loads, over the limit of $functional_fanout_limit"
}

# Placed timing at the slow corner, in functional mode
set_case_analysis 0 [get_ports scan_en]
file mkdir $build_dir/clone
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -sort_by_slack -format summary -group_path_count 100 \
    > $build_dir/clone/endpoints.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -fields {fanout capacitance slew net} \
    -digits 3 > $build_dir/clone/paths.rpt
save_stage clone
