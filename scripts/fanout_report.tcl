# Register fanout report

source flow/settings.tcl
set database build/final/meghna_sfd.odb
if {[info exists ::env(REPORT_DATABASE)]} {
    set database $::env(REPORT_DATABASE)
}
if {![file exists $database]} {
    puts "fanout: FAIL, no database $database"
    exit 1
}

# Load the design
puts "Reading $database"
foreach library $slow_libraries {
    read_liberty $library
}
read_db $database
source flow/fanout.tcl

# Loads of every flop and SRAM output
# Clock gates are left out, because they drive the clock trees.
puts "Counting loads through buffers and inverters"
set flop_outputs {}
set sram_outputs {}
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master getName] eq $clock_gate} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set tree_cells {}
        set port_cells {}
        set loads [tree_loads [$iterm getNet] 0]
        set row [list [llength $loads] [llength [lsort -unique $tree_cells]] [$iterm getName]]
        if {[$master isBlock]} {
            lappend sram_outputs $row
        } else {
            lappend flop_outputs $row
        }
    }
}
if {[llength $flop_outputs] == 0} {
    puts "fanout: FAIL, no register found in $database"
    exit 1
}

# Worst register outputs
set flop_outputs [lsort -integer -decreasing -index 0 [lsort -index 2 $flop_outputs]]
puts ""
puts "Register outputs with the most loads (limit $register_fanout_limit)"
puts [format "%6s  %8s  %s" loads buffers output]
foreach row [lrange $flop_outputs 0 19] {
    lassign $row loads cells name
    puts [format "%6d  %8d  %s" $loads $cells $name]
}

# SRAM outputs, the largest of each SRAM
puts ""
puts "SRAM outputs, the largest of each SRAM"
puts [format "%6s  %8s  %s" loads buffers output]
set largest {}
foreach row [lsort -integer -decreasing -index 0 [lsort -index 2 $sram_outputs]] {
    set name [lindex $row 2]
    set sram [string range $name 0 [string last / $name]-1]
    if {![dict exists $largest $sram]} {
        dict set largest $sram $row
        lassign $row loads cells name
        puts [format "%6d  %8d  %s" $loads $cells $name]
    }
}

# Count against the limit
set over 0
foreach row $flop_outputs {
    if {[lindex $row 0] > $register_fanout_limit} {
        incr over
    }
}
set sram_over 0
foreach row $sram_outputs {
    if {[lindex $row 0] > $register_fanout_limit} {
        incr sram_over
    }
}
set worst [lindex $flop_outputs 0 0]
set sram_worst [expr {[llength $sram_outputs] ? [lindex [lsort -integer -decreasing -index 0 $sram_outputs] 0 0] : 0}]
puts ""
puts "Register outputs: [llength $flop_outputs], over the limit: $over, largest: $worst loads"
puts "SRAM outputs: [llength $sram_outputs], over the limit: $sram_over, largest: $sram_worst loads"
if {$over > 0 || $sram_over > 0} {
    puts "fanout: FAIL, $over of [llength $flop_outputs] register outputs and $sram_over of [llength $sram_outputs]\
        SRAM outputs over $register_fanout_limit loads, largest [expr {max($worst, $sram_worst)}], in $database"
    exit 1
}
puts "fanout: PASS, [llength $flop_outputs] register and [llength $sram_outputs] SRAM outputs within\
    $register_fanout_limit loads, largest $worst, in $database"
