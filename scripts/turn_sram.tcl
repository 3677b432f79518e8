# Floorplan check fault: one SRAM turned

source flow/settings.tcl
read_db $::env(CHECK_DATABASE)

# Turn the SRAM of bank 2 so that its pins face the north core edge
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp $sram_bank_pattern [$inst getName] -> bank] && $bank == 2} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        puts "Turned [$inst getName] to R180"
    }
}
write_db $::env(FAULT_DATABASE)
