# Floorplan and scan check of a placed database

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set database $::env(CHECK_DATABASE)
set misses 0

proc pass {message} {
    puts "PASS $message"
}

proc miss {message} {
    global misses
    puts "MISS $message"
    incr misses
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

puts "Checking $database"
foreach library $slow_libraries {
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]

# Outline: the frozen die and the core inside its margins
set die_x2 [um [$die xMax]]
set die_y2 [um [$die yMax]]
if {[$die xMin] != 0 || [$die yMin] != 0 || abs($die_x2 - $die_width) > 0.001 || abs($die_y2 - $die_height) > 0.001} {
    miss [format "die %.2f by %.2f um, not the frozen %.2f by %.2f um" $die_x2 $die_y2 $die_width $die_height]
} elseif {abs($core_x1 - $die_margin_x) > 0.001 || abs($core_y1 - $die_margin_y) > 0.001 \
        || abs($die_x2 - $core_x2 - $die_margin_x) > 0.001 || abs($die_y2 - $core_y2 - $die_margin_y) > 0.001} {
    miss [format "core %.2f %.2f %.2f %.2f um, not inside margins of %.2f and %.2f um" \
        $core_x1 $core_y1 $core_x2 $core_y2 $die_margin_x $die_margin_y]
} else {
    pass [format "die %.2f by %.2f um, core %.2f by %.2f um, aspect ratio %.3f" $die_x2 $die_y2 \
        $core_width $core_height [expr {$core_width / $core_height}]]
}

# Starting utilization, from the floorplan stage's database of the same outline
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/floorplan/floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set start_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_utilization [expr {$start_area / ($core_width * $core_height)}]
if {[[$floorplan_block getCoreArea] xMax] != [$core xMax] || [[$floorplan_block getCoreArea] yMax] != [$core yMax]} {
    miss "the core differs from the floorplan stage's"
} elseif {$start_utilization > $utilization_ceiling} {
    miss [format "starting utilization %.3f, above the ceiling %.3f (%.2f planned at the freeze)" $start_utilization \
        $utilization_ceiling $utilization]
} else {
    pass [format "starting utilization %.3f, ceiling %.3f (%.2f planned at the freeze)" $start_utilization \
        $utilization_ceiling $utilization]
}

# SRAMs by bank
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp $sram_bank_pattern [$inst getName] -> bank]} {
        dict set srams $bank $inst
    }
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
    miss "SRAMs of banks [lsort -integer [dict keys $srams]], not 0 to 7"
}

# SRAM rows and orientations
foreach bank [lsort -integer [dict keys $srams]] {
    set inst [dict get $srams $bank]
    set box [$inst getBBox]
    set north [expr {$bank < 4}]
    set orientation [expr {$north ? "R0" : "MX"}]
    if {[$inst getOrient] ne $orientation} {
        miss "SRAM of bank $bank has orientation [$inst getOrient], not $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        miss "SRAM of bank $bank is [$inst getPlacementStatus], not fixed"
    }
    if {$north && [um [$box yMax]] != $core_y2} {
        miss "SRAM of bank $bank is not against the north core edge"
    }
    if {!$north && [um [$box yMin]] != $core_y1} {
        miss "SRAM of bank $bank is not against the south core edge"
    }
}
foreach row {{0 1 2 3} {4 5 6 7}} {
    lassign [lmap bank $row {dict get $srams $bank}] west west_inner east_inner east
    if {[um [[$west getBBox] xMin]] != $core_x1 || [um [[$east getBBox] xMax]] != $core_x2} {
        miss "SRAM row $row is not flush with the west and east core edges"
    }
    foreach {first second} [list $west $west_inner $east_inner $east] {
        set gap [expr {[um [[$second getBBox] xMin]] - [um [[$first getBBox] xMax]]}]
        if {$gap < 0 || $gap > $sram_pair_gap_limit} {
            miss [format "SRAM pair gap %.2f um in row %s, limit %.1f um" $gap $row $sram_pair_gap_limit]
        }
    }
    set centre_gap [expr {[um [[$east_inner getBBox] xMin]] - [um [[$west_inner getBBox] xMax]]}]
    if {$centre_gap <= 0} {
        miss "SRAM row $row has no centre gap"
    }
}
pass "SRAM rows, orientations and pair gaps checked"

