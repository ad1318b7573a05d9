# =============================================================================
# flat_netlist.tcl
# Flat gate netlist of a routed database
# =============================================================================
# Usage: openroad -exit flat_netlist.tcl with FLAT_DB and FLAT_OUT (a folder)
# in the environment.

read_db $::env(FLAT_DB)

# The hierarchical netlist that OpenROAD writes can leave a module output
# with no driver where the flow removed a feedthrough buffer, so the
# hierarchy is dropped by a round trip through DEF, which holds flat nets.
if {[[ord::get_db] hasHierarchy]} {
    write_def $::env(FLAT_OUT)/flat.def
    odb::dbChip_destroy [[ord::get_db] getChip]
    [ord::get_db] setHierarchy 0
    read_def $::env(FLAT_OUT)/flat.def
}

# Fillers, decaps and taps have no signal pins and no Liberty function
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}

write_verilog -remove_cells $physical $::env(FLAT_OUT)/flat.v
puts "flat_netlist: [llength [[ord::get_db_block] getInsts]] instances, [llength $physical] physical masters left out"
