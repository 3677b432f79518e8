# Deliberate test fault: one SRAM clock delayed

source flow/settings.tcl
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Find the SRAM of bank 2 and its clock net
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp $sram_bank_pattern [$inst getName] -> bank] && $bank == 2} {
        set sram $inst
    }
}
set clock_pin [$sram findITerm A_CLK]
set net [$clock_pin getNet]

# Insert two delay cells before the SRAM clock pin
# They sit unlegalized on the pin's driver, which is enough for timing.
foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
        set driver_box [[$term getInst] getBBox]
    }
}
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set i 0} {$i < 2} {incr i} {
    set cell [odb::dbInst_create $block $master "sram_clock_fault_delay$i"]
    $cell setLocation [$driver_box xMin] [$driver_box yMin]
    $cell setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "sram_clock_fault_net$i"]
    $clock_pin disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $delayed
    $clock_pin connect $delayed
    set net $delayed
}
puts "Delayed the clock of [$sram getName] by two sg13g2_dlygate4sd3_1"
write_db $::env(FAULT_DATABASE)
