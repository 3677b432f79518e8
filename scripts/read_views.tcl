# Reading of the hand-off views

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
set work_dir $build_dir/read_views
if {[info exists ::env(READ_VIEWS_DIR)]} {
    set work_dir $::env(READ_VIEWS_DIR)
}
set side views
if {[info exists ::env(READ_VIEWS_SIDE)]} {
    set side $::env(READ_VIEWS_SIDE)
}
set repository [pwd]
file mkdir $work_dir
set misses {}

# The hand-off SDC, or for the fault check the files that READ_VIEWS_SDC names
set handoff_files [list $view_dir/meghna_sfd_func.sdc]
if {[info exists ::env(READ_VIEWS_SDC)]} {
    set handoff_files [lmap path $::env(READ_VIEWS_SDC) {file normalize $path}]
}

proc miss {message} {
    global misses
    lappend misses $message
    puts "MISS $message"
}

# Hand-off constraints, read as the chip reads them: copied alone into a fresh folder, with the corner set, and
# read from there. A source of any file outside that folder is refused, so that the reading fails where the
# chip's would. Without drivers, the ports are timed as the timing models were written.
proc read_handoff {drivers} {
    global corner side work_dir repository handoff_files handoff_folder
    set handoff_folder [file normalize $work_dir/handoff_${side}_$corner]
    file delete -force $handoff_folder
    file mkdir $handoff_folder
    foreach path $handoff_files {
        file copy $path $handoff_folder
    }
    rename ::source ::source_of_tcl
    proc ::source {args} {
        set path [file normalize [lindex $args end]]
        if {[string first $::handoff_folder/ $path] != 0} {
            error "the hand-off SDC sources $path, which is outside its folder"
        }
        uplevel 1 [list ::source_of_tcl {*}$args]
    }
    if {!$drivers} {
        rename set_driving_cell set_driving_cell_of_sdc
        proc set_driving_cell {args} {}
    }
    puts "Hand-off SDC at $corner from $handoff_folder: [join [lmap path $handoff_files {file tail $path}] {, }]"
    set ::meghna_sfd_corner $corner
    cd $handoff_folder
    set failed [catch {read_sdc meghna_sfd_func.sdc} message]
    cd $repository
    rename ::source {}
    rename ::source_of_tcl ::source
    if {!$drivers} {
        rename set_driving_cell {}
        rename set_driving_cell_of_sdc set_driving_cell
    }
    if {$failed} {
        puts "read_views: FAIL at $corner, the hand-off SDC does not read from a folder of its own: $message"
        exit 1
    }
}

# Setup and hold slack of every data port, and the latest and earliest arrival at each output. A port that
# no path starts or ends at gets INF.
proc port_figures {} {
    set figures {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk axi_clk}} {
            continue
        }
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set slacks {}
        set arrivals {}
        foreach delay {max min} {
            set ends [find_timing_paths $side $port -path_delay $delay]
            if {[llength $ends] == 0} {
                lappend slacks INF
                lappend arrivals INF
            } else {
                set end [lindex $ends 0]
                lappend slacks [format %.4f [get_property $end slack]]
                lappend arrivals [format %.4f [sta::time_sta_ui [$end data_arrival_time]]]
            }
        }
        if {$direction eq "output"} {
            dict set figures $name [list $direction {*}$slacks {*}$arrivals]
        } else {
            dict set figures $name [list $direction {*}$slacks]
        }
    }
    return $figures
}

proc write_figures {path figures} {
    set channel [open $path w]
    dict for {name values} $figures {
        puts $channel [list $name {*}$values]
    }
    close $channel
}

# Block side: the final netlist with the corner's extracted parasitics, timed with the hand-off SDC without
# drivers (block), with them (handoff), or with the project's SDC as sign-off reads it (project)
if {$side in {block handoff project}} {
    puts "Block timing at $corner from $build_dir/final, $side constraints"
    define_corners $corner
    foreach library [set ${corner}_libraries] {
        read_liberty -corner $corner $library
    }
    read_db $build_dir/final/meghna_sfd.odb
    read_spef -corner $corner $build_dir/final/meghna_sfd.$corner.spef
    if {$side eq "project"} {
        set ::clock_tree_built 1
        read_sdc constraints/meghna_sfd_func.sdc
    } else {
        read_handoff [expr {$side eq "handoff"}]
    }
    set_propagated_clock [all_clocks]
    write_figures $work_dir/${side}_$corner.txt [port_figures]
    puts "Block figures in $work_dir/${side}_$corner.txt"
    exit 0
}

