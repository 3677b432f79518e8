# Meghna-SFD groups of loads by place

set shared_ties 0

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

# Give each group of nearby tied pins one tie cell at its centre, within each module, since a net that crosses a
# module's edge without its ports breaks the hierarchical netlist. Ports keep their own tie cells. Tie cells left
# without a group are removed, and new ones are made where the groups outnumber them.
proc share_ties {limit} {
    set block [ord::get_db_block]
    foreach {master_name pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
        set master [[ord::get_db] findMaster $master_name]
        set ties [dict create]
        set pins [dict create]
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} {
                continue
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
                continue
            }
            dict lappend ties [[$inst getModule] getName] $inst
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} {
                    dict lappend pins [[[$term getInst] getModule] getName] [list $term 0]
                }
            }
        }
        set before 0
        set after 0
        foreach module_name [lsort [dict keys $pins]] {
            set module [$block findModule $module_name]
            set module_ties [expr {[dict exists $ties $module_name] ? [dict get $ties $module_name] : {}}]
            set count 0
            foreach group [split_loads [dict get $pins $module_name] $limit] {
                if {$count < [llength $module_ties]} {
                    set tie [lindex $module_ties $count]
                    set tie_net [[$tie findITerm $pin] getNet]
                } else {
                    set tie [odb::dbInst_create $block $master "shared_${master_name}_[incr ::shared_ties]"]
                    $module addInst $tie
                    set tie_net [odb::dbNet_create $block "[$tie getName]_output"]
                    [$tie findITerm $pin] connect $tie_net
                }
                foreach load $group {
                    set term [lindex $load 0]
                    $term disconnect
                    $term connect $tie_net
                }
                lassign [centre_of $group] x y
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                incr count
            }

            # Tie cells left without loads
            foreach tie [lrange $module_ties $count end] {
                set tie_net [[$tie findITerm $pin] getNet]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
            incr before [llength $module_ties]
            incr after $count
        }
        puts "$master_name: $after tie cells, $before before"
    }
}
