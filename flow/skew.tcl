# Clock skew repair on the routed design

# The tree stage balances branches from placement estimates, and routing moved the branches' arrivals by up to
# 0.1 ns against each other: the whole run of 72c0d18 came out with 0.673 ns of register skew at slow, where
# 98% of the registers lay within 0.37 ns and the tails were a few leaves. Here each leaf, the last tree cell
# before the registers, is judged on the extracted wires: a late leaf is joined to an earlier net of its own
# branch, and an early one gets delay cells at its input, until every leaf lies inside a window around the
# clock's arrival. The procedures read balance_arrival from flow/balance.tcl.

# Tree cells and their clock input
proc skew_input {inst} {
    global clock_gate
    return [$inst findITerm [expr {[[$inst getMaster] getName] eq $clock_gate ? "CLK" : "A"}]]
}

proc skew_output {inst} {
    global clock_gate
    return [$inst findITerm [expr {[[$inst getMaster] getName] eq $clock_gate ? "GCLK" : "X"}]]
}

proc skew_is_tree_cell {inst} {
    global buffer_masters clock_gate
    set master [[$inst getMaster] getName]
    return [expr {$master in $buffer_masters || $master eq $clock_gate}]
}

# Input loads of a net, antenna diodes aside
proc skew_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[[$term getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend loads $term
        }
    }
    return $loads
}

# The branch of a net: the first clock gate above it, or the clock port for a free-running net, or "" where
# the path up passes another kind of cell
proc skew_branch {net} {
    global skew_branch_cache clock_gate
    set name [$net getName]
    if {[info exists skew_branch_cache($name)]} {
        return $skew_branch_cache($name)
    }
    if {[llength [$net getBTerms]] > 0} {
        set result port:[[lindex [$net getBTerms] 0] getName]
    } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![skew_is_tree_cell [$driver getInst]]} {
            set result ""
        } elseif {[[[$driver getInst] getMaster] getName] eq $clock_gate} {
            set result gate:[[$driver getInst] getName]
        } elseif {[[skew_input [$driver getInst]] getNet] eq "NULL"} {
            set result ""
        } else {
            set result [skew_branch [[skew_input [$driver getInst]] getNet]]
        }
    }
    set skew_branch_cache($name) $result
    return $result
}

proc skew_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc skew_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Leaves of a clock: each tree cell whose output net drives registers, with the registers' arrivals. A leaf is
# pure when its net drives sinks only.
proc skew_leaves {clock_name} {
    global sram_master
    sta::worst_slack_cmd max
    set leaves {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
            continue
        }
        set time [balance_arrival $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$time eq "" || $driver eq "NULL" || ![skew_is_tree_cell [$driver getInst]]} {
            continue
        }
        dict lappend leaves [[$driver getInst] getName] $time
    }
    return $leaves
}

