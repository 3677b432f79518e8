# Meghna-SFD scan flop replacement

source flow/open.tcl
open_design $build_dir/floorplan/floorplan.odb
set block [ord::get_db_block]

# Replace every flop by its scan twin
# This runs before the power grid, because scan_replace fails on IHP once the grid is built.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Connect the scan enable; the scan inputs are stitched by placement
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop} {
        [$inst findITerm SCE] connect $scan_enable
        incr flops
    }
}

# Every register must now be a scan flop, a clock gate or an SRAM
set others {}
foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    if {$master ni [list $scan_flop $clock_gate $sram_master]} {
        lappend others "[get_full_name $cell] ($master)"
    }
}
if {[llength $others] > 0} {
    error "Registers without a scan twin: [join [lrange $others 0 9] {, }]"
}
puts "Scan flops: $flops"

save_stage scan
