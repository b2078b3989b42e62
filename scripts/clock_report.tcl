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

proc info_line {name detail} {
    set line [format "%-4s  %-3s %-26s %s" INFO $::corner $name $detail]
    puts $::report $line
    puts $line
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

# BAD INPUT
# CLOCK_REPORT_DEBUG_DISCONNECT names instance pins (INSTANCE/PIN) that this session takes
# off their nets before it reads the constraints and parasitics, such as a port register's
# clock pin, to show that a register without a clock arrival fails the report. The
# database is not written.
set disconnected {}
foreach name [optional_env CLOCK_REPORT_DEBUG_DISCONNECT ""] {
    set slash [string last / $name]
    set inst [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
        error "CLOCK_REPORT_DEBUG_DISCONNECT: no instance for $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "CLOCK_REPORT_DEBUG_DISCONNECT: no connected pin $name"
    }
    $iterm disconnect
    lappend disconnected $name
}

read_sdc [required_env SDC]
set_wire_values
read_spef $parasitics
set report [open $report_file w]
foreach name $disconnected {
    puts $report "DEBUG $corner $name taken off its net"
}

# DEBUG
# CLOCK_REPORT_DEBUG_CUT names pins whose timing arcs this session cuts (set_disable_timing),
# such as a macro gate's GCLK, to show that a macro without a clock arrival or without
# launch or capture registers fails the report. The database is not changed.
foreach name [optional_env CLOCK_REPORT_DEBUG_CUT ""] {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        error "CLOCK_REPORT_DEBUG_CUT: no pin $name"
    }
    set_disable_timing $pins
    puts $report "DEBUG $corner timing arcs of $name cut"
}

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

# PORT REGISTERS
# Two sets of registers (macros and partitions left out), by cell name.
#
# The timed set is the one that sign-off's port register window takes: registers with a
# setup or recovery check on a path from an input port that no path delay exception
# bounds, and registers that start paths into output ports with an output delay. Their
# insertion enters the port budgets. Clock ports are left out.
#
# The netlist set holds every register that the netlist leads from an input port or to an
# output port other than the clock ports, whatever the constraints say of the path: the
# reset synchronizers that the reset ports clear, under a bound that ignores clock
# latency, and the scan flops that the test ports reach are in it. It is what every
# register on a port path must be clocked in, and what a register without a clock still
# belongs to, where the timer drops it from the timed set.
proc level_registers {} {
    set names [dict create]
    foreach cell [all_registers -cells] {
        set inst [[block] findInst [get_full_name $cell]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            dict set names [get_full_name $cell] 1
        }
    }
    return $names
}

proc clock_port_names {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

proc is_test_port {name} {
    foreach pattern $::clock_report_test_ports {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Ports matching the patterns, inputs and outputs, clock ports left out. With test 0 the
# test ports of the settings are left out too, with 1 only they are kept, with any all.
proc data_ports {patterns test} {
    set clock_ports [clock_port_names]
    set inputs {}
    set outputs {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            set name [get_full_name $port]
            if {$name in $clock_ports || ($test ne "any" && [is_test_port $name] != $test)} {
                continue
            }
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            } elseif {[get_property $port direction] eq "output"} {
                lappend outputs $port
            }
        }
    }
    return [list $inputs $outputs]
}

proc netlist_port_registers {registers patterns test} {
    lassign [data_ports $patterns $test] inputs outputs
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
    set found {}
    foreach name [lsort -unique $names] {
        if {[dict exists $registers $name]} {
            lappend found $name
        }
    }
    return $found
}

proc timed_port_registers {registers} {
    lassign [data_ports * any] inputs outputs
    set names {}
    if {[llength $inputs]} {
        foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 \
                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
                lappend names [get_full_name [[[$end target_clk_path] pin] instance]]
            }
        }
    }
    set delayed {}
    if {[llength $outputs]} {
        foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 10000000 \
                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {[$end is_output_delay]} {
                lappend delayed [$end pin]
            }
        }
    }
    if {[llength $delayed]} {
        foreach cell [get_fanin -to $delayed -startpoints_only -only_cells] {
            lappend names [get_full_name $cell]
        }
    }
    set found {}
    foreach name [lsort -unique $names] {
        if {[dict exists $registers $name]} {
            lappend found $name
        }
    }
    return $found
}

# The reported clock of each register, with its arrival, early, late and midway: the first
# of the reported clocks that reaches its clock pin on either edge with a finite arrival.
proc clocked_registers {clocks} {
    set clocked [dict create]
    foreach clock $clocks {
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set name [get_full_name [$pin instance]]
            if {[dict exists $clocked $name]} {
                continue
            }
            set arrival [pin_arrival $pin]
            if {$arrival ne ""} {
                dict set clocked $name [concat $clock $arrival]
            }
        }
    }
    return $clocked
}

