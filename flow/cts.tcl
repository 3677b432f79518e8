# Meghna-SFD clock trees

source flow/open.tcl
open_design $build_dir/stitch/stitch.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# A buffer at every port, once the scan ports are stitched. buffer_ports leaves out the clocks and inputs under
# case analysis, so scan_mode gets its own.
buffer_ports
insert_buffer -buffer_cell $port_buffer -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered
detailed_placement

# SRAM clock gates
# Each SRAM's clock gate is taken off the tree while it is built, and joined afterwards to the tree node
# whose arrival leads the bank registers by the SRAM clock advance.
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set gate [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
    if {[[$gate getMaster] getName] ne $clock_gate} {
        error "SRAM [$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    regexp $sram_bank_pattern [$inst getName] -> bank
    set gate_clock [$gate findITerm CLK]
    dict set sram_gates $bank [list $gate [$gate_clock getNet]]
    $gate_clock disconnect
}
puts "SRAM clock gates taken off the tree: [dict size $sram_gates]"

# Trees
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_buffer $cts_sink_buffer -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock nets held to the library's fanout limit and the leaf span
source flow/fanout.tcl
# The tree builder leaves some nets of gated branches with up to 32 loads or with leaves over 1 mm wide. Their
# loads are split by location into groups within both limits, each behind a buffer at its centre, until no
# clock net exceeds them.
proc load_point {term} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span_of {terms} {
    set xs [lmap term $terms {lindex [load_point $term] 0}]
    set ys [lmap term $terms {lindex [load_point $term] 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# The span applies to every net that drives a register, clock gate or SRAM, including a trunk net with one
# hanging on it; a net of tree buffers alone must reach far.
proc is_sink {term} {
    global buffer_masters inverter_masters
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {$master ni $buffer_masters && $master ni $inverter_masters} {
        return 1
    }
    # The tree builder's dummy loads drive nothing and count as sinks
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc has_sink {terms} {
    foreach term $terms {
        if {[is_sink $term]} {
            return 1
        }
    }
    return 0
}

proc group_loads {terms} {
    global clock_fanout_limit clock_leaf_span
    lassign [span_of $terms] width height
    set span [ord::microns_to_dbu $clock_leaf_span]
    set wide [expr {[has_sink $terms] && ($width > $span || $height > $span)}]
    if {[llength $terms] <= $clock_fanout_limit && !$wide || [llength $terms] == 1} {
        return [list $terms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap term $terms {list [lindex [load_point $term] $axis] $term}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set cut [expr {[llength $sorted] / 2}]
    return [concat [group_loads [lrange $sorted 0 [expr {$cut - 1}]]] [group_loads [lrange $sorted $cut end]]]
}

proc split_clock_nets {} {
    global block clock_split_buffer clock_gate
    set split_master [[ord::get_db] findMaster $clock_split_buffer]
    set count 0
    while {[$block findInst clock_split_$count] ne "NULL"} {
        incr count
    }
    set first $count
    for {set round 0} {$round < 6} {incr round} {
        set changed 0
        foreach net [$block getNets] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            # The tree builder marks only some of its nets as clock nets; its buffers and the gates name the rest
            set source [[$driver getInst] getName]
            if {[$net getSigType] ne "CLOCK" && ![string match clkbuf* $source] && ![string match clock_split* $source] \
                    && [[[$driver getInst] getMaster] getName] ne $clock_gate} {
                continue
            }
            set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
            if {[llength $loads] < 2} {
                continue
            }
            # Sinks that hang on a net of tree buffers go behind buffers of their own, since the trunk's long wire
            # and large loads blunt their edge
            set sinks [lmap term $loads {expr {[is_sink $term] ? $term : [continue]}}]
            if {[llength $sinks] > 0 && [llength $sinks] < [llength $loads]} {
                set loads $sinks
                set groups [group_loads $sinks]
                set far 1
            } else {
                set groups [group_loads $loads]
                set far 0
            }
            # A compact group of sinks far from its driver also gets a buffer at its centre
            set with_driver [concat $loads [list $driver]]
            lassign [span_of $with_driver] width height
            set span [ord::microns_to_dbu $::clock_leaf_span]
            set far [expr {$far || [has_sink $loads] && ($width > $span || $height > $span)}]
            if {[llength $groups] < 2 && !$far} {
                continue
            }
            foreach group $groups {
                set xs [lmap term $group {lindex [load_point $term] 0}]
                set ys [lmap term $group {lindex [load_point $term] 1}]
                set buffer [odb::dbInst_create $block $split_master clock_split_$count]
                set split_net [odb::dbNet_create $block clock_split_net_$count]
                $split_net setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $split_net
                foreach term $group {
                    $term disconnect
                    $term connect $split_net
                }
                $buffer setLocation [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
                    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
                $buffer setPlacementStatus PLACED
                incr count
            }
            incr changed
        }
        puts "Clock net split round $round: $changed nets"
        if {$changed == 0} {
            return [expr {$count - $first}]
        }
    }
    error "Clock nets still exceed the fanout limit or the leaf span after six rounds"
}
set split_buffers [split_clock_nets]
puts "Clock split buffers: $split_buffers"
estimate_parasitics -placement

# Gated branches against free ones, before the SRAM clocks are joined to the balanced tree
source flow/balance.tcl
balance_clock_tree clk
balance_clock_tree axi_clk

# Clock arrival at a pin in ns, mean of early and late, at the slow corner
proc arrival {pin_name} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    foreach clock [dict keys $times] {
        if {[dict exists $times $clock slow]} {
            return [expr {[dict get $times $clock slow] * 1e9}]
        }
    }
    error "No clock arrival at $pin_name: $times"
}

proc mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Registers of each bank: the flops that drive its SRAM's address and data pins
proc bank_register_arrival {sram} {
    set arrivals {}
    foreach term [$sram getITerms] {
        set name [[$term getMTerm] getName]
        if {![string match A_ADDR* $name] && ![string match A_DIN* $name]} {
            continue
        }
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set cone [list [$driver getInst]]
        # Walk back through buffers to the register
        for {set depth 0} {$depth < 4} {incr depth} {
            set inst [lindex $cone end]
            set clock_term [$inst findITerm CLK]
            if {$clock_term ne "NULL" && [[$inst getMaster] getName] eq $::scan_flop} {
                lappend arrivals [arrival [$inst getName]/CLK]
                break
            }
            set input [$inst findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
                break
            }
            lappend cone [[[$input getNet] getFirstOutput] getInst]
        }
    }
    if {[llength $arrivals] == 0} {
        error "No registers found at the inputs of [$sram getName]"
    }
    return [mean $arrivals]
}

# A tree buffer is free running when the path up from its input to the clock port passes buffers only, no
# clock gate or inverter
proc free_running {inst} {
    global free_running_cache
    set name [$inst getName]
    if {[info exists free_running_cache($name)]} {
        return $free_running_cache($name)
    }
    set result 0
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {[llength [$net getBTerms]] > 0} {
            set result 1
        } elseif {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $::buffer_masters} {
            set result [free_running [$driver getInst]]
        }
    }
    set free_running_cache($name) $result
    return $result
}

# Join each SRAM clock gate to a tree buffer so that the SRAM's clock pin leads the mean of its bank registers
# by the advance. Buffers within the search radius are ranked by their arrival plus the wire and gate, and
# the best few are tried with the arrival measured at the SRAM's clock pin.
dict for {bank entry} $sram_gates {
    lassign $entry gate old_net
    set sram ""
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[$term getInst] getMaster] eq [[ord::get_db] findMaster $sram_master]} {
            set sram [$term getInst]
        }
    }
    set gate_box [$gate getBBox]

    # A buffer beside the SRAM's clock pin, whose load the clock gate can't drive with a sharp edge
    set clock_pin [$sram findITerm A_CLK]
    set pin_box [$clock_pin getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$bank]
    set buffered [odb::dbNet_create $block sram_clock_$bank]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $buffered
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax] + [$gate_box xMin] + [$gate_box xMax]) / 4}] \
        [expr {([$pin_box yMin] + [$pin_box yMax] + [$gate_box yMin] + [$gate_box yMax]) / 4}]
    $buffer setPlacementStatus PLACED

    # Rank the candidates
    set goal [expr {[bank_register_arrival $sram] - $sram_clock_advance}]
    set target [expr {$goal - $sram_gate_delay}]
    set ranked {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]] && ![string match clock_split* [$inst getName]]} {
            continue
        }
        # Only the free-running tree: a buffer behind another clock gate would stop the SRAM's clock with it
        if {![free_running $inst]} {
            continue
        }
        set box [$inst getBBox]
        set distance [ord::dbu_to_microns [expr {abs([$box xMin] + [$box xMax] - [$gate_box xMin] - [$gate_box xMax]) / 2 \
            + abs([$box yMin] + [$box yMax] - [$gate_box yMin] - [$gate_box yMax]) / 2}]]
        if {$distance > $sram_clock_search_radius} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        if {[llength [[$output getNet] getITerms]] > $clock_fanout_limit} {
            continue
        }
        set time [expr {[arrival [$inst getName]/X] + $distance * $clock_wire_delay_per_um}]
        lappend ranked [list [expr {abs($time - $target)}] $inst]
    }
    if {[llength $ranked] == 0} {
        error "No tree buffer within $sram_clock_search_radius um of the clock gate of bank $bank"
    }

    # Try the best candidates at the SRAM's clock pin
    set best ""
    set best_error 1e9
    foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_clock_trials - 1}]] {
        set candidate [lindex $item 1]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect [[$candidate findITerm X] getNet]
        estimate_parasitics -placement
        set error [expr {abs([arrival [$sram getName]/A_CLK] - $goal)}]
        if {$error < $best_error} {
            set best_error $error
            set best $candidate
        }
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$best findITerm X] getNet]
    puts [format "Bank %d: SRAM clock gate joined to %s, %.3f ns from the goal of %.3f ns" $bank [$best getName] \
        $best_error $goal]
}
estimate_parasitics -placement

