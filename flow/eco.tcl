# Meghna-SFD timing ECO on the routed design

# Each round reads ECO_INPUT with the parasitics that flow/extract.tcl wrote to ECO_PARASITICS and saves
# ECO_OUTPUT; ECO_ROUND names its reports.
source flow/open.tcl
set eco_round $::env(ECO_ROUND)
open_design $::env(ECO_INPUT)
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
file mkdir $build_dir/eco

# ECO settings
# Sign-off's slack came within 2 ps of the final report's on the last two whole runs, but routing the repaired nets
# took 21 ps of hold and the first round's stale wires hid the setup that it won. A second round on fresh
# parasitics repairs to the margins below unless the first one already reached the goal, which is sign-off's
# +0.03 ns with 10 ps to spare.
set eco_goal 0.04
set eco_setup_margin [expr {$eco_round == 1 ? 0.05 : 0.06}]
set eco_hold_margin [expr {$eco_round == 1 ? 0.05 : 0.07}]
set eco_setup_passes 10
# Round 3 (the settle stage) sizes cells only, to a wider margin, so that it reroutes few nets. On the whole run of
# 67e93fe the second round reached +0.061 ns by its estimates and sign-off read -0.003 ns. A third round that also
# buffered and cloned read +0.066 ns and came out at -0.051 ns once its nets were rerouted; this one changed 13 cells
# and 37 nets on the same database, and sign-off's slack check read +0.054 ns.
set eco_sizing_only [expr {$eco_round == 3}]
# Round 0 repairs the clock tree only. On the routed build of 1f7018a, one round that repaired the tree (1,760
# changes, skew 0.732 to 0.269 ns) and then the data paths on placement estimates of the new clock nets reached
# -0.093 ns by its estimates and -0.906 ns on the next extraction.
set eco_clock_only [expr {$eco_round == 0}]
if {$eco_sizing_only} {
    set eco_setup_margin 0.15
}
# No round removes buffers. Removing one merges the global routes of its two nets, and on the whole run of 1f7018a
# the first move of the first round's repair stopped with GRT-0703 (no segment reaches the pin position), as one of
# those nets had no global route in the incremental session.
set eco_setup_arguments [list -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_setup_passes \
    -skip_buffer_removal]
if {$eco_sizing_only} {
    lappend eco_setup_arguments -skip_buffering -skip_gate_cloning
}
# A move that repair tries and takes back leaves its nets on placement estimates for the rest of the session. On
# the settle round of the resumed build of ecc151f these read +0.140 ns where the extraction read -0.072 ns: the
# output net of a nor2_1 on the worst path, which no round changed, was estimated at 0.037 pF and extracted at
# 0.051 pF. After repair, every net whose pins did not change gets its extracted parasitics back, and sizing
# alone repairs what they show, for at most this many passes.
set eco_extracted_passes 3
set eco_extracted_arguments [list -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_setup_passes \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap]
set eco_hold_buffer_percent 5
set eco_hold_cell sg13g2_dlygate4sd1_1
set eco_hold_setup_room 1.0
# Buffer chains on a path under the setup margin are removed while the hold slack through each keeps this room,
# counting this delay for each removed buffer (a buf_1 at slow, rounded up). After round 0 on the routed build of
# 1f7018a, 32 such buffers lay on the report unit's paths from rpt_ready, with 0.98 ns of hold slack; removing
# them took the setup TNS from -1.18 to -0.81 ns.
set eco_chain_hold_room 0.1
set eco_chain_delay 0.15
# A driver on a failing path whose load lies farther than this gets a buffer beside it
set eco_wire_limit 150
set eco_wire_buffer sg13g2_buf_4
# Clock skew: round 0 brings every leaf of the core clock into a window of this width, and every SRAM clock's
# lead within the band of the advance. The own clock report allows 0.367 ns (5% of the period) and SRAM leads of
# 0.7 +- 0.2 ns; the rest is left for the rerouted clock nets. Later rounds only report the tree: on the database
# of 72c0d18 after the tree's repair, a further insert_buffer after a leaf joined another net stopped with EST-0104.
set eco_skew_width 0.28
set eco_skew_passes 4
set eco_sram_band 0.12
# Delay cells at a leaf's input with the delay that each added at slow on the routed tree of 72c0d18
set skew_delay_cells {sg13g2_buf_1 0.17 sg13g2_dlygate4sd1_1 0.29 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd3_1 0.67}
# The buffer that takes the registers off a leaf net that also drives tree cells
set skew_sink_buffer sg13g2_buf_4
# A late leaf or clock gate joins a net of one of these buffers within this distance
set skew_parent_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set skew_join_span 150

