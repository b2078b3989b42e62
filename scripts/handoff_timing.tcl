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
foreach name {HANDOFF_BUDGETS HANDOFF_RESETS HANDOFF_FREED} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

# BUDGETS
# Written by scripts/handoff_timing.py from the level's limits and budgets: the clocks of
# the mode with their ports, periods and uncertainties, the driver and the load of every
# port, and each budgeted port with its clock, its delays outside the level and the clock
# edge they count from.
set budget_file $::env(HANDOFF_BUDGETS)
if {![file readable $budget_file]} {
    error "missing file $budget_file"
}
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
set clock_uncertainty [dict create]
foreach clock $clocks {
    dict set clock_uncertainty [lindex $clock 0] [lindex $clock 3]
}

# The reset ports bounded by path delays in this mode (for the model one entry for each
# bound and endpoint that flat timing gives a port: the port, the bound, and registers or
# the output), and the ports that the mode holds constant but that are
# timed freed, each as port, clock, maximum and minimum delay.
set resets $::env(HANDOFF_RESETS)
set freed $::env(HANDOFF_FREED)

# PORT FIGURES
# The worst setup and hold slack through each port of the top, INF where no path is timed.
proc port_slacks {object} {
    set slacks {}
    foreach side {slack_max slack_min} {
        set value [get_property $object $side]
        if {$value eq "INF" || $value eq "-INF" || ![string is double -strict $value] || abs($value) > 1e6} {
            lappend slacks none
        } else {
            lappend slacks [format %.2f $value]
        }
    }
    return $slacks
}

proc write_ports {stream} {
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        set object [get_ports $port]
        puts $stream "port $port [get_property $object direction] [join [port_slacks $object]]"
    }
}

# A freed port's case analysis is lifted where the session holds it, and its budget is set
# after every other figure is written, since the mode's other paths change with it.
proc write_freed {stream entries delay_command held} {
    foreach entry $entries {
        lassign $entry port clock maximum minimum
        set object [get_ports $port]
        if {[llength $object] != 1} {
            error "no port $port to free"
        }
        if {$held} {
            unset_case_analysis $object
        }
        {*}$delay_command $clock -max $maximum $object
        {*}$delay_command $clock -min $minimum $object
    }
    foreach entry $entries {
        set object [get_ports [lindex $entry 0]]
        puts $stream "freed [lindex $entry 0] [get_property $object direction] [join [port_slacks $object]]"
    }
}