# AXI tree: a delay chain at its root matches its registers to the core tree
proc domain_mean {clock_name} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master ne $::scan_flop} {
            continue
        }
        lappend arrivals [arrival [get_full_name $pin]]
    }
    return [mean $arrivals]
}
set axi_root [[$block findBTerm axi_clk] getNet]
for {set i 0} {$i < $axi_delay_cells_max} {incr i} {
    set gap [expr {[domain_mean clk] - [domain_mean axi_clk]}]
    puts [format "AXI tree %.3f ns ahead of the core tree" $gap]
    if {$gap < $axi_delay_step} {
        break
    }
    insert_buffer -buffer_cell $axi_delay_cell -net [$axi_root getName] -buffer_name axi_clock_delay$i \
        -net_name axi_clock_delayed$i
    estimate_parasitics -placement
}

# Port budgets follow the tree
constrain_tree

# Scan chains taken leaf by leaf
# Two flops in a row on different leaf nets shift across the leaves' skew and most need hold cells. Each chain keeps
# its flops and both its ends, and takes the flops of one leaf net together, in the order of the leaf's first flop
# on the chain; the groups of the end flops' leaves stay at the ends.
proc scan_data_driver {flop} {
    set driver [[[$flop findITerm SCD] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
        return "NULL"
    }
    return [$driver getInst]
}

proc scan_successor {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net ne "NULL"} {
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getName] eq "SCD"} {
                return [$term getInst]
            }
        }
    }
    return "NULL"
}