# Registers among names without a finite arrival of a reported clock.
proc unclocked {clocked names} {
    set missing {}
    foreach name $names {
        if {![dict exists $clocked $name]} {
            lappend missing $name
        }
    }
    return $missing
}

# One FAIL line for each register named, up to 20, then their count.
proc unclocked_results {check missing clocks} {
    foreach name [lrange $missing 0 19] {
        result $check 0 "no finite arrival of [join $clocks { or }] at the clock pin of $name"
    }
    if {[llength $missing] > 20} {
        result $check 0 "[expr {[llength $missing] - 20}] more registers without a clock arrival"
    }
}

proc pin_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {![string is double -strict $value] || [string match -nocase *inf* $value] || abs($value) > 1e20} {
            return {}
        }
    }
    return [list $early $late [expr {($early + $late) / 2}]]
}

# CLOCKS
# The APB registers stand at the top alone, so apb_clk is reported there as well. The
# port register figure and the east outputs below are those of the first clock; a port
# register of another reported clock needs only its arrival.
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
# Every register of either set must have a finite arrival of a reported clock. The figure
# against the window takes the timed set's registers of the first clock, as sign-off's
# window does; the INFO line gives the other registers of the netlist set.
set first_clock [lindex $clocks 0]
set registers [level_registers]
set clocked [clocked_registers $clocks]
set timed_names [timed_port_registers $registers]
set netlist_names [netlist_port_registers $registers * 0]
set test_names [netlist_port_registers $registers * 1]
set missing [unclocked $clocked [lsort -unique [concat $timed_names $netlist_names $test_names]]]
unclocked_results "port registers" $missing $clocks
set port_names {}
set other_clock 0
foreach name $timed_names {
    if {![dict exists $clocked $name]} {
        continue
    }
    if {[lindex [dict get $clocked $name] 0] eq $first_clock} {
        lappend port_names $name
    } else {
        incr other_clock
    }
}
if {[llength $port_names] == 0} {
    result "port registers" 0 "no register of $first_clock on a timed port path"
} else {
    set worst 0.0
    set worst_name ""
    foreach name $port_names {
        set gap [expr {abs([lindex [dict get $clocked $name] 3] - $mean)}]
        if {$gap > $worst} {
            set worst $gap
            set worst_name $name
        }
    }
    result "port registers" [expr {$worst <= $port_register_limit}] \
        [format "%d registers of %s, farthest %.1f ps from the mean (%s), limit %.1f" \
            [llength $port_names] $first_clock $worst $worst_name $port_register_limit]
}
set untimed [lsort [lmap name $netlist_names { if {$name in $timed_names} continue; set name }]]
set test_only [lmap name $test_names { if {$name in $timed_names || $name in $netlist_names} continue; set name }]
set untimed_text [expr {[llength $untimed] && [llength $untimed] <= 8 ? " ([join $untimed {, }])" : ""}]
info_line "port paths" [format "%d registers timed from or to a port, %d of them of other clocks; %d more on port paths in the netlist with no such timed path%s; %d more reached only from test ports; %d without a clock arrival" \
    [llength $timed_names] $other_clock [llength $untimed] $untimed_text [llength $test_only] [llength $missing]]

# EAST OUTPUT REGISTERS
# Their insertion is given to the chip, which balances its capture registers against it,
# so it is reported without a limit. The report fails if it finds no register behind
# the east outputs or one without a finite arrival of the first clock.
if {$design eq $top_level} {
    set east_names [netlist_port_registers $registers $east_output_ports any]
    set east_missing {}
    foreach name $east_names {
        if {![dict exists $clocked $name] || [lindex [dict get $clocked $name] 0] ne $first_clock} {
            lappend east_missing $name
        }
    }
    if {[llength $east_names] == 0} {
        result "east insertion" 0 "no register drives $east_output_ports"
    } elseif {[llength $east_missing]} {
        unclocked_results "east insertion" $east_missing [list $first_clock]
    } else {
        set east_arrivals [dict create]
        foreach name $east_names {
            dict set east_arrivals $name [lrange [dict get $clocked $name] 1 3]
        }
        lassign [spread $east_arrivals $east_names] low high east_mean
        set latest -1e12
        set latest_name ""
        foreach name $east_names {
            set late [lindex [dict get $east_arrivals $name] 1]
            if {$late > $latest} {
                set latest $late
                set latest_name $name
            }
        }
        info_line "east insertion" [format "%d registers, %.1f to %.1f ps, mean %.1f, %+.1f to %+.1f ps from the mean of all registers, latest late arrival %.1f ps (%s)" \
            [llength $east_names] $low $high $east_mean [expr {$low - $mean}] [expr {$high - $mean}] $latest $latest_name]
    }
}

