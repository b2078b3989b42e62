set kind $::env(HANDOFF_KIND)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_OUT)
set top $::env(HANDOFF_TOP)
set ports_file $folder/ports.txt
file delete -force $ports_file
if {$kind ni {flat model}} {
    error "HANDOFF_KIND must be flat or model, not $kind"
}

# PORT FIGURES
# The worst setup and hold slack through each port of the top, INF where no path is timed.
proc write_ports {stream} {
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        set object [get_ports $port]
        set slacks {}
        foreach side {slack_max slack_min} {
            set value [get_property $object $side]
            if {$value eq "INF" || $value eq "-INF" || ![string is double -strict $value] || abs($value) > 1e6} {
                lappend slacks none
            } else {
                lappend slacks [format %.2f $value]
            }
        }
        puts $stream "port $port [get_property $object direction] [join $slacks]"
    }
}

if {$kind eq "flat"} {
    # FLAT DESIGN
    # The project's flat timing session, with its constraints and port references, is
    # loaded as it stands, and the ports are read from it afterwards.
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_OUT) $folder
    set ::env(FLAT_TOP) $top
    source [file join [file dirname [info script]] flat_timing.tcl]

    set stream [open $ports_file w]
    puts $stream "kind flat"
    puts $stream "mode $mode"
    puts $stream "corner $corner"
    # The constraints count each budget from the reference register's clock pin, early
    # for the minimum delays and late for the maximum ones.
    foreach line $port_references {
        lassign $line clock pin mean
        set early [get_property [get_pins $pin] arrival_min_rise]
        set late [get_property [get_pins $pin] arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no clock arrival at the reference $pin of $clock"
        }
        puts $stream [format "reference %s %.2f %.2f %s" $clock $early $late $pin]
    }
    write_ports $stream
    puts $stream "end"
    close $stream
    exit 0
}

# MODEL OF THE TOP
foreach name {HANDOFF_BUDGETS HANDOFF_TECH_LEFS HANDOFF_LEF HANDOFF_LIBS HANDOFF_LIBERTY HANDOFF_WRAPPER HANDOFF_REFERENCES} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
}
set budget_file $::env(HANDOFF_BUDGETS)
foreach path [concat $budget_file $::env(HANDOFF_TECH_LEFS) $::env(HANDOFF_LEF) $::env(HANDOFF_LIBS) $::env(HANDOFF_LIBERTY) $::env(HANDOFF_WRAPPER)] {
    if {![file readable $path]} {
        error "missing file $path"
    }
}

# BUDGETS
# Written by scripts/handoff_timing.py from the level's limits and budgets: the clocks of
# the mode with their ports, periods and uncertainties, the driver and the load of every
# port, and each budgeted port with its clock and its delays outside the level.
set clocks {}
set budgets {}
set stream [open $budget_file]
set lines [split [read $stream] "\n"]
close $stream
foreach line $lines {
    if {[string trim $line] eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        clock {lappend clocks [lrange $line 1 end]}
        driver {set driver_cell [lindex $line 1]}
        load {set load [lindex $line 1]}
        port {lappend budgets [lrange $line 1 end]}
        default {error "unparsed line in $budget_file: $line"}
    }
}
if {![llength $clocks] || ![llength $budgets] || ![info exists driver_cell] || ![info exists load]} {
    error "$budget_file lacks clocks, ports, the driver or the load"
}

set stream [open $ports_file w]
puts $stream "kind model"
puts $stream "mode $mode"
puts $stream "corner $corner"

# ABSTRACT
foreach lef $::env(HANDOFF_TECH_LEFS) {
    read_lef $lef
}
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "$::env(HANDOFF_LEF) holds no macro $top"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts $stream [format "lef_outline %s %.3f %.3f" [$master getType] \
    [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
foreach terminal [$master getMTerms] {
    puts $stream "lef_pin [$terminal getName] [string tolower [$terminal getIoType]] [string tolower [$terminal getSigType]]"
}

# TIMING MODEL
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_liberty $::env(HANDOFF_LIBERTY)
foreach pin [get_lib_pins $top/*] {
    puts $stream "lib_pin [get_name $pin] [get_property $pin direction]"
}

# The chip's side is a wrapper with one instance of the level, every pin on a port of
# its own name.
read_verilog $::env(HANDOFF_WRAPPER)
link_design chip

# CONSTRAINTS
# Every clock is propagated, so that the model's own arcs give the insertion behind each
# clock pin. With ideal clocks the timer takes the model's earliest or latest tree path
# off every check, which is neither the registers' mean nor what the flat design sees.
# The budgets count from the clock arrival at the register that the flat constraints
# take for the mean, early and late, which a virtual clock of the same period carries.
set references $::env(HANDOFF_REFERENCES)
foreach clock $clocks {
    lassign $clock name clock_port period setup_uncertainty hold_uncertainty
    if {![dict exists $references $name] || [llength [dict get $references $name]] != 3} {
        error "no reference arrival given for $name"
    }
    create_clock -name $name -period $period [get_ports $clock_port]
    set_propagated_clock [get_clocks $name]
    create_clock -name ${name}_outside -period $period
    lassign [dict get $references $name] early late pin
    set_clock_latency -min $early [get_clocks ${name}_outside]
    set_clock_latency -max $late [get_clocks ${name}_outside]
    puts $stream [format "reference %s %.2f %.2f %s" $name $early $late $pin]
}
foreach clock $clocks {
    lassign $clock name clock_port period setup_uncertainty hold_uncertainty
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks [list $name ${name}_outside]]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks [list $name ${name}_outside]]
}
set driver_pins [get_lib_pins -quiet -of_objects [get_lib_cells */$driver_cell] -filter "direction == output"]
if {[llength $driver_pins] != 1} {
    error "the driver $driver_cell has no single output"
}
set_driving_cell -lib_cell $driver_cell -pin [get_name [lindex $driver_pins 0]] [all_inputs]
set_load $load [all_outputs]
foreach budget $budgets {
    lassign $budget name direction clock maximum minimum
    set port [get_ports $name]
    if {[llength $port] != 1} {
        error "the wrapper has no port $name"
    }
    if {$direction eq "input"} {
        set_input_delay -clock ${clock}_outside -max $maximum $port
        set_input_delay -clock ${clock}_outside -min $minimum $port
    } else {
        set_output_delay -clock ${clock}_outside -max $maximum $port
        set_output_delay -clock ${clock}_outside -min $minimum $port
    }
}

write_ports $stream
puts $stream "end"
close $stream
