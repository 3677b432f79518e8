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
source flow/groups.tcl

# Tie cells shared by nearby pins. Shared before placement, they pull their loads together.
share_ties $tie_fanout_limit

# The scan chain adds one load to every register, so functional loads are held one below the limit.
set functional_fanout_limit [expr {$register_fanout_limit - 1}]

proc connect_load {load net} {
    set term [lindex $load 0]
    $term disconnect
    $term connect $net
}

# Loads in the next-state logic of the registers that a pass copies, which stay on the registers themselves
# Sign-off's rtl check left copies without partner where other copies fed their next state (on the clone stage's
# databases of 5528ae9 and 76c4512, where copies of result_carrier fed the carrier decoders and copies of
# read_select the read select's own shift), so copies drive only loads outside that logic.
proc next_state_cells {registers} {
    set cells [dict create]
    set seen [dict create]
    set nets [lmap register $registers {[$register findITerm D] getNet}]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set driver [$term getInst]
            if {[[$driver getMaster] findMTerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} {
                continue
            }
            dict set cells [$driver getName] 1
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    foreach register $registers {
        dict set cells [$register getName] 1
    }
    return $cells
}

# Clone one register so that it and its copies each drive one group of loads. Ports and the loads in the next
# state of registers that the pass copies stay on the register and count in its own group.
proc clone_register {register loads held_cells} {
    global block functional_fanout_limit inverter_master
    set name [$register getName]
    set output_net [[$register findITerm Q] getNet]
    set ports [lsearch -all -inline -index 0 -glob $loads *dbBTerm*]
    set pins {}
    set held {}
    foreach load [lsearch -all -inline -index 0 -not -glob $loads *dbBTerm*] {
        if {[dict exists $held_cells [[[lindex $load 0] getInst] getName]]} {
            lappend held $load
        } else {
            lappend pins $load
        }
    }
    set own [expr {[llength $ports] + [llength $held]}]

    # The register keeps the group nearest to it, less one place for each port and held load, or no group where
    # none fits beside them
    set groups [split_loads $pins $functional_fanout_limit]
    set box [$register getBBox]
    set register_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set register_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set kept [expr {[llength $held] > 0 ? -1 : 0}]
    set nearest 1e18
    for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [centre_of [lindex $groups $i]] x y
        set distance [expr {hypot($x - $register_x, $y - $register_y)}]
        if {$distance < $nearest && [llength [lindex $groups $i]] + $own <= $functional_fanout_limit} {
            set nearest $distance
            set kept $i
        }
    }
    if {$kept < 0} {
        lappend groups {}
        set kept [expr {[llength $groups] - 1}]
    }
    lset groups $kept [concat [lindex $groups $kept] $held]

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

# Whether the reset synchroniser's output is in a register's next-state logic, which ends at registers and ports
proc reads_reset {register} {
    set seen [dict create]
    set nets [list [[$register findITerm D] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set driver [$term getInst]
            if {[[$driver getMaster] findMTerm CLK] ne "NULL"} {
                if {[string match *reset_sync/second_stage* [$driver getName]]} {
                    return 1
                }
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return 0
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
    set registers {}
    foreach register [scan_flops] {
        set tree_cells {}
        set port_cells {}
        if {[llength [tree_loads [[$register findITerm Q] getNet] 0]] > $functional_fanout_limit} {
            lappend registers $register
        }
    }
    set held_cells [next_state_cells $registers]
    set clones 0
    foreach register $registers {
        set tree_cells {}
        set port_cells {}
        set loads [tree_loads [[$register findITerm Q] getNet] 0]
        set clock_loads [lsearch -all -inline -glob [lmap load $loads {[[lindex $load 0] getMTerm] getName}] *CLK]
        if {[llength $clock_loads] > 0} {
            puts "Kept [$register getName]: it clocks other cells"
            continue
        }
        # Copies of a register without reset would power up apart (specification, section Registers that the flow
        # may clone), so such a register stops the stage. Synthesis names a register $_SDFF* also where it takes a
        # data bit for the reset of a decoder, so the reset synchroniser must be in its next-state logic.
        if {[regexp {\$_DFFE?_} [$register getName]] || ![reads_reset $register]} {
            error "[$register getName] drives [llength $loads] loads and has no reset: give it one in the RTL"
        }
        puts "Cloning [$register getName]: [llength $loads] loads"
        incr clones [clone_register $register $loads $held_cells]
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

# Clones share their register's tie cells, so the tied pins are grouped again
share_ties $tie_fanout_limit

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
