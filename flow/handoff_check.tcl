source [file join [file dirname [info script]] common.tcl]

set folder [required_env HANDOFF_FOLDER]
set mode [required_env HANDOFF_MODE]
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

# Signal pins as {name direction} in name order.
proc pin_list {pairs} {
    return [lsort -index 0 $pairs]
}

# NETLIST AND PARASITICS
read_libraries
read_physical_libraries
read_verilog $folder/$design.v
link_design $design
set ports {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]]]
    }
}
set ports [pin_list $ports]
puts "netlist: [llength $ports] signal ports, [llength [[block] getInsts]] instances"

# A driver whose net has no load, such as an unused adder carry, has no wire and no
# parasitics, so only drivers with loads must be annotated.
read_spef $folder/${design}_SS.spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] == 0} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
puts "drivers without a load and without parasitics: $unloaded"
verdict [expr {[regexp {Found \d+ unannotated} $annotation] && [llength $missing] == 0}] \
    "SPEF annotates every driver with a load ([llength $missing] left[expr {[llength $missing] ? {: } : {}}][join [lrange $missing 0 9] {, }])"

# CONSTRAINTS OF THE MODE
read_sdc $folder/${design}_$mode.sdc
set clocks [lmap clock [all_clocks] { get_name $clock }]
verdict [expr {[llength $clocks] > 0}] "$mode constraints define clocks [join $clocks {, }]"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "%s at SS: setup worst slack %.1f ps, hold worst slack %.1f ps" $mode $setup $hold]
verdict [expr {$setup > -1e6 && $hold > -1e6}] "$mode constraints time the netlist"

# ABSTRACT
read_lef $folder/$design.lef
set master [[ord::get_db] findMaster $design]
set lef_pins {}
if {$master ne "NULL"} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [list [$mterm getName] [string tolower [$mterm getIoType]]]
        }
    }
}
set lef_pins [pin_list $lef_pins]
verdict [expr {$lef_pins eq $ports}] "LEF macro $design has the netlist's [llength $ports] ports, with their directions"
puts [format "LEF size %.3f x %.3f um" [microns [$master getWidth]] [microns [$master getHeight]]]

# TIMING MODELS
foreach corner {SS FF} {
    read_liberty $folder/${design}_$corner.lib
    set cell [get_lib_cells ${design}_$corner/$design]
    set lib_pins {}
    foreach pin [get_lib_pins ${design}_$corner/$design/*] {
        lappend lib_pins [list [get_name $pin] [get_property $pin direction]]
    }
    set lib_pins [pin_list $lib_pins]
    verdict [expr {[lmap pin $lib_pins { lindex $pin 0 }] eq [lmap pin $ports { lindex $pin 0 }]}] \
        "Liberty cell $design at $corner has the netlist's [llength $ports] ports"
    puts "Liberty $corner: [llength [get_timing_edges -of_objects $cell]] timing arc sets"
}

puts "$design $mode: $failures failures"
if {$failures > 0} {
    error "$failures handoff checks failed"
}