# Keep-outs: no cell within the side keep-out of an SRAM, or within the pin keep-out of its pin edge
set keepouts {}
foreach inst [dict values $srams] {
    set box [$inst getBBox]
    set y1 [um [$box yMin]]
    set y2 [um [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        set y1 [expr {$y1 - $sram_pin_keepout}]
    } else {
        set y2 [expr {$y2 + $sram_pin_keepout}]
    }
    lappend keepouts [list [$inst getName] [expr {[um [$box xMin]] - $sram_side_keepout}] $y1 \
        [expr {[um [$box xMax]] + $sram_side_keepout}] $y2]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    foreach keepout $keepouts {
        lassign $keepout name kx1 ky1 kx2 ky2
        if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
            if {[incr intruders] <= 5} {
                miss "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell in an SRAM keep-out"
} elseif {$intruders > 5} {
    miss "$intruders cells in SRAM keep-outs in all"
}

# Pin sides
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}
set pin_misses 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set side [pin_side $bterm]
    set expected ""
    foreach edge {north south west} {
        foreach pattern [set ${edge}_pins] {
            if {[string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    if {$expected eq "" || $side ne $expected} {
        if {[incr pin_misses] <= 5} {
            miss "pin $name is on the $side edge, not [expr {$expected eq {} ? {listed} : $expected}]"
        }
    }
    if {$expected in {north south}} {
        set x [um [[$bterm getBBox] xCenter]]
        set west_gap [um [[[dict get $srams 1] getBBox] xMax]]
        set east_gap [um [[[dict get $srams 2] getBBox] xMin]]
        if {$x < $west_gap || $x > $east_gap} {
            if {[incr pin_misses] <= 5} {
                miss "pin $name lies outside the centre gap"
            }
        }
    }
}
if {$pin_misses == 0} {
    pass "pins on their edges, none east"
}

# Scan: every register a scan flop (a flop with a scan enable pin), the clock gates kept
set others 0
set scan_flops 0
foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    if {[[[ord::get_db] findMaster $master] findMTerm SCE] ne "NULL" && $master ne $clock_gate} {
        incr scan_flops
    } elseif {$master ni [list $clock_gate $sram_master]} {
        if {[incr others] <= 5} {
            miss "register [get_full_name $cell] is a $master, not a scan flop"
        }
    }
}
set clock_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate} {
        incr clock_gates
    }
}
set netlist $build_dir/synth/meghna_sfd.v
set file [open $netlist]
set synthesized_gates [llength [regexp -all -inline "\\m$clock_gate\\M" [read $file]]]
close $file
if {$others == 0} {
    pass "$scan_flops registers, every one a scan flop"
}
if {$clock_gates != $synthesized_gates} {
    miss "$clock_gates clock gates placed, $synthesized_gates synthesized"
} else {
    pass "$clock_gates clock gates kept"
}

# Routing layers
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {"$min_layer-$max_layer" ne $signal_layers} {
    miss "signal layers $min_layer-$max_layer, not $signal_layers"
} else {
    pass "signal layers $min_layer-$max_layer"
}

# Tracks on the cells' grid
foreach layer $track_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set pitches {}
    if {$grid ne "NULL"} {
        if {[$grid getNumGridPatternsX] > 0} {
            lappend pitches [um [lindex [$grid getGridPatternX 0] 2]]
        }
        if {[$grid getNumGridPatternsY] > 0} {
            lappend pitches [um [lindex [$grid getGridPatternY 0] 2]]
        }
    }
    if {$pitches ne [list $track_pitch_x $track_pitch_y]} {
        miss "$layer tracks have pitches $pitches, not $track_pitch_x $track_pitch_y"
    }
}
pass "track pitches on [join $track_layers {, }] checked"

# Layers above the signal layers: the grid's straps only, nothing on TopMetal2
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set chip_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer eq $chip_layer} {
                incr chip_shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                miss "net [$net getName] is routed on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq $chip_layer} {
                incr chip_shapes
            }
        }
    }
}
if {$chip_shapes > 0} {
    miss "$chip_shapes shapes on $chip_layer"
} else {
    pass "nothing on $chip_layer"
}

# Metal5 straps only over the SRAM rows; via stacks elsewhere carry small patches
set stray_straps 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE" || [[$box getTechLayer] getName] ne $top_signal_layer} {
                continue
            }
            set inside 0
            foreach inst [dict values $srams] {
                set sram [$inst getBBox]
                if {[$box yMin] >= [$sram yMin] && [$box yMax] <= [$sram yMax] &&
                    [$box xMin] >= [$sram xMin] && [$box xMax] <= [$sram xMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                incr stray_straps
            }
        }
    }
}
if {$stray_straps > 0} {
    miss "$stray_straps supply shapes on $top_signal_layer outside the SRAMs"
} else {
    pass "supply shapes on $top_signal_layer only over the SRAMs"
}

# Supply pins on the strap layer
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $layers] ne $strap_layer} {
        miss "$name pins on [lsort -unique $layers], not $strap_layer"
    } else {
        pass "$name pins on $strap_layer"
    }
}

if {$misses > 0} {
    puts "FAIL: $misses misses in $database"
    exit 1
}
puts "PASS: $database meets the floorplan and scan targets"