source flow/fanout.tcl
source flow/balance.tcl
set skew_round $eco_round
source flow/skew.tcl

# Parasitics of the routed design, which flow/extract.tcl wrote in a session of its own with each corner's
# capacitance scale
proc read_corners {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef.$corner.spef
    }
}

proc report_eco {label} {
    global build_dir
    puts "$label"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    global eco_round
    set report $build_dir/eco/electrical.$eco_round.$label.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set lines [string trim [read_file $report]]
    puts "[expr {$lines eq "" ? 0 : [llength [split $lines \n]]}] lines of electrical violations"
    return [expr {$lines eq ""}]
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Each net's pins, so that a net that repair reconnects is routed again
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# The extracted parasitics of every net whose pins differ nowhere from SIGNATURES_BEFORE, with each corner's
# capacitance scale as flow/extract.tcl writes it. Reading the whole extraction instead gives a changed net the
# pins of its old wire (STA-1651).
proc read_unchanged_parasitics {spef signatures_before} {
    global build_dir eco_round
    set changed [dict create]
    dict for {name pins} [net_signatures] {
        if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
            dict set changed [string map {\\ {}} $name] 1
        }
    }
    set outputs [dict create]
    foreach corner {slow fast} {
        dict set outputs $corner [open $build_dir/eco/unchanged.$eco_round.$corner.spef w]
    }
    # Names are compared without backslashes: SPEF escapes brackets, dollar signs, dots and slashes, and the
    # database escapes brackets only (broadcast_word\[58\])
    set input [open $spef.spef]
    set section header
    set skipped [dict create]
    set kept 1
    while {[gets $input line] >= 0} {
        if {$line eq "*NAME_MAP"} {
            set section names
        } elseif {$line eq "*PORTS" || [string match {\*D_NET *} $line]} {
            set section nets
        }
        if {$section eq "names" && [regexp {^(\*[0-9]+) (.*)$} $line -> index name] &&
            [dict exists $changed [string map {\\ {}} $name]]} {
            dict set skipped $index 1
        }
        if {[string match {\*D_NET *} $line]} {
            set net [lindex [split $line] 1]
            set kept [expr {![dict exists $skipped $net] && ![dict exists $changed [string map {\\ {}} $net]]}]
        }
        if {$kept} {
            if {$section eq "header" && $line eq "*C_UNIT 1 PF"} {
                puts [dict get $outputs slow] "*C_UNIT 1.12 PF"
                puts [dict get $outputs fast] "*C_UNIT 0.88 PF"
            } else {
                puts [dict get $outputs slow] $line
                puts [dict get $outputs fast] $line
            }
        }
        if {$line eq "*END"} {
            set kept 1
        }
    }
    close $input
    foreach corner {slow fast} {
        close [dict get $outputs $corner]
        read_spef -corner $corner $build_dir/eco/unchanged.$eco_round.$corner.spef
    }
    puts "ECO: extracted parasitics read again on all nets but [dict size $changed] changed or new ones"
}

