# Meghna-SFD parasitic extraction

# Extraction rewrites the routed wires of the database that it reads, so it runs in a session of its own.
# EXTRACT_DATABASE names the routed database and EXTRACT_SPEF the SPEF's path without its extension.
source [file join [file dirname [info script]] settings.tcl]
read_db $::env(EXTRACT_DATABASE)
set spef $::env(EXTRACT_SPEF)
file mkdir [file dirname $spef]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $spef.spef

# One copy a corner, with sign-off's capacitance scale for that corner in its header: 1.12 at slow, 1.0 at
# typical and 0.88 at fast
foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "1,20s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef.spef > $spef.$corner.spef
}
puts "Wrote $spef.spef and a copy for each corner"