if {$kind eq "flat"} {
    if {![info exists ::env(HANDOFF_MACROS)] || [string trim $::env(HANDOFF_MACROS)] eq ""} {
        error "HANDOFF_MACROS is not set"
    }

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
    # for the minimum delays and late for the maximum ones, and from the falling edge's
    # arrival there for a budget against that edge, written as latency after the edge.
    set reference_pins [dict create]
    foreach line $port_references {
        lassign $line clock pin mean
        set early [get_property [get_pins $pin] arrival_min_rise]
        set late [get_property [get_pins $pin] arrival_max_rise]
        set early_fall [get_property [get_pins $pin] arrival_min_fall]
        set late_fall [get_property [get_pins $pin] arrival_max_fall]
        set waveform [[get_clocks $clock] waveform]
        foreach value [list $early $late $early_fall $late_fall] {
            if {![string is double -strict $value]} {
                error "no clock arrival at the reference $pin of $clock"
            }
        }
        if {[llength $waveform] != 2 || [lindex $waveform 0] != 0} {
            error "$clock has the waveform {$waveform}, not one rising edge at 0 and one falling edge"
        }
        set fall_edge [expr {1e12 * [lindex $waveform 1]}]
        puts $stream [format "reference %s %.2f %.2f %s" $clock $early $late $pin]
        puts $stream [format "reference_fall %s %.2f %.2f" $clock [expr {$early_fall - $fall_edge}] [expr {$late_fall - $fall_edge}]]
        dict set reference_pins $clock $pin
    }
    write_ports $stream

    # MACROS ON PORT PATHS
    # The pins of every macro on the worst path through each budgeted port, either way.
    set macro_cells $::env(HANDOFF_MACROS)
    foreach budget $budgets {
        lassign $budget name direction
        set object [get_ports $name]
        set way [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set pins {}
            foreach end [find_timing_paths $way $object -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} {
                    continue
                }
                foreach point [$end points] {
                    set cell [get_cells -quiet -of_objects [$point pin]]
                    if {[llength $cell] && [get_property $cell ref_name] in $macro_cells} {
                        lappend pins [get_full_name [$point pin]]
                    }
                }
            }
            if {[llength $pins]} {
                puts $stream "macro $name $side [join [lsort -unique $pins] ,]"
            }
        }
    }

    # RESET BOUNDS
    # A reset port has no clocked budget in this mode. The constraints bound it by path
    # delays that ignore the clock latency at their endpoints, one bound or more, each with
    # endpoints of its own. Each bound is written once for the registers it reaches and
    # once for each output. A timing model cannot carry such a bound at a register, because
    # its checks count the latency inside the level, so the registers' figure is written
    # twice: as sign-off times it, and with the capture clock's arrival and setup
    # uncertainty counted, as the model session times it. An output keeps the sign-off
    # figure, since the model's arc to it holds no clock.
    foreach port $resets {
        set object [get_ports $port]
        if {[llength $object] != 1} {
            error "no reset port $port"
        }
        set limit 100000
        set ends [find_timing_paths -from $object -path_delay max -group_path_count $limit -endpoint_path_count 1]
        if {[llength $ends] >= $limit} {
            error "$port reaches $limit endpoints or more"
        }
        set found [dict create]
        foreach end $ends {
            if {[$end is_unconstrained]} {
                continue
            }
            set endpoint [get_full_name [$end pin]]
            if {![$end is_path_delay]} {
                error "$port reaches $endpoint on a path that no path delay bounds"
            }
            set bound [format %.1f [expr {1e12 * [$end target_clk_time]}]]
            set output [llength [get_ports -quiet $endpoint]]
            if {$output && $endpoint eq "registers"} {
                error "$port reaches an output named registers"
            }
            set key [list $bound [expr {$output ? $endpoint : "registers"}]]
            if {![dict exists $found $key]} {
                dict set found $key [dict create count 0 worst {} counted {}]
            }
            dict with found $key {
                incr count
            }
            set clock_path [$end target_clk_path]
            if {$clock_path eq "NULL" || [$end target_clk] eq "NULL"} {
                error "$port reaches $endpoint without a capture clock"
            }
            set clock [get_name [$end target_clk]]
            if {![dict exists $clock_uncertainty $clock]} {
                error "$port reaches $endpoint, captured by $clock, which the mode's budgets lack"
            }
            set slack [expr {1e12 * [$end slack]}]
            set counted_slack $slack
            if {!$output} {
                set counted_slack [expr {$slack + 1e12 * [$clock_path arrival] - [dict get $clock_uncertainty $clock]}]
            }
            dict with found $key {
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set worst [list $slack $endpoint]
                }
                if {![llength $counted] || $counted_slack < [lindex $counted 0]} {
                    set counted [list $counted_slack $endpoint]
                }
            }
        }
        if {![dict size $found]} {
            error "$port reaches no endpoint under a path delay in $mode"
        }
        # The model's checks at the reset pin cannot tell one register bound from another.
        set register_bounds [lmap key [dict keys $found] {
            if {[lindex $key 1] ne "registers"} continue
            lindex $key 0
        }]
        if {[llength $register_bounds] > 1} {
            error "$port reaches registers under the path delay bounds {$register_bounds} in $mode, which a model cannot tell apart"
        }
        foreach key [lsort -index 0 -real [lsort -index 1 [dict keys $found]]] {
            dict with found $key {
                puts $stream [format "reset %s %s %s %d %.2f %s %.2f %s" $port {*}$key $count {*}$worst {*}$counted]
            }
        }
    }

    # The freed ports count from the reference of their clock, as the constraints do.
    set reference_delay {apply {{references clock args} {
        set_input_delay -clock [get_clocks $clock] -reference_pin [get_pins [dict get $references $clock]] {*}$args
    }}}
    write_freed $stream $freed [list {*}$reference_delay $reference_pins] 1
    puts $stream "end"
    close $stream
    exit 0
}