proc skew_statistics {leaves} {
    set all {}
    dict for {name times} $leaves {
        lappend all {*}$times
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    return [list [llength $all] $low [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $high]
}

proc skew_report {clock_name leaves} {
    lassign [skew_statistics $leaves] count low mean high
    puts [format "Skew: %s, %d registers on %d leaves, %.3f to %.3f ns, mean %.3f, skew %.3f ns" $clock_name \
        $count [dict size $leaves] $low $high $mean [expr {$high - $low}]]
    return [expr {$high - $low}]
}

# The window: the span of the given width that needs the fewest changes, counted as one for each early leaf
# and three for each late one, since a late leaf has only a few nets that it can join
proc skew_window {leaves width} {
    set bounds {}
    dict for {name times} $leaves {
        lappend bounds [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    lassign [skew_statistics $leaves] count low mean high
    set best_cost 1e9
    set best_high $high
    for {set top $high} {$top > $low + $width} {set top [expr {$top - 0.005}]} {
        set cost 0
        foreach bound $bounds {
            lassign $bound first last
            if {$last > $top} {
                incr cost 3
            } elseif {$first < $top - $width} {
                incr cost
            }
        }
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_high $top
        }
    }
    return [list [expr {$best_high - $width}] $best_high]
}

# Free places on the nets of each branch: net name, driver's output arrival, driver's centre, free loads
proc skew_parents {clock_name} {
    global block clock_fanout_limit skew_branch_cache skew_parent_masters
    array unset skew_branch_cache
    set parents {}
    foreach inst [$block getInsts] {
        if {![skew_is_tree_cell $inst] || [string match clock_skew_delay* [$inst getName]]} {
            continue
        }
        # Only strong buffers take a new load: a clock gate has one weak size, and on the run of 72c0d18 a leaf
        # joined 300 um away to one of the tree stage's small delay buffers came out 0.37 ns later than estimated
        if {[[$inst getMaster] getName] ni $skew_parent_masters} {
            continue
        }
        set output [skew_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set branch [skew_branch $net]
        if {$branch eq ""} {
            continue
        }
        set free [expr {$clock_fanout_limit - [llength [skew_loads $net]]}]
        if {$free <= 0} {
            continue
        }
        set time [balance_arrival [skew_pin $output]]
        if {$time eq ""} {
            continue
        }
        dict lappend parents $branch [list [$net getName] $time [skew_centre $inst] $free]
    }
    return $parents
}

# One pass over the leaves outside the window [low, high]. Late pure leaves join the net of their branch whose
# arrival brings them nearest the window's centre; early pure leaves get a chain of delay cells at the input.
# Returns the number of leaves changed.
proc skew_pass {clock_name low high pass} {
    global block clock_leaf_span clock_wire_delay_per_um skew_delay_cells skew_count skew_round skew_sink_buffer
    global skew_join_span
    set leaves [skew_leaves $clock_name]
    set parents [skew_parents $clock_name]
    set centre [expr {($low + $high) / 2}]
    set span [ord::microns_to_dbu $skew_join_span]
    set changed 0
    set skipped 0
    set late_gates {}
    # Delay cells first, joins after them. The estimator records netlist edits from the last estimate_parasitics
    # until the first buffer insertion ends, and that insertion stops with EST-0104 if it finds one: in the whole
    # run of d41060d a join came first and the eco stage stopped there.
    foreach phase {delay join} {
        dict for {name times} $leaves {
            set first [tcl::mathfunc::min {*}$times]
            set last [tcl::mathfunc::max {*}$times]
            if {$first >= $low && $last <= $high} {
                continue
            }
            set leaf [$block findInst $name]
            set input [skew_input $leaf]
            set net [[skew_output $leaf] getNet]
            set pure 1
            foreach term [skew_loads $net] {
                if {[skew_is_tree_cell [$term getInst]]} {
                    set pure 0
                }
            }
            set joins [expr {$pure && [$input getNet] ne "NULL" && $last > $high}]
            if {$joins != ($phase eq "join")} {
                continue
            }
            # A join before any delay cell of the session would stop the next buffer insertion (EST-0104): the
            # leaf stays late
            if {$joins && $skew_count == 0} {
                puts [format "Skew: late leaf %s at %.3f ns left as it is, no delay cell before it" $name $last]
                incr skipped
                continue
            }
            set input_time [balance_arrival [skew_pin $input]]
            if {!$pure && $first < $low} {
                # An early leaf that also drives tree cells: its registers move behind a buffer of their own, which
                # the next pass judges as a leaf
                set sinks [lmap term [skew_loads $net] {expr {[skew_is_tree_cell [$term getInst]] ? [continue] : [skew_pin $term]}}]
                lassign [skew_centre $leaf] x y
                insert_buffer -buffer_cell $skew_sink_buffer -load_pins $sinks \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name clock_skew_delay_${skew_round}_$skew_count -net_name clock_skew_net_${skew_round}_$skew_count
                [[lindex [skew_loads $net] 0] getNet] setSigType CLOCK
                [[sta::sta_to_db_pin [lindex $sinks 0]] getNet] setSigType CLOCK
                puts [format "Skew: early leaf %s at %.3f ns also drives tree cells; its %d registers get %s" $name $first \
                    [llength $sinks] $skew_sink_buffer]
                incr skew_count
                incr changed
                continue
            }
            if {!$pure || $input_time eq "" || [$input getNet] eq "NULL"} {
                puts [format "Skew: leaf %s from %.3f to %.3f ns also drives tree cells, left as it is" $name $first $last]
                incr skipped
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set inner [expr {$mean - $input_time}]
            set old_net [$input getNet]
            if {$last > $high} {
                # Late: the free net of the same branch that brings the leaf nearest the centre
                set branch [skew_branch $old_net]
                lassign [skew_centre $leaf] x y
                set best ""
                set best_error [expr {abs($mean - $centre)}]
                set index 0
                foreach parent [expr {[dict exists $parents $branch] ? [dict get $parents $branch] : {}}] {
                    lassign $parent parent_name time point free
                    if {$free > 0 && $parent_name ne [$old_net getName] && $parent_name ne [$net getName]} {
                        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                        if {$distance <= $span} {
                            set estimate [expr {$time + [ord::dbu_to_microns $distance] * $clock_wire_delay_per_um + $inner}]
                            set error [expr {abs($estimate - $centre)}]
                            if {$error < $best_error && $estimate - ($last - $mean) >= $low} {
                                set best_error $error
                                set best [list $index $parent_name $estimate]
                            }
                        }
                    }
                    incr index
                }
                if {$best eq ""} {
                    puts [format "Skew: late leaf %s at %.3f ns, no earlier net of its branch nearby" $name $mean]
                    if {[string match gate:* $branch]} {
                        dict set late_gates [string range $branch 5 end] 1
                    }
                    incr skipped
                    continue
                }
                lassign $best index parent_name estimate
                set parent [lindex [dict get $parents $branch] $index]
                dict set parents $branch [lreplace [dict get $parents $branch] $index $index \
                    [lreplace $parent 3 3 [expr {[lindex $parent 3] - 1}]]]
                $input disconnect
                $input connect [$block findNet $parent_name]
                puts [format "Skew: late leaf %s at %.3f ns joined to %s, estimated %.3f ns" $name $mean $parent_name $estimate]
                incr changed
            } else {
                # Early: delay cells at the input, the one whose added delay is nearest to what is missing
                set missing [expr {$centre - $mean}]
                set cell ""
                set best_error $missing
                foreach {candidate delay} $skew_delay_cells {
                    if {abs($missing - $delay) < $best_error} {
                        set best_error [expr {abs($missing - $delay)}]
                        set cell $candidate
                    }
                }
                if {$cell eq ""} {
                    incr skipped
                    continue
                }
                lassign [skew_centre $leaf] x y
                insert_buffer -buffer_cell $cell -load_pins [list [skew_pin $input]] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name clock_skew_delay_${skew_round}_$skew_count -net_name clock_skew_net_${skew_round}_$skew_count
                [$input getNet] setSigType CLOCK
                puts [format "Skew: early leaf %s at %.3f ns gets %s for %.3f ns" $name $mean $cell $missing]
                incr skew_count
                incr changed
            }
        }
    }

    # A clock gate with late leaves and no earlier net for them joins an earlier net of its own branch, which
    # brings its latest leaf just past the centre; its leaves that fall early get delay cells in the next pass
    foreach gate_name [dict keys $late_gates] {
        set gate [$block findInst $gate_name]
        set input [$gate findITerm CLK]
        set input_time [balance_arrival [skew_pin $input]]
        set last 0.0
        dict for {name times} $leaves {
            set leaf_input [[skew_input [$block findInst $name]] getNet]
            if {$leaf_input ne "NULL" && [skew_branch $leaf_input] eq "gate:$gate_name"} {
                set last [expr {max($last, [tcl::mathfunc::max {*}$times])}]
            }
        }
        set branch [skew_branch [$input getNet]]
        set goal [expr {$centre + ($high - $centre) / 3}]
        set gate_span [ord::microns_to_dbu $clock_leaf_span]
        lassign [skew_centre $gate] x y
        set best ""
        set best_error [expr {abs($last - $goal)}]
        set index 0
        foreach parent [expr {[dict exists $parents $branch] ? [dict get $parents $branch] : {}}] {
            lassign $parent parent_name time point free
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$free > 0 && $parent_name ne [[$input getNet] getName] && $distance <= $gate_span} {
                set estimate [expr {$time + [ord::dbu_to_microns $distance] * $clock_wire_delay_per_um \
                    + $last - $input_time}]
                if {abs($estimate - $goal) < $best_error} {
                    set best_error [expr {abs($estimate - $goal)}]
                    set best [list $index $parent_name $estimate]
                }
            }
            incr index
        }
        if {$best eq ""} {
            puts [format "Skew: clock gate %s, latest leaf at %.3f ns, has no earlier net nearby" $gate_name $last]
            continue
        }
        if {$skew_count == 0} {
            puts [format "Skew: clock gate %s left as it is, no delay cell before it (EST-0104)" $gate_name]
            continue
        }
        lassign $best index parent_name estimate
        set parent [lindex [dict get $parents $branch] $index]
        dict set parents $branch [lreplace [dict get $parents $branch] $index $index \
            [lreplace $parent 3 3 [expr {[lindex $parent 3] - 1}]]]
        $input disconnect
        $input connect [$block findNet $parent_name]
        puts [format "Skew: clock gate %s, latest leaf at %.3f ns, joined to %s, estimated %.3f ns" $gate_name $last \
            $parent_name $estimate]
        incr changed
    }
    puts "Skew pass $pass: $changed leaves and gates changed, $skipped outside the window left as they are"
    return $changed
}

# SRAM clock leads. Each SRAM clock must lead the mean of its bank's registers by the advance within the
# tolerance; one outside the inner band is moved: a late SRAM clock gate joins an earlier free-running net, and
# an early one gets a delay cell ahead of the buffer at the SRAM's clock pin. With apply 0 it only counts the
# SRAMs outside the band.
proc skew_sram_leads {band {apply 1}} {
    global block sram_master sram_clock_advance sram_bank_pattern sram_clock_search_radius clock_wire_delay_per_um
    global skew_delay_cells skew_count skew_round
    sta::worst_slack_cmd max
    set bank_times {}
    set bank_leaves {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $sram_master} {
            continue
        }
        set name [$inst getName]
        set time [balance_arrival $pin]
        if {$time ne "" && [regexp {^([^/]+)/} $name -> prefix]} {
            dict lappend bank_times $prefix $time
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                dict incr bank_leaves [list $prefix [[$driver getInst] getName]]
            }
        }
    }
    set parents [skew_parents clk]
    set changed 0
    foreach sram [$block getInsts] {
        if {[[$sram getMaster] getName] ne $sram_master} {
            continue
        }
        regexp {^([^/]+)/} [$sram getName] -> prefix
        regexp $sram_bank_pattern [$sram getName] -> bank
        set times [dict get $bank_times $prefix]
        set bank_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set clock_pin [$sram findITerm A_CLK]
        set lead [expr {$bank_mean - [balance_arrival [skew_pin $clock_pin]]}]
        set missing [expr {$lead - $sram_clock_advance}]
        puts [format "Skew: bank %d SRAM clock leads its registers by %.3f ns" $bank $lead]
        if {abs($missing) <= $band} {
            continue
        }
        if {!$apply} {
            incr changed
            continue
        }
        set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
        if {$missing > 0} {
            # Early: a delay cell ahead of the SRAM's clock buffer
            set cell ""
            set best_error $missing
            foreach {candidate delay} $skew_delay_cells {
                if {abs($missing - $delay) < $best_error} {
                    set best_error [expr {abs($missing - $delay)}]
                    set cell $candidate
                }
            }
            if {$cell eq ""} {
                continue
            }
            lassign [skew_centre $buffer] x y
            insert_buffer -buffer_cell $cell -load_pins [list [skew_pin [$buffer findITerm A]]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_skew_delay_${skew_round}_$skew_count -net_name clock_skew_net_${skew_round}_$skew_count
            [[$buffer findITerm A] getNet] setSigType CLOCK
            puts [format "Skew: bank %d SRAM clock gets %s for %.3f ns" $bank $cell $missing]
            incr skew_count
            incr changed
            continue
        }
        # Late: the clock gate joins the free-running net that brings the lead nearest the advance
        set gate [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
        set input [$gate findITerm CLK]
        set input_time [balance_arrival [skew_pin $input]]
        set inner [expr {$bank_mean - $lead - $input_time}]
        set wanted [expr {$bank_mean - $sram_clock_advance}]
        lassign [skew_centre $gate] x y
        set span [ord::microns_to_dbu $sram_clock_search_radius]
        set best ""
        set best_error [expr {abs($missing)}]
        foreach parent [dict get $parents port:clk] {
            lassign $parent parent_name time point free
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$free > 0 && $parent_name ne [[$input getNet] getName] && $distance <= $span} {
                set estimate [expr {$time + [ord::dbu_to_microns $distance] * $clock_wire_delay_per_um + $inner}]
                if {abs($estimate - $wanted) < $best_error} {
                    set best_error [expr {abs($estimate - $wanted)}]
                    set best $parent_name
                }
            }
        }
        if {$best eq ""} {
            puts "Skew: bank $bank SRAM clock gate has no earlier net nearby"
            incr changed [skew_delay_bank $prefix $bank_leaves [expr {($sram_clock_advance - 0.75 * $band - $lead) \
                * [llength $times]}]]
            continue
        }
        $input disconnect
        $input connect [$block findNet $best]
        puts [format "Skew: bank %d SRAM clock gate joined to %s, %.3f ns from the advance" $bank $best $best_error]
        incr changed
    }
    return $changed
}

# A bank whose SRAM clock can't be advanced has its earliest pure leaves delayed, each by the first delay cell,
# as far as the latest register of the clock, until the bank's mean has moved by the missing lead: the sum of the
# delays over the bank's registers reaches the given figure in register nanoseconds.
proc skew_delay_bank {prefix bank_leaves needed} {
    global block skew_delay_cells skew_count skew_round
    lassign $skew_delay_cells cell delay
    set leaves [skew_leaves clk]
    set top [lindex [skew_statistics $leaves] 3]
    set order {}
    dict for {key count} $bank_leaves {
        lassign $key bank_prefix name
        if {$bank_prefix eq $prefix && [dict exists $leaves $name]} {
            lappend order [list [tcl::mathfunc::max {*}[dict get $leaves $name]] $name $count]
        }
    }
    set changed 0
    foreach item [lsort -real -index 0 $order] {
        lassign $item last name count
        if {$needed <= 0 || $last + $delay > $top} {
            break
        }
        set leaf [$block findInst $name]
        set pure 1
        foreach term [skew_loads [[skew_output $leaf] getNet]] {
            if {[skew_is_tree_cell [$term getInst]]} {
                set pure 0
            }
        }
        if {!$pure} {
            continue
        }
        set input [skew_input $leaf]
        lassign [skew_centre $leaf] x y
        insert_buffer -buffer_cell $cell -load_pins [list [skew_pin $input]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_skew_delay_${skew_round}_$skew_count -net_name clock_skew_net_${skew_round}_$skew_count
        [$input getNet] setSigType CLOCK
        puts [format "Skew: bank leaf %s at %.3f ns gets %s for its %d bank registers" $name $last $cell $count]
        incr skew_count
        incr changed
        set needed [expr {$needed - $count * $delay}]
    }
    return $changed
}

# Delay cells are named after the round of repair that adds them
set skew_count 0
if {![info exists skew_round]} {
    set skew_round 1
}
proc repair_clock_skew {clock_name width passes sram_band} {
    set leaves [skew_leaves $clock_name]
    set total 0
    if {[skew_report $clock_name $leaves] > $width} {
        lassign [skew_window $leaves $width] low high
        puts [format "Skew: window %.3f to %.3f ns" $low $high]
        for {set pass 1} {$pass <= $passes} {incr pass} {
            set changed [skew_pass $clock_name $low $high $pass]
            incr total $changed
            if {$changed == 0} {
                break
            }
        }
        # Late leaves that found no earlier net set the window's top; the early ones are then delayed up to it
        set leaves [skew_leaves $clock_name]
        lassign [skew_statistics $leaves] count first mean last
        if {$last - $first > $width && $last > $high} {
            set high $last
            set low [expr {$high - $width}]
            puts [format "Skew: window raised to %.3f to %.3f ns" $low $high]
            for {set pass 1} {$pass <= $passes} {incr pass} {
                set changed [skew_pass $clock_name $low $high $pass]
                incr total $changed
                if {$changed == 0} {
                    break
                }
            }
        }
        skew_report $clock_name [skew_leaves $clock_name]
    }
    if {$clock_name eq "clk"} {
        incr total [skew_sram_leads $sram_band]
    }
    return $total
}
