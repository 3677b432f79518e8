# Design loading for each stage

source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(BUILD_DIR)

proc open_design {database} {
    global slow_libraries fast_libraries platform_dir

    # Corners and views
    define_corners slow fast
    foreach library $slow_libraries {
        read_liberty -corner slow $library
    }
    foreach library $fast_libraries {
        read_liberty -corner fast $library
    }
    read_db $database

    # Functional constraints and wire parasitics
    read_sdc constraints/meghna_sfd_func.sdc

    # The flow leaves scan_en free and timed at the core clock, so that its tree is built for speed and its
    # hold paths are repaired; sign-off holds it by case analysis in functional mode and times it at 40 ns in
    # shift mode. scan_mode stays 0, because it is static in every mode.
    source $platform_dir/setRC.tcl
    free_scan_enable
    set_dont_use $::env(DONT_USE_CELLS)
}

# Flow-only timing of the test inputs
# scan_en switches only in shift mode, where sign-off gives its paths 24 ns of the 40 ns period. A negative
# input delay gives it the same time at the core clock's period here.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set shift_time [expr {40.0 - 16.0}]
    set_input_delay {*}$::core_arrival -max [expr {7.35 - $shift_time}] [get_ports scan_en]
    # Shift mode times each reset port's hold, which the functional mode leaves out; the flow repairs it
    unset_path_exceptions -hold -from [get_ports {rst_n axi_rst_n}]
}

# Once the tree is built, the SDC is read again so that its port budgets count from the tree's mean arrival
proc constrain_tree {} {
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc constraints/meghna_sfd_func.sdc
    free_scan_enable
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

proc save_stage {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$stage.odb
    puts "Saved $build_dir/$stage/$stage.odb"
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# Pin regions from the placed SRAMs: the symbol input and core clock at the north centre, reports at the
# south centre, the AXI slave, its clock and reset and the scan ports on the west edge between the SRAM
# rows, and nothing east
proc constrain_pins {} {
    global north_pins south_pins west_pins pin_keepout sram_master
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set centre [ord::dbu_to_microns [$core xCenter]]
    set gap_west 0.0
    set gap_east 1e9
    set band_south 0.0
    set band_north 1e9
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} {
            continue
        }
        set box [$inst getBBox]
        set x_min [ord::dbu_to_microns [$box xMin]]
        set x_max [ord::dbu_to_microns [$box xMax]]
        set y_min [ord::dbu_to_microns [$box yMin]]
        set y_max [ord::dbu_to_microns [$box yMax]]
        if {$x_max < $centre} {
            set gap_west [expr {max($gap_west, $x_max)}]
        } else {
            set gap_east [expr {min($gap_east, $x_min)}]
        }
        if {$y_min == [ord::dbu_to_microns [$core yMin]]} {
            set band_south [expr {max($band_south, $y_max)}]
        } else {
            set band_north [expr {min($band_north, $y_min)}]
        }
    }
    set x1 [expr {$gap_west + $pin_keepout}]
    set x2 [expr {$gap_east - $pin_keepout}]
    set y1 [expr {$band_south + $pin_keepout}]
    set y2 [expr {$band_north - $pin_keepout}]
    set_io_pin_constraint -pin_names [port_names $north_pins] -region top:$x1-$x2
    set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:$x1-$x2
    set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$y1-$y2
}
