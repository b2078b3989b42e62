source [file join [file dirname [info script]] common.tcl]

set netlist [required_env HANDOFF_NETLIST]

read_db [required_env HANDOFF_SOURCE]/final.odb

# PHYSICAL CELLS
# Fillers, taps and decaps have no signal pin and no timing, so they are left out.
set physical {}
foreach master [lsort -unique [lmap inst [[block] getInsts] { $inst getMaster }]] {
    set signals 0
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical [$master getName]
    }
}
puts "left out: [join $physical {, }]"

write_verilog -remove_cells $physical $netlist
puts "wrote $netlist"
