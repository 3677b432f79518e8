# Register loads through buffers and inverters

# Buffer and inverter masters, from the Liberty
set buffer_masters {}
set inverter_masters {}
foreach cell [get_lib_cells *] {
    if {[$cell is_buffer]} {
        lappend buffer_masters [get_name $cell]
    } elseif {[$cell is_inverter]} {
        lappend inverter_masters [get_name $cell]
    }
}

# Loads of a net counted through buffers and inverters, as a list of {terminal inverted}. The buffers and
# inverters passed are collected in tree_cells, and those with a port below them in port_cells. Antenna
# diodes from routing are no loads.
proc tree_loads {net inverted} {
    global buffer_masters inverter_masters tree_cells port_cells
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master ni $buffer_masters && $master ni $inverter_masters} {
            lappend loads [list $iterm $inverted]
            continue
        }
        lappend tree_cells $inst
        set next "NULL"
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                set next [$term getNet]
            }
        }
        if {$next eq "NULL"} {
            continue
        }
        set below [tree_loads $next [expr {$inverted ^ ($master in $inverter_masters)}]]
        if {[llength [lsearch -all -inline -index 0 -glob $below *dbBTerm*]] > 0} {
            lappend port_cells $inst
        }
        lappend loads {*}$below
    }
    return $loads
}