# Clock tree nets that antenna diodes took past the fanout limit. The Liberty gives every input pin, a diode's too,
# a fanout load of 1. On the whole run of 67e93fe the first round's delay cells lay 350 to 470 um from their driver,
# two of them got two diodes each, and clknet_5_18_1_clk_regs drove 9 pins. A copy of the driver beside it takes the
# loads that carry diodes, farthest first, with their diodes, until the net is within the limit; the loads keep
# their wire length and driver strength. Returns the nets to route again.
proc split_clock_diodes {limit round} {
    set block [ord::get_db_block]
    set changed {}
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set inputs [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $inputs] <= $limit} {
            continue
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        set driver_input ""
        if {$driver ne ""} {
            foreach term [$driver getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    set driver_input $term
                }
            }
        }
        if {$driver_input eq ""} {
            puts "ECO: clock net [$net getName] drives [llength $inputs] pins and has no buffer to copy"
            continue
        }
        set parent [$driver_input getNet]
        set parent_inputs [llength [lmap term [$parent getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
        if {$parent_inputs + 1 > $limit} {
            puts "ECO: clock net [$net getName] drives [llength $inputs] pins and its parent [$parent getName] is full"
            continue
        }
        # Each diode goes with the load nearest to it
        set loads [lmap term $inputs {expr {[clock_is_diode $term] ? [continue] : $term}}]
        set groups [dict create]
        foreach term $loads {
            dict set groups [[$term getInst] getName] [list $term]
        }
        foreach term $inputs {
            if {[clock_is_diode $term]} {
                set nearest ""
                set nearest_distance 1e18
                foreach load $loads {
                    set distance [clock_distance [$term getInst] [$load getInst]]
                    if {$distance < $nearest_distance} {
                        set nearest_distance $distance
                        set nearest $load
                    }
                }
                dict lappend groups [[$nearest getInst] getName] $term
            }
        }
        set order {}
        dict for {name terms} $groups {
            if {[llength $terms] > 1} {
                lappend order [list [clock_distance [$block findInst $name] $driver] $terms]
            }
        }
        set name "clock_diode_copy_${round}_$count"
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set copy_net [odb::dbNet_create $block "clock_diode_net_${round}_$count"]
        $copy_net setSigType CLOCK
        [$copy findITerm [[$driver_input getMTerm] getName]] connect $parent
        foreach term [$copy getITerms] {
            if {[$term isOutputSignal]} {
                $term connect $copy_net
            }
        }
        lassign [$driver getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set remaining [llength $inputs]
        set moved 0
        foreach group [lsort -real -decreasing -index 0 $order] {
            set terms [lindex $group 1]
            if {$remaining <= $limit || $moved + [llength $terms] > $limit} {
                continue
            }
            foreach term $terms {
                $term disconnect
                $term connect $copy_net
            }
            incr remaining -[llength $terms]
            incr moved [llength $terms]
        }
        puts "ECO: clock net [$net getName] drove [llength $inputs] pins, diodes counted; $name takes $moved, $remaining stay"
        lappend changed $net $copy_net $parent
        incr count
    }
    return $changed
}

proc clock_nets_over_limit {limit} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] > $limit} {
            incr count
        }
    }
    return $count
}