proc leaf_of {flop} {
    return [[[$flop findITerm CLK] getNet] getName]
}

proc leaf_changes {chain} {
    set changes 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
        if {[leaf_of [lindex $chain $i]] ne [leaf_of [lindex $chain [expr {$i - 1}]]]} {
            incr changes
        }
    }
    return $changes
}

set scan_heads {}
set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst getMaster] getName] eq $clock_gate} {
        continue
    }
    incr scan_flop_count
    if {[scan_data_driver $inst] eq "NULL"} {
        lappend scan_heads $inst
    }
}
set chained 0
set changes_before 0
set changes_after 0
foreach head [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_heads] {
    set chain [list $head]
    for {set flop [scan_successor $head]} {$flop ne "NULL"} {set flop [scan_successor $flop]} {
        lappend chain $flop
    }
    incr chained [llength $chain]
    incr changes_before [leaf_changes $chain]
    if {[llength $chain] < 4} {
        incr changes_after [leaf_changes $chain]
        continue
    }
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set groups [dict create]
    foreach flop [lrange $chain 1 end-1] {
        dict lappend groups [leaf_of $flop] $flop
    }
    set leaves [dict keys $groups]
    foreach {leaf place} [list [leaf_of $last] end [leaf_of $first] 0] {
        set index [lsearch -exact $leaves $leaf]
        if {$index >= 0} {
            set leaves [linsert [lreplace $leaves $index $index] $place $leaf]
        }
    }
    set order [list $first]
    foreach leaf $leaves {
        lappend order {*}[dict get $groups $leaf]
    }
    lappend order $last
    foreach flop [lrange $order 1 end] {
        [$flop findITerm SCD] disconnect
    }
    for {set i 1} {$i < [llength $order]} {incr i} {
        [[lindex $order $i] findITerm SCD] connect [[[lindex $order [expr {$i - 1}]] findITerm Q] getNet]
    }
    incr changes_after [leaf_changes $order]
}
if {$chained != $scan_flop_count} {
    error "$chained flops traced on [llength $scan_heads] chains, $scan_flop_count scan flops"
}
puts "Scan chains: [llength $scan_heads], $chained flops, leaf changes $changes_before before and $changes_after after"

# Legalize the tree, then repair from placement parasitics
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $placement_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_setup_passes
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
# Setup repair removes buffers, which can leave a driver over its fanout limit
repair_design -slew_margin $placement_slew_margin -cap_margin $repair_cap_margin
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_clock_skew
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -sort_by_slack -format summary -group_path_count 100 \
    > $build_dir/cts/endpoints.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -format summary -group_path_count 100 \
    > $build_dir/cts/hold_endpoints.rpt
save_stage cts
