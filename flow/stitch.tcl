# Meghna-SFD scan chain stitching

source flow/open.tcl
open_design $build_dir/clone/clone.odb
set block [ord::get_db_block]
set chain_count [llength [get_ports {scan_in[*]}]]

# Buffer and inverter masters
source flow/fanout.tcl

# Net drivers and input ports
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# Clock domain of a flop: its clock port, traced back through buffers, inverters and clock gates. An odd
# number of inverters makes a domain of its own, because a chain can't shift across a clock edge.
proc clock_domain {flop} {
    global buffer_masters inverter_masters clock_gate
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set port [input_port_of $net]
        if {$port ne ""} {
            return [expr {$inverted ? "${port}_falling" : $port}]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $buffer_masters} {
            set net [[$inst findITerm A] getNet]
        } elseif {$master in $inverter_masters} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {$master eq $clock_gate} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    error "Scan flop [$flop getName] has a clock that reaches no clock port"
}

# A flop that samples an input port, or a flop of another domain, through buffers and inverters only
# may be a synchroniser's first stage. Its output may feed the second stage and nothing else in
# functional mode, so it must never drive a scan output.
proc may_synchronise {flop} {
    global buffer_masters inverter_masters
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[input_port_of $net] ne ""} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCD] ne "NULL"} {
            return [expr {[clock_domain $inst] ne [clock_domain $flop]}]
        }
        if {$master ni $buffer_masters && $master ni $inverter_masters} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# A tie cell has no signal input
proc is_tie {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

# Snake order of flops given as {x y flop}: columns from west to east, or east to west, each
# column walked up and down in turn. The column width makes the hops across and along a column
# about equal for the flop density.
proc snake {flops direction} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set xs [lmap item $flops {lindex $item 0}]
    set ys [lmap item $flops {lindex $item 1}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set column_width [expr {max(2000.0, sqrt(3.0 * $width * $height / [llength $flops]))}]
    set keyed {}
    foreach item $flops {
        lassign $item x y flop
        set column [expr {int(($x - $x_min) / $column_width)}]
        if {$direction eq "west"} {
            set column [expr {int($width / $column_width) - $column}]
        }
        set along [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $column $along $item]
    }
    set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap item $sorted {lindex $item 2}]
}

# Scan flops by clock domain, with their places
set domain_flops [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend domain_flops [clock_domain $inst] [list $x $y $inst]
    incr flop_count
}
dict for {domain flops} $domain_flops {
    puts "Domain $domain: [llength $flops] scan flops"
}
set first_stages 0
foreach item [concat {*}[dict values $domain_flops]] {
    incr first_stages [may_synchronise [lindex $item 2]]
}
puts "Possible synchroniser first stages, kept off the chain ends: $first_stages"
if {[dict size $domain_flops] > $chain_count} {
    error "[dict size $domain_flops] clock domains need more than $chain_count chains"
}

# Chains per domain: one each, then the next chain to the domain with the longest chains, so that a
# small domain gets as few chains as it needs and the longest chain is as short as it can be
set domain_chains [dict map {domain flops} $domain_flops {expr {1}}]
for {set given [dict size $domain_chains]} {$given < $chain_count} {incr given} {
    set longest ""
    set longest_length 0
    dict for {domain flops} $domain_flops {
        set length [expr {int(ceil([llength $flops] / double([dict get $domain_chains $domain])))}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr domain_chains $longest
}

# Side of the west edge that holds the scan inputs
set input_y 0
set output_y 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input_y [expr {$input_y + [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yCenter]}]
    set output_y [expr {$output_y + [[[$block findBTerm "scan_out\[$chain\]"] getBBox] yCenter]}]
}
set inputs_north [expr {$input_y > $output_y}]

# Order each domain by place: bands of equal count along the long axis, one band a chain. A chain
# runs east through one half of its band and back west through the other, so that both its ends lie at
# the west edge with the scan ports. It starts in the half on the side of the scan inputs.
set chains {}
set chain_domains {}
set domain_sizes [lmap {domain flops} $domain_flops {list $domain [llength $flops]}]
foreach domain [lmap item [lsort -integer -index 1 $domain_sizes] {lindex $item 0}] {
    set flops [lsort -real -index 1 [dict get $domain_flops $domain]]
    set bands [dict get $domain_chains $domain]
    set start 0
    for {set band 0} {$band < $bands} {incr band} {
        set end [expr {int(round(double($band + 1) * [llength $flops] / $bands))}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $members] / 2}]
        set south [lrange $members 0 [expr {$half - 1}]]
        set north [lrange $members $half end]
        if {$inputs_north} {
            set order [concat [snake $north east] [snake $south west]]
        } else {
            set order [concat [snake $south east] [snake $north west]]
        }
        set order [lmap item $order {lindex $item 2}]

        # Move a synchroniser's first stage away from the chain's end
        set last [lindex $order end]
        if {[may_synchronise $last]} {
            for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
                set flop [lindex $order $i]
                if {![may_synchronise $flop]} {
                    set order [linsert [lreplace $order $i $i] end $flop]
                    puts "Chain end moved from [$last getName] to [$flop getName]"
                    break
                }
            }
        }
        lappend chains $order
        lappend chain_domains $domain
    }
}