# MODEL OF THE TOP
foreach name {HANDOFF_TECH_LEFS HANDOFF_LEF HANDOFF_LIBS HANDOFF_LIBERTY HANDOFF_WRAPPER HANDOFF_REFERENCES HANDOFF_RESET_OUTPUTS} {
    if {![info exists ::env($name)] || ($name ne "HANDOFF_RESET_OUTPUTS" && [string trim $::env($name)] eq "")} {
        error "$name is not set"
    }
}
foreach path [concat $::env(HANDOFF_TECH_LEFS) $::env(HANDOFF_LEF) $::env(HANDOFF_LIBS) $::env(HANDOFF_LIBERTY) $::env(HANDOFF_WRAPPER)] {
    if {![file readable $path]} {
        error "missing file $path"
    }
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
    if {![dict exists $references $name] || [llength [dict get $references $name]] != 5} {
        error "no reference arrival given for $name"
    }
    create_clock -name $name -period $period [get_ports $clock_port]
    set_propagated_clock [get_clocks $name]
    create_clock -name ${name}_outside -period $period
    lassign [dict get $references $name] early late pin early_fall late_fall
    set_clock_latency -rise -min $early [get_clocks ${name}_outside]
    set_clock_latency -rise -max $late [get_clocks ${name}_outside]
    set_clock_latency -fall -min $early_fall [get_clocks ${name}_outside]
    set_clock_latency -fall -max $late_fall [get_clocks ${name}_outside]
    puts $stream [format "reference %s %.2f %.2f %s" $name $early $late $pin]
    puts $stream [format "reference_fall %s %.2f %.2f" $name $early_fall $late_fall]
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
# A budget counts from the rising edge of its clock, or from the falling edge where the
# budgets say fall.
foreach budget $budgets {
    lassign $budget name direction clock maximum minimum edge
    set port [get_ports $name]
    if {[llength $port] != 1} {
        error "the wrapper has no port $name"
    }
    if {$edge ni {rise fall}} {
        error "the budget of $name counts from the edge '$edge', not rise or fall"
    }
    set edge_option [expr {$edge eq "fall" ? "-clock_fall" : ""}]
    if {$direction eq "input"} {
        set_input_delay -clock ${clock}_outside {*}$edge_option -max $maximum $port
        set_input_delay -clock ${clock}_outside {*}$edge_option -min $minimum $port
    } else {
        set_output_delay -clock ${clock}_outside {*}$edge_option -max $maximum $port
        set_output_delay -clock ${clock}_outside {*}$edge_option -min $minimum $port
    }
}

# RESET BOUNDS
# Each reset takes the bounds that flat timing gives it, each to its own endpoints: to the
# checks at its own pin where a bound reaches registers, counting the clock latency as the
# model's arcs do, and to its arc to each output without it, as in sign-off. Those outputs
# take their budget of the mode. The bounds are set before the port figures are written,
# since flat timing counts them in the figures of those outputs.
foreach entry $::env(HANDOFF_RESET_OUTPUTS) {
    lassign $entry name clock maximum minimum
    set_output_delay -clock ${clock}_outside -max $maximum [get_ports $name]
    set_output_delay -clock ${clock}_outside -min $minimum [get_ports $name]
}
proc reset_target {name target} {
    if {$target eq "registers"} {
        set object [get_pins -quiet u_engine/$name]
    } else {
        set object [get_ports -quiet $target]
        if {[llength $object] == 1 && [get_property $object direction] ne "output"} {
            set object {}
        }
    }
    if {[llength $object] != 1} {
        error "the wrapper has no reset pin $name or no output $target"
    }
    return $object
}
foreach entry $resets {
    lassign $entry name bound target
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
        error "the wrapper has no reset port $name"
    }
    set_false_path -hold -from $port
    if {$target eq "registers"} {
        set_max_delay $bound -from $port -to [reset_target $name $target]
    } else {
        set_max_delay $bound -ignore_clock_latency -from $port -to [reset_target $name $target]
    }
}

write_ports $stream

# The model's checks against a clock that the mode holds still stand, unclocked, under the
# path delay, where flat timing has none, so a check at the pin counts only with a clock.
foreach entry $resets {
    lassign $entry name bound target
    set ends [find_timing_paths -from [get_ports $name] -to [reset_target $name $target] -path_delay max \
        -group_path_count 100 -endpoint_path_count 100]
    if {$target eq "registers"} {
        set slacks [lmap end $ends {
            if {[$end target_clk] eq "NULL"} continue
            $end slack
        }]
    } else {
        set slacks [lmap end $ends {$end slack}]
    }
    set slacks [lsort -real $slacks]
    puts $stream [format "reset %s %s %s %s" $name $bound $target \
        [expr {[llength $slacks] ? [format %.2f [expr {1e12 * [lindex $slacks 0]}]] : "none"}]]
}

write_freed $stream $freed {apply {{clock args} {set_input_delay -clock ${clock}_outside {*}$args}}} 0
puts $stream "end"
close $stream