proc clock_is_diode {term} {
    return [expr {[[[$term getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc clock_distance {first second} {
    lassign [skew_centre $first] x1 y1
    lassign [skew_centre $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Detailed routing, then antenna rounds as in the routing stage
proc route_and_repair_antennas {arguments} {
    global antenna_rounds antenna_ratio_margin
    detailed_route {*}$arguments
    for {set round 0} {$round < $antenna_rounds} {incr round} {
        if {[check_antennas] == 0} {
            break
        }
        if {![repair_antennas -iterations 1 -ratio_margin $antenna_ratio_margin]} {
            break
        }
        detailed_placement
        detailed_route {*}$arguments
    }
}

# Long wires on the paths that still fail: a buffer beside each driver whose load lies far away
proc buffer_long_wires {distance_limit buffer_cell} {
    set inserted 0
    set done {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 50 -endpoint_path_count 1] {
        # The path lists its pins from the endpoint back to the clock source
        set pins [lreverse [[$path_end path] pins]]
        # Data pins only: those after the clock pin of the launching register
        for {set first 0} {$first < [llength $pins]} {incr first} {
            set term [sta::sta_to_db_pin [lindex $pins $first]]
            if {$term ne "NULL" && [[[$term getInst] getMaster] isSequential] && [$term isOutputSignal]} {
                break
            }
        }
        if {$first == [llength $pins]} {
            set first 0
        }
        set pins [lrange $pins $first end]
        for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
            set driver [lindex $pins $i]
            set load [lindex $pins [expr {$i + 1}]]
            if {[get_property $driver direction] ne "output" || [get_property $load direction] ne "input"} {
                continue
            }
            set driver_term [sta::sta_to_db_pin $driver]
            set load_term [sta::sta_to_db_pin $load]
            if {$driver_term eq "NULL" || $load_term eq "NULL"} {
                continue
            }
            set driver_xy [[$driver_term getInst] getLocation]
            set load_xy [[$load_term getInst] getLocation]
            set distance [ord::dbu_to_microns [expr {abs([lindex $driver_xy 0] - [lindex $load_xy 0]) + \
                abs([lindex $driver_xy 1] - [lindex $load_xy 1])}]]
            set net [$driver_term getNet]
            if {$distance > $distance_limit && [lsearch -exact $done [$net getName]] < 0} {
                lappend done [$net getName]
                puts [format "ECO: %s drives %.0f um to %s" [get_full_name $driver] $distance [get_full_name $load]]
                # insert_buffer -net crashed here (insertBufferAfterDriver) on the routed database, so the
                # buffer is made in the database
                if {[llength [$net getBTerms]] == 0} {
                    set name "eco_wire_buffer_$inserted"
                    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $buffer_cell] $name]
                    set buffered_net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
                    foreach iterm [$net getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm disconnect
                            $iterm connect $buffered_net
                        }
                    }
                    [$buffer findITerm A] connect $net
                    [$buffer findITerm X] connect $buffered_net
                    $buffer setLocation [lindex $driver_xy 0] [lindex $driver_xy 1]
                    $buffer setPlacementStatus PLACED
                    incr inserted
                }
            }
        }
    }
    puts "ECO: $inserted buffers beside drivers of long wires"
}

# Chains of buffers that setup repair strung on a side path
# repair_timing strings single-load buffers on a path that had room, and they stay when the path later binds. Each
# buffer whose one load is another buffer's input, or whose driver is another buffer, on a path under the setup
# margin whose hold slack has room for every removed buffer's delay, is taken out at the database, and its loads join
# its input net.
proc remove_buffer_chains {setup_limit hold_room delay_each} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] ||
            [$inst isDoNotTouch]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "SIGNAL" || [$input getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$output getBTerms]] > 0 || [llength [$input getBTerms]] > 0} {
            continue
        }
        set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $loads] != 1} {
            continue
        }
        set driver ""
        foreach term [$input getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        set load_buffer [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]
        set driver_buffer [expr {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]}]
        if {!$load_buffer && !$driver_buffer} {
            continue
        }
        set pin [get_pins [$inst getName]/X]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup eq "INF" || $hold eq "INF" || $setup >= $setup_limit} {
            continue
        }
        lappend candidates [list $inst $hold]
    }
    # Each removal takes up to delay_each off the hold slack of the paths through the buffer: the slack is read again
    # before each one, after the removals before it
    set removed 0
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate inst hold
        set hold [get_property [get_pins [$inst getName]/A] slack_min]
        if {$hold eq "INF" || $hold - $delay_each < $hold_room} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach term [$output getITerms] {
            if {[$term getInst] ne $inst} {
                $term disconnect
                $term connect $input
            }
        }
        [$inst findITerm A] disconnect
        [$inst findITerm X] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    puts "ECO: $removed buffers of [llength $candidates] in chains removed"
    return $removed
}

# Fill goes before any parasitics are read: removed later, it left the estimator's state inconsistent (EST-0104)
# in a second round
remove_fillers

# Timing with sign-off's parasitics
# Placement estimates first, so that repair estimates each net that it changes from the placement rather
# than leaving it without wires; the extracted parasitics then replace the estimates of every other net
estimate_parasitics -placement
read_corners $::env(ECO_PARASITICS)
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read,
# so it is read once the extraction is in, as the final stage and sign-off read it. Read before, on the routed
# build of 1f7018a it took a register 0.24 ns after the extracted mean.
set ::clock_tree_built 1
read_sdc constraints/meghna_sfd_func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
set clean [report_eco before]
# The clock tree as routed
skew_report clk [skew_leaves clk]
skew_sram_leads $eco_sram_band 0

# A round with nothing to do passes its input on as it is. The session's database has lost its fill by now,
# so the input file is copied.
if {$eco_round > 1 && $clean && [sta::worst_slack_cmd max] >= $eco_goal * 1e-9 && [sta::worst_slack_cmd min] >= $eco_goal * 1e-9} {
    puts "ECO round $eco_round: goal of $eco_goal ns met and no electrical violation, nothing repaired"
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    exit
}

# Cells and nets before repair
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set signatures_before [net_signatures]