proc block_figures {block_side} {
    global corner work_dir
    set ::env(READ_VIEWS_SIDE) $block_side
    set ::env(READ_VIEWS_DIR) $work_dir
    exec openroad -no_init -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr
    set figures {}
    set channel [open $work_dir/${block_side}_$corner.txt]
    while {[gets $channel line] >= 0} {
        dict set figures [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    return $figures
}

# Technology, cells and the abstract, as the chip reads them
# The abstract hides the SRAMs, so their LEF is not read.
puts "Views of $build_dir at $corner"
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $view_dir/meghna_sfd.lef
read_liberty [lindex [set ${corner}_libraries] 0]
read_liberty $view_dir/meghna_sfd_$corner.lib

# Ports of the hand-off netlist
set ports {}
set channel [open $view_dir/meghna_sfd.v]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction range high low name]} {
        dict set ports $name [list $direction $range $high $low]
    } elseif {[dict size $ports] > 0} {
        break
    }
}
close $channel
set bits {}
dict for {name declaration} $ports {
    lassign $declaration direction range high low
    if {$range eq ""} {
        lappend bits $name
    } else {
        for {set i [expr {min($high, $low)}]} {$i <= max($high, $low)} {incr i} {
            lappend bits "$name\[$i\]"
        }
    }
}
puts "Netlist ports: [dict size $ports] names, [llength $bits] bits"