# Connect scan_in to the first flop, each Q to the next SCD, and the last Q to scan_out. The scan
# outputs lose the tie cells that held them low in the RTL.
set dbu [[$block getTech] getDbUnitsPerMicron]
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    # Stitch in placement order
    set order [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    set from [$scan_in getBBox]
    set wire 0
    foreach flop $order {
        set scan_data [$flop findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            error "[$flop getName]/SCD is already connected"
        }
        $scan_data connect $net
        set to [$scan_data getBBox]
        set wire [expr {$wire + abs([$to xCenter] - [$from xCenter]) + abs([$to yCenter] - [$from yCenter])}]
        set output [$flop findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
        set from [$output getBBox]
    }

    # Remove the tie cell from the scan output
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[is_tie $tie]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net
    set to [$scan_out getBBox]
    set wire [expr {$wire + abs([$to xCenter] - [$from xCenter]) + abs([$to yCenter] - [$from yCenter])}]
    lappend report [list $chain [lindex $chain_domains $chain] [llength $order] [expr {$wire / $dbu}] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Scan data inputs on a net
proc scan_inputs {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend terms $iterm
        }
    }
    return $terms
}

# Trace every chain from its scan input through SCD and Q, and check its domain and its end
set stitched [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set domain [lindex $chain_domains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last "NULL"
    set scan_out "scan_out\[$chain\]"
    while {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $scan_out] < 0} {
        set next [scan_inputs $net]
        if {[llength $next] != 1} {
            error "Chain $chain: net [$net getName] drives [llength $next] scan inputs and no $scan_out"
        }
        set last [[lindex $next 0] getInst]
        if {[dict exists $stitched [$last getName]]} {
            error "Chain $chain: [$last getName] is on a chain twice"
        }
        if {[clock_domain $last] ne $domain} {
            error "Chain $chain mixes domains: [$last getName] is in [clock_domain $last], the chain in $domain"
        }
        dict set stitched [$last getName] $chain
        incr length
        set net [[$last findITerm Q] getNet]
    }
    if {[llength [scan_inputs $net]] > 0} {
        error "Chain $chain: $scan_out also drives a scan input"
    }
    if {[may_synchronise $last]} {
        error "Chain $chain ends on the synchroniser first stage [$last getName]"
    }
    puts "Chain $chain: $length scan flops in $domain, traced"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $stitched [$inst getName]]} {
        error "Scan flop [$inst getName] is on no chain"
    }
}
if {[dict size $stitched] != $flop_count} {
    error "[dict size $stitched] flops on chains, $flop_count scan flops"
}

# Chain report
file mkdir $build_dir/stitch
set file [open $build_dir/stitch/chains.rpt w]
puts $file [format "%-6s %-8s %7s %9s  %s" chain domain length wire_um "first flop, last flop"]
foreach row $report {
    lassign $row chain domain length wire first last
    puts $file [format "%-6d %-8s %7d %9.0f  %s, %s" $chain $domain $length $wire $first $last]
}
close $file
puts [exec cat $build_dir/stitch/chains.rpt]
puts "Scan flops: $flop_count on $chain_count chains"

# Netlist for the scan shift simulation
write_verilog $build_dir/stitch/meghna_sfd.v
save_stage stitch