# Repair
global_route -start_incremental
# Round 0 repairs the clock tree alone and routes it, so that the data rounds repair against the extracted tree.
# Round 1 repairs what routing moved out of the window again: on the routed build of 1f7018a round 0
# estimated 0.269 ns and its routed tree read 0.402 ns, with a few leaves outside.
if {$eco_clock_only} {
    puts "ECO: [repair_clock_skew clk $eco_skew_width $eco_skew_passes $eco_sram_band] clock tree changes"
} else {
    if {!$eco_sizing_only && [remove_buffer_chains $eco_setup_margin $eco_chain_hold_room $eco_chain_delay] > 0} {
        estimate_parasitics -placement
        read_unchanged_parasitics $::env(ECO_PARASITICS) $signatures_before
        report_eco chains_removed
    }
    if {$eco_round == 1} {
        puts "ECO: [repair_clock_skew clk $eco_skew_width $eco_skew_passes $eco_sram_band] clock tree changes"
    }
    # Hold endpoints under the margin in this extraction whose setup has room get a delay cell at the pin. Once
    # repair has changed a net, repair_timing reads it from the estimator: in a second round on the run of d2fe3b2 it
    # took an SRAM data input to +0.070 ns of hold while the next extraction still read +0.035 ns.
    # The paths are read first, since a change to the netlist frees them.
    set hold_endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$eco_hold_margin}] -group_path_count 200 \
            -endpoint_path_count 1] {
        lappend hold_endpoints [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
    }
    set delayed 0
    foreach endpoint $hold_endpoints {
        lassign $endpoint name hold
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$setup eq "INF" || $setup < $eco_hold_setup_room} {
            continue
        }
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco${eco_round}_hold_$delayed -net_name eco${eco_round}_hold_net_$delayed
        puts [format "ECO: delay cell before %s, hold %.3f ns, setup %.3f ns" $name $hold $setup]
        incr delayed
    }
    puts "ECO: $delayed delay cells at hold endpoints"

    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup {*}$eco_setup_arguments
    report_eco setup_repaired
    # Extraction still holds the old wire of a buffered net, so the repair that follows reads it pessimistically
    if {!$eco_sizing_only} {
        buffer_long_wires $eco_wire_limit $eco_wire_buffer
        report_eco long_wires_buffered
    }
    repair_timing -setup {*}$eco_setup_arguments
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    # Sizing on the extracted parasitics of the nets that repair left as they were
    for {set pass 1} {1} {incr pass} {
        read_unchanged_parasitics $::env(ECO_PARASITICS) $signatures_before
        report_eco extracted_again_$pass
        if {$pass > $eco_extracted_passes || [sta::worst_slack_cmd max] >= $eco_setup_margin * 1e-9} {
            break
        }
        repair_timing -setup {*}$eco_extracted_arguments
    }
}

# Legalize only new and resized cells: the rest are locked in place
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed_insts $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
puts "ECO: [llength $changed_insts] new or resized cells"

# Wires of every net whose pins changed or moved
set dirty [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set dirty [$net getName] 1
            }
        }
    }
}
dict for {name pins} [net_signatures] {
    if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
        dict set dirty $name 1
    }
}
set destroyed 0
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO: [dict size $dirty] nets changed, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $build_dir/eco/congestion.$eco_round.rpt

# Detailed routing of the changed nets, then antenna rounds
set route_arguments [list -output_drc $build_dir/eco/drc.$eco_round.rpt -output_maze $build_dir/eco/maze.$eco_round.log \
    -droute_end_iter $route_iterations -verbose 1]
route_and_repair_antennas $route_arguments

# Clock nets over the fanout limit with their diodes: a copy of the driver, placed beside it, and the changed
# nets routed again
set split_nets {}
if {[clock_nets_over_limit $clock_fanout_limit] > 0} {
    global_route -start_incremental
    set split_nets [split_clock_diodes $clock_fanout_limit $eco_round]
    foreach inst [$block getInsts] {
        if {![string match clock_diode_copy_${eco_round}_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach net $split_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_and_repair_antennas $route_arguments
}
filler_placement $fill_cells
check_placement
check_antennas -report_file $build_dir/eco/antenna.$eco_round.rpt
if {![design_is_routed]} {
    error "Design has unrouted nets"
}
global_connect

write_db $::env(ECO_OUTPUT)
puts "Saved $::env(ECO_OUTPUT)"

