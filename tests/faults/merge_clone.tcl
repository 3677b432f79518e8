# Deliberate test fault: one register clone merged back

source flow/settings.tcl
foreach library $slow_libraries {
    read_liberty $library
}
read_db $::env(CHECK_DATABASE)
source flow/fanout.tcl
set block [ord::get_db_block]

# Pick the first clone, by name, whose loads added to its register's exceed the limit
set clones {}
foreach inst [$block getInsts] {
    if {[regexp {_clone[0-9]+$} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        lappend clones [$inst getName]
    }
}
set loads 0
foreach name [lsort $clones] {
    set clone [$block findInst $name]
    set register [$block findInst [regsub {_clone[0-9]+$} $name ""]]
    if {$register eq "NULL"} {
        continue
    }
    set clone_net [[$clone findITerm Q] getNet]
    set register_net [[$register findITerm Q] getNet]
    set loads [expr {[llength [tree_loads $clone_net 0]] + [llength [tree_loads $register_net 0]]}]
    if {$loads > $register_fanout_limit} {
        break
    }
}
if {$loads <= $register_fanout_limit} {
    error "no clone found to merge"
}

# Move the clone's loads to its register and remove the clone
set clone_name [$clone getName]
foreach iterm [$clone_net getITerms] {
    if {[$iterm getInst] ne $clone} {
        $iterm disconnect
        $iterm connect $register_net
    }
}
odb::dbInst_destroy $clone
odb::dbNet_destroy $clone_net
puts "Merged $clone_name into [$register getName]: $loads loads"
write_db $::env(FAULT_DATABASE)