# Pins of the abstract and ports of the timing model
set master [[ord::get_db] findMaster meghna_sfd]
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        if {[llength [$mpin getGeometry]] > 0 && [$mterm getName] ni $lef_pins} {
            lappend lef_pins [$mterm getName]
        }
    }
}
set model_ports {}
foreach pin [get_lib_pins meghna_sfd_$corner/meghna_sfd/*] {
    lappend model_ports [get_name $pin]
}
foreach bit $bits {
    if {$bit ni $lef_pins} {
        miss "port $bit has no pin with a shape in the abstract"
    }
    if {$bit ni $model_ports} {
        miss "port $bit has no port in the timing model"
    }
}
foreach pin $lef_pins {
    if {$pin ni $bits} {
        miss "abstract pin $pin is no port of the netlist"
    }
}
puts "Abstract pins: [llength $lef_pins] signal pins with shapes"
if {[llength $misses] > 0} {
    puts "read_views: FAIL at $corner, [llength $misses] misses before linking"
    exit 1
}

# Small top that instantiates the block, written outside the checkout
set top $work_dir/meghna_sfd_top.v
set channel [open $top w]
puts $channel "module meghna_sfd_top ([join [dict keys $ports] {, }]);"
dict for {name declaration} $ports {
    lassign $declaration direction range
    puts $channel "  $direction $range$name;"
}
set connections [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}]
puts $channel "  meghna_sfd block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design meghna_sfd_top
puts "Linked meghna_sfd_top from $top"

# Every port has a timing arc in the model, as the pin that an arc starts or ends on
set arc_pins {}
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells block]]] {
    foreach pin [list [$edge from_pin] [$edge to_pin]] {
        dict set arc_pins [string range [get_full_name $pin] [string length block/] end] 1
    }
}
set without_arcs [lmap bit $bits {
    if {[dict exists $arc_pins $bit]} continue
    set bit
}]
puts "Ports with arcs: [expr {[llength $bits] - [llength $without_arcs]}] of [llength $bits]"

# Port timing of the model with the hand-off SDC
read_handoff 0
set_propagated_clock [all_clocks]
set model [port_figures]
write_figures $work_dir/model_$corner.txt $model

# Block timing in a session of its own, on the final netlist and the corner's parasitics
set block [block_figures block]

# Ports without arcs, and whether the block times any path through them
# Only these may have none: the test inputs that the functional constraints hold at 0, the outputs that the
# register map ties low and the inputs that it never reads (sign-off's [[allow]] lists).
set expected_without_arcs {scan_en scan_mode s_axil_bresp[0] s_axil_rresp[0] s_axil_wdata[24] s_axil_wdata[25]
    s_axil_wdata[26] s_axil_wdata[27] s_axil_wdata[28] s_axil_wdata[29] s_axil_wdata[30] s_axil_wdata[31]
    s_axil_wstrb[3]}
foreach bit $without_arcs {
    set figures [lrange [dict get $block $bit] 1 end]
    if {[lsort -unique $figures] ne "INF"} {
        miss "port $bit has no timing arc in meghna_sfd_$corner.lib, but the block times a path through it"
    } elseif {$bit ni $expected_without_arcs} {
        miss "port $bit has no timing arc in meghna_sfd_$corner.lib and is not held, tied or unread"
    } else {
        puts "Port $bit has no arc, as expected: the block times no path through it in functional mode"
    }
}

# Insertion delay in the model against the block's clock report
set channel [open $view_dir/meghna_sfd_$corner.lib]
set library [read $channel]
close $channel
foreach clock {clk axi_clk} {
    set start [string first "pin(\"$clock\")" $library]
    set text [string range $library $start [string first "pin(" $library [expr {$start + 1}]]]
    set latencies [regexp -all -inline {values\("([-0-9.]+)"\)} $text]
    set values [lmap {all value} $latencies {set value}]
    puts [format "Insertion delay of %s in the model: %.3f to %.3f ns (min and max clock tree path)" \
        $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
# The latency table is the clock report's only one with seven columns
if {[file exists $build_dir/final/clock.rpt]} {
    puts "Block clock report, latency at register clock pins (clock, corner, registers, min, mean, max, skew):"
    set channel [open $build_dir/final/clock.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] in {clk axi_clk} && [lindex $line 1] eq $corner && [llength $line] == 7} {
            puts "  $line"
        }
    }
    close $channel
}

# Compare by interface
# Each reset port meets a maximum delay to its synchroniser in the block, which names pins that the abstract
# hides, so the model's arc for it is a plain setup check and is listed without a comparison.
set interfaces {
    "symbol inputs" clk {sym_valid sym_i* sym_q* sym_tag*}
    "symbol ready" clk {sym_ready}
    "report outputs" clk {rpt_valid rpt_data*}
    "report ready" clk {rpt_ready}
    "AXI inputs" axi_clk {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready
        s_axil_arvalid s_axil_araddr* s_axil_rready}
    "AXI outputs" axi_clk {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid
        s_axil_rdata* s_axil_rresp*}
    "scan inputs" clk {scan_in*}
    "scan outputs" clk {scan_out*}
    "scan controls" clk {scan_en scan_mode}
    "resets" - {rst_n axi_rst_n}
}

proc number {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc worst {values index side} {
    set numbers [lmap value $values {
        set figure [lindex $value $index]
        if {![number $figure]} continue
        set figure
    }]
    if {[llength $numbers] == 0} {
        return "-"
    }
    return [format "%.3f" [tcl::mathfunc::$side {*}$numbers]]
}

puts ""
puts "Port timing at $corner with the hand-off SDC without drivers (ns), model / block"
set header [format "%-15s %-7s %5s  %-15s  %-15s  %-15s  %-15s  %s" interface clock ports "setup slack" \
    "hold slack" "latest output" "earliest output" "model optimistic by"]
puts $header
set optimism {}
foreach {interface clock patterns} $interfaces {
    set names {}
    foreach pattern $patterns {
        foreach name [dict keys $model] {
            if {[string match $pattern $name] && $name ni $names} {
                lappend names $name
            }
        }
    }
    set model_values [lmap name $names {lrange [dict get $model $name] 1 end}]
    set block_values [lmap name $names {lrange [dict get $block $name] 1 end}]
    set columns {}
    foreach {index side} {0 min 1 min 2 max 3 min} {
        lappend columns "[worst $model_values $index $side] / [worst $block_values $index $side]"
    }

    # Optimism: the model's setup or hold slack above the block's at the same port
    set setup_over 0.0
    set hold_over 0.0
    foreach model_value $model_values block_value $block_values {
        lassign $model_value model_setup model_hold
        lassign $block_value block_setup block_hold
        if {[number $model_setup] && [number $block_setup]} {
            set setup_over [expr {max($setup_over, $model_setup - $block_setup)}]
        }
        if {[number $model_hold] && [number $block_hold]} {
            set hold_over [expr {max($hold_over, $model_hold - $block_hold)}]
        }
    }
    set verdict [format "setup %.3f, hold %.3f" $setup_over $hold_over]
    if {$interface eq "resets"} {
        set verdict "not compared"
    } else {
        dict set optimism $interface [list $setup_over $hold_over]
    }
    puts [format "%-15s %-7s %5d  %-15s  %-15s  %-15s  %-15s  %s" $interface $clock [llength $names] {*}$columns \
        $verdict]
}
set setup_worst [tcl::mathfunc::max {*}[lmap {name values} $optimism {lindex $values 0}]]
set hold_worst [tcl::mathfunc::max {*}[lmap {name values} $optimism {lindex $values 1}]]
puts [format "The model is optimistic against the block by up to %.3f ns in setup and %.3f ns in hold at $corner" \
    $setup_worst $hold_worst]

# Hand-off SDC against the project's, both with drivers as sign-off times the block, on the final netlist
# The hand-off delays count from the same register arrivals as the project's reference pins, so every slack must
# agree to within the rounding of the arrivals.
set handoff [block_figures handoff]
set project [block_figures project]
set tolerance 0.001
puts ""
puts "Port slack at $corner on the final netlist with drivers (ns), hand-off SDC / project SDC"
puts [format "%-15s %-7s %5s  %-17s  %-17s  %s" interface clock ports "setup slack" "hold slack" \
    "largest difference"]
set apart 0.0
foreach {interface clock patterns} $interfaces {
    set names {}
    foreach pattern $patterns {
        foreach name [dict keys $project] {
            if {[string match $pattern $name] && $name ni $names} {
                lappend names $name
            }
        }
    }
    set largest {setup 0.0 hold 0.0}
    foreach name $names {
        foreach index {1 2} check {setup hold} {
            set ours [lindex [dict get $handoff $name] $index]
            set theirs [lindex [dict get $project $name] $index]
            if {[number $ours] != [number $theirs]} {
                miss "port $name: $check slack $ours with the hand-off SDC, $theirs with the project's"
                continue
            }
            if {![number $ours]} {
                continue
            }
            set difference [expr {$ours - $theirs}]
            if {abs($difference) > $tolerance} {
                miss "port $name: $check slack $ours with the hand-off SDC, $theirs with the project's"
            }
            if {abs($difference) > abs([dict get $largest $check])} {
                dict set largest $check $difference
            }
            set apart [expr {max($apart, abs($difference))}]
        }
    }
    set handoff_values [lmap name $names {lrange [dict get $handoff $name] 1 end}]
    set project_values [lmap name $names {lrange [dict get $project $name] 1 end}]
    set columns {}
    foreach index {0 1} {
        lappend columns "[worst $handoff_values $index min] / [worst $project_values $index min]"
    }
    puts [format "%-15s %-7s %5d  %-17s  %-17s  setup %.4f, hold %.4f" $interface $clock [llength $names] \
        {*}$columns [dict get $largest setup] [dict get $largest hold]]
}
puts [format "The hand-off SDC gives the project's port slacks to within %.4f ns at $corner" $apart]

# Verdict on pins, arcs and the hand-off SDC
if {[llength $misses] > 0} {
    puts "read_views: FAIL at $corner, [llength $misses] misses"
    exit 1
}
puts "read_views: PASS at $corner, every port has a pin in the abstract and arcs in the timing model, and the\
    hand-off SDC reads on its own and gives the project's port slacks"
