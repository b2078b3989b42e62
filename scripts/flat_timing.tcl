set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set folder $::env(FLAT_OUT)
set result_file $folder/result.txt

foreach name {FLAT_TOP FLAT_NETLISTS FLAT_LIBS FLAT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach path [concat $::env(FLAT_NETLISTS) $::env(FLAT_LIBS) $::env(FLAT_SDC)] {
    if {![file readable $path]} {
        error "missing file $path"
    }
}

# LIBRARIES AND NETLISTS
# Each partition is read as its netlist, never as its timing view, so that
# its instances become levels of one hierarchy under the top.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Every leaf must be a library cell, or a part of the design would go untimed.
# Taps, fillers and decaps have no function and no view.
set missing {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        lappend missing $master
    }
}
set missing [lsort -unique $missing]
if {[llength $missing]} {
    error "cells without a library view: [join [lrange $missing 0 9] {, }]"
}

# PARASITICS
# FLAT_PARASITICS lists pairs of instance path and SPEF file, with "-" for
# the top. An empty list times the netlists by their pin loads alone.
set parasitics_used {}
set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : {}}]
foreach {path spef} $parasitics {
    if {![file readable $spef]} {
        error "missing parasitics $spef"
    }
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
    lappend parasitics_used "$path=$spef"
}

# CONSTRAINTS
# The routed layout has its clock trees, so the clocks are propagated there.
# Before routing they are ideal.
set ::env(SIGNOFF_MODE) $mode
if {[llength $parasitics_used]} {
    set ::clock_tree_built 1
}

# The top's own sign-off counts its port delays from the mean clock arrival at
# the top's registers, with the partitions as macros. Flat, the constraints'
# helper would take in the partitions' registers too, so all_registers leaves
# them out while the constraints are read.
set partition_instances [lmap cell [get_cells -quiet -filter is_hierarchical==1 *] {get_full_name $cell}]
set register_queries 0
rename ::all_registers ::flat_all_registers
proc ::all_registers {args} {
    incr ::register_queries
    set own {}
    foreach object [::flat_all_registers {*}$args] {
        set name [get_full_name $object]
        set inside 0
        foreach instance $::partition_instances {
            if {[string match "$instance/*" $name]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend own $object
        }
    }
    return $own
}
read_sdc $::env(FLAT_SDC)

# PORT REFERENCES
set port_references {}
if {[llength $parasitics_used]} {
    if {[info commands at_mean_arrival] eq "" || $register_queries == 0} {
        error "the constraints did not count port delays from the registers' clock arrival through all_registers"
    }
    foreach clock [get_clocks *] {
        set words [at_mean_arrival [get_name $clock]]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "no reference register for [get_name $clock]"
        }
        set pin [lindex $words $at+1]
        lappend port_references [format "%s %s %.1f" [get_name $clock] [get_full_name $pin] \
            [mean_clock_arrival [get_name $clock]]]
    }
}
rename ::all_registers {}
rename ::flat_all_registers ::all_registers

# The SRAM macros have a typical view only and take 10% derates. The
# partitions' constraints set them, and the top's do not, because at the top
# the macros sit inside the partition views.
set macro_cells [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram_256x64}]
if {[llength $macro_cells]} {
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
}

# CHECKS
# Setup is judged at the slow corner, hold at both.
if {$corner eq "SS"} {
    set checks {setup hold}
} else {
    set checks {hold}
}

# UNCONSTRAINED ENDPOINTS
# Each is written with what feeds it: the load count of an input port, or the
# startpoints in the fan-in of a pin.
check_setup -verbose -unconstrained_endpoints > $folder/unconstrained.txt
set unconstrained -1
set endpoints {}
set stream [open $folder/unconstrained.txt]
set lines [split [read $stream] "\n"]
close $stream
foreach line $lines {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
        set unconstrained $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend endpoints $name
    } elseif {[string trim $line] ne ""} {
        error "unparsed line in $folder/unconstrained.txt: $line"
    }
}
if {$unconstrained < 0} {
    if {[llength $endpoints]} {
        error "endpoints without a count in $folder/unconstrained.txt"
    }
    set unconstrained 0
} elseif {$unconstrained != [llength $endpoints]} {
    error "$folder/unconstrained.txt counts $unconstrained endpoints and names [llength $endpoints]"
}

# An endpoint that check_setup counts because no clock reaches it may still be bounded
# by a path delay (the reset ports' set_max_delay in the scan modes). Such an endpoint is
# constrained: it is written with its worst slack and judged by it, not counted.
set endpoint_lines {}
set bounded_lines {}
set counted_endpoints {}
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set bounded [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $bounded] && ![[lindex $bounded 0] is_unconstrained]} {
            set slack [expr {1e12 * [[lindex $bounded 0] slack]}]
            lappend bounded_lines [format "%s %.1f" $name $slack]
            continue
        }
    }
    lappend counted_endpoints $name
}
set unconstrained [llength $counted_endpoints]
foreach name $counted_endpoints {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        if {[get_property $port direction] eq "input"} {
            set net [get_nets -quiet -of_objects $port]
            set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
            lappend endpoint_lines "endpoint $name loads $loads"
        } else {
            lappend endpoint_lines "endpoint $name output"
        }
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "unconstrained endpoint $name is neither a port nor one pin"
    }
    set sources [lsort [lmap object [get_fanin -to $pin -startpoints_only -flat] {get_full_name $object}]]
    lappend endpoint_lines "endpoint $name from [join $sources ,]"
}

set result [open $result_file w]
puts $result "mode $mode"
puts $result "corner $corner"
puts $result "netlists [join $::env(FLAT_NETLISTS) { }]"
if {[llength $parasitics_used]} {
    puts $result "parasitics [join $parasitics_used { }]"
} else {
    puts $result "parasitics none"
}
puts $result "clocks [expr {[llength $parasitics_used] ? {propagated} : {ideal}}]"
puts $result "cells [llength [get_cells -hierarchical *]]"
foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set slack [worst_slack -$side]
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1 > $folder/$check.rpt
    puts $result [format "%s_slack_ps %.1f" $check $slack]
    puts $result [format "%s_tns_ps %.1f" $check [total_negative_slack -$side]]
}
foreach line $port_references {
    puts $result "port_reference $line"
}
puts $result "unconstrained_endpoints $unconstrained"
foreach line $endpoint_lines {
    puts $result $line
}
foreach line $bounded_lines {
    puts $result "bounded $line"
}
# Every input port without a load, whether check_setup names it or not: such an input
# is no endpoint, and the list of allowed endpoints must name each one.
foreach port [all_inputs] {
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
        puts $result "unread [get_full_name $port]"
    }
}
puts $result "end"
close $result

# A caller's further reports, in the same session and with the same constraints.
if {[info exists ::env(FLAT_EXTRA_REPORT)] && $::env(FLAT_EXTRA_REPORT) ne ""} {
    source $::env(FLAT_EXTRA_REPORT)
}
