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
read_sdc [required_env SDC]
set_wire_values
read_spef $parasitics
set report [open $report_file w]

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
# Their insertion is given to the chip, which balances its capture registers against it,
# so it is reported without a limit. The report fails only if the registers or their
# arrivals are not found.
if {$design eq $top_level} {
    set east_names [port_registers $arrivals $east_output_ports]
    if {[llength $east_names] == 0} {
        result "east insertion" 0 "no register drives $east_output_ports"
    } else {
        lassign [spread $arrivals $east_names] low high east_mean
        set latest -1e12
        set latest_name ""
        foreach name $east_names {
            set late [lindex [dict get $arrivals $name] 1]
            if {$late > $latest} {
                set latest $late
                set latest_name $name
            }
        }
        set finite 1
        foreach value [list $low $high $latest] {
            if {![string is double -strict $value] || !(abs($value) < 1e6)} {
                set finite 0
            }
        }
        if {!$finite} {
            result "east insertion" 0 "no finite clock arrival at the registers of $east_output_ports"
        } else {
            info_line "east insertion" [format "%d registers, %.1f to %.1f ps, mean %.1f, %+.1f to %+.1f ps from the mean of all registers, latest late arrival %.1f ps (%s)" \
                [llength $east_names] $low $high $east_mean [expr {$low - $mean}] [expr {$high - $mean}] $latest $latest_name]
        }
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
