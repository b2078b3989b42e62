set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl

set corner [required_env CORNER]
set report_file [optional_env CLOCK_REPORT $results/clock_report_$corner.txt]
set database [optional_env CLOCK_DATABASE $results/10_final.odb]
set parasitics [optional_env CLOCK_PARASITICS $results/final.spef]
set passed 0
set failed 0

proc result {name ok detail} {
    set line [format "%-4s  %-3s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $::corner $name $detail]
    puts $::report $line
    puts $line
    if {$ok} {
        incr ::passed
    } else {
        incr ::failed
    }
}

# ROUTED LEVEL AT ONE CORNER
# A session with several corners would mix their clock arrivals.
foreach path [list $database $parasitics] {
    if {![file exists $path]} {
        error "missing $path"
    }
}
# The functional mode holds the test clock off, so that a pin's arrival is that of the
# core clock alone.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_libraries
read_db $database
read_sdc [required_env SDC]
set_wire_values
read_spef $parasitics
set report [open $report_file w]

# Clock arrival at each register clock pin, midway between early and late, as the port
# budgets count it. Macros and their pins are left out.
proc register_arrivals {clock} {
    set arrivals [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
        set inst [[block] findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            error "no clock arrival at [get_full_name $pin]"
        }
        dict set arrivals [get_full_name [$pin instance]] [list $early $late [expr {($early + $late) / 2}]]
    }
    return $arrivals
}

proc spread {arrivals names} {
    set low 1e12
    set high -1e12
    set sum 0.0
    foreach name $names {
        set middle [lindex [dict get $arrivals $name] 2]
        set low [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
        set sum [expr {$sum + $middle}]
    }
    return [list $low $high [expr {$sum / [llength $names]}]]
}

# Registers whose data come from an input port or go to an output port, each through
# nothing but buffers at the partition boundary.
proc port_registers {arrivals patterns} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inputs {}
    set outputs {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_full_name $port] in $clock_ports} {
                continue
            }
            set test_port 0
            foreach test_pattern $::clock_report_test_ports {
                if {[string match $test_pattern [get_full_name $port]]} {
                    set test_port 1
                }
            }
            if {$test_port} {
                continue
            }
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            } elseif {[get_property $port direction] eq "output"} {
                lappend outputs $port
            }
        }
    }
    set names {}
    if {[llength $inputs]} {
        foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
            lappend names [get_full_name $cell]
        }
    }
    if {[llength $outputs]} {
        foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
            lappend names [get_full_name $cell]
        }
    }
    set registers {}
    foreach name [lsort -unique $names] {
        if {[dict exists $arrivals $name]} {
            lappend registers $name
        }
    }
    return $registers
}

# CLOCKS
# The APB registers stand at the top alone, so apb_clk is reported there as well. The
# port registers and the east outputs below are those of the first clock.
set clocks $report_clocks($design)
if {$design eq $top_level && "apb_clk" ni $clocks} {
    lappend clocks apb_clk
}
set limit $clock_skew_limit($corner)
foreach clock $clocks {
    set clock_arrivals [register_arrivals $clock]
    if {[dict size $clock_arrivals] == 0} {
        error "no register of $clock"
    }
    lassign [spread $clock_arrivals [dict keys $clock_arrivals]] low high clock_mean
    result "$clock skew" [expr {$high - $low <= $limit}] \
        [format "%d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f, limit %.1f" \
            [dict size $clock_arrivals] $low $high $clock_mean [expr {$high - $low}] $limit]
    if {$clock eq [lindex $clocks 0]} {
        set arrivals $clock_arrivals
        set mean $clock_mean
    }
}

# REGISTERS ON PORT PATHS
set port_names [port_registers $arrivals *]
if {[llength $port_names] == 0} {
    result "port registers" 0 "no register on a port path"
} else {
    set worst 0.0
    set worst_name ""
    foreach name $port_names {
        set gap [expr {abs([lindex [dict get $arrivals $name] 2] - $mean)}]
        if {$gap > $worst} {
            set worst $gap
            set worst_name $name
        }
    }
    result "port registers" [expr {$worst <= $port_register_limit}] \
        [format "%d registers, farthest %.1f ps from the mean (%s), limit %.1f" \
            [llength $port_names] $worst $worst_name $port_register_limit]
}

# EAST OUTPUT REGISTERS
# Their insertion, test mux included, must leave the output budget its clock to output
# and wire.
if {$design eq $top_level && $corner eq "SS"} {
    set east_names [port_registers $arrivals $east_output_ports]
    if {[llength $east_names] == 0} {
        result "east insertion" 0 "no register drives $east_output_ports"
    } else {
        set latest 0.0
        set latest_name ""
        foreach name $east_names {
            set late [lindex [dict get $arrivals $name] 1]
            if {$late > $latest} {
                set latest $late
                set latest_name $name
            }
        }
        result "east insertion" [expr {$latest <= $east_insertion_limit}] \
            [format "%d registers, latest %.1f ps (%s), limit %.1f" \
                [llength $east_names] $latest $latest_name $east_insertion_limit]
    }
}

puts $report "$passed passed, $failed failed"
close $report
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