# SRAM CLOCK ARRIVAL
# Each SRAM macro's clock arrival, midway between early and late as for the registers,
# against the registers that launch into its ce_in, we_in, addr_in and wd_in and those
# that capture from its rd_out, all of the first clock. The macro gate in each wrapper
# drives the pin alone, and the specification has the macro clocked at about the arrival
# of these registers. No limit is set on the differences: a macro fails only without a
# clock arrival at its pin or without a launch or a capture register.
set sram_masters {fakeram7_128x64 fakeram_256x64}

# Registers among the cells found, and the count of the other cells (ports, macros).
proc register_group {arrivals cells} {
    set names {}
    set others 0
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $arrivals $name]} {
            lappend names $name
        } else {
            incr others
        }
    }
    return [list [lsort -unique $names] $others]
}

proc sram_group {macro kind arrivals middle names others} {
    if {[llength $names] == 0} {
        info_line $macro [format "%-7s no register" $kind]
        return
    }
    lassign [spread $arrivals $names] low high group_mean
    set other_text [expr {$others ? ", $others other startpoints" : ""}]
    if {$kind eq "capture"} {
        set other_text [expr {$others ? ", $others other endpoints" : ""}]
    }
    info_line $macro [format "%-7s %4d registers %.1f / %.1f / %.1f ps, pin minus these %+.1f / %+.1f / %+.1f%s" \
        $kind [llength $names] $low $group_mean $high \
        [expr {$middle - $low}] [expr {$middle - $group_mean}] [expr {$middle - $high}] $other_text]
}

set srams {}
foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        lappend srams $inst
    }
}
if {[llength $srams] == 0} {
    info_line "sram clock arrival" "no SRAM macro in this level"
} else {
    info_line "sram clock arrival" "$corner, midway early to late; launch and capture: min / mean / max, pin minus min / mean / max"
    set sram_problems {}
    set by_name [dict create]
    foreach inst $srams {
        dict set by_name [$inst getName] $inst
    }
    foreach macro [lsort [dict keys $by_name]] {
        set inst [dict get $by_name $macro]
        set cell [get_cells $macro]
        set clock_pins [get_pins -of_objects $cell -filter "is_clock==1"]
        set arrival {}
        if {[llength $clock_pins] == 1} {
            set arrival [pin_arrival [lindex $clock_pins 0]]
        }
        set inputs [get_pins [list $macro/ce_in $macro/we_in $macro/addr_in* $macro/wd_in*]]
        lassign [register_group $arrivals [get_fanin -to $inputs -startpoints_only -only_cells]] launch launch_others
        lassign [register_group $arrivals [get_fanout -from [get_pins $macro/rd_out*] -endpoints_only -only_cells]] \
            capture capture_others
        if {[llength $clock_pins] != 1} {
            info_line $macro "[llength $clock_pins] clock pins, [[$inst getMaster] getName]"
            lappend sram_problems "$macro has [llength $clock_pins] clock pins"
            continue
        }
        set pin_name [get_full_name [lindex $clock_pins 0]]
        if {$arrival eq ""} {
            info_line $macro "clock pin [file tail $pin_name] has no clock arrival, [[$inst getMaster] getName]"
            info_line $macro [format "launch  %4d registers, capture %4d registers" [llength $launch] [llength $capture]]
            lappend sram_problems "no clock arrival at $pin_name"
        } else {
            lassign $arrival early late middle
            info_line $macro [format "clock pin %s %.1f ps (early %.1f, late %.1f), %s" \
                [file tail $pin_name] $middle $early $late [[$inst getMaster] getName]]
            sram_group $macro launch $arrivals $middle $launch $launch_others
            sram_group $macro capture $arrivals $middle $capture $capture_others
        }
        if {[llength $launch] == 0} {
            lappend sram_problems "no register launches into $macro"
        }
        if {[llength $capture] == 0} {
            lappend sram_problems "no register captures from $macro"
        }
    }
    if {[llength $sram_problems] == 0} {
        result "sram clock arrival" 1 "[llength $srams] macros, each with a clock arrival and launch and capture registers"
    }
    foreach problem $sram_problems {
        result "sram clock arrival" 0 $problem
    }
}

puts $report "$passed passed, $failed failed"
close $report
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
