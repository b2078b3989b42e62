foreach name {SCAN_ENABLE_TOP SCAN_ENABLE_NETLISTS SCAN_ENABLE_LIBS SCAN_ENABLE_SDC SCAN_ENABLE_MODE SCAN_ENABLE_CORNER
              SCAN_ENABLE_BUDGET SCAN_ENABLE_PORT SCAN_ENABLE_CLOCK SCAN_ENABLE_CELLS SCAN_ENABLE_PIN SCAN_ENABLE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set folder $::env(SCAN_ENABLE_OUT)
set port_name $::env(SCAN_ENABLE_PORT)
set clock_name $::env(SCAN_ENABLE_CLOCK)
foreach path [concat $::env(SCAN_ENABLE_NETLISTS) $::env(SCAN_ENABLE_LIBS) $::env(SCAN_ENABLE_SDC)] {
    if {![file readable $path]} {
        error "missing file $path"
    }
}

# LIBRARIES AND NETLISTS
foreach lib $::env(SCAN_ENABLE_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(SCAN_ENABLE_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(SCAN_ENABLE_TOP)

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
# Pairs of instance path and SPEF file, "-" standing for the top.
set parasitics_used {}
foreach {path spef} $::env(SCAN_ENABLE_PARASITICS) {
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
if {![llength $parasitics_used]} {
    error "no parasitics given"
}

# CONSTRAINTS
# The scan mode of the constraints, read as flat timing reads it: the port
# delays count from the mean clock arrival at the top's own registers.
set ::env(SIGNOFF_MODE) $::env(SCAN_ENABLE_MODE)
set ::clock_tree_built 1
set partition_instances [lmap cell [get_cells -quiet -filter is_hierarchical==1 *] {get_full_name $cell}]
rename ::all_registers ::flat_all_registers
proc ::all_registers {args} {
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
read_sdc $::env(SCAN_ENABLE_SDC)
set outside [at_mean_arrival $clock_name]
set mean [mean_clock_arrival $clock_name]
rename ::all_registers {}
rename ::flat_all_registers ::all_registers

# Typical-only macros take 10% derates, as in flat timing.
set macro_cells [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram_256x64}]
if {[llength $macro_cells]} {
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
}

# SCAN ENABLE
# The mode holds the port constant. It is freed here and changes the budget before the
# next rising edge of the scan clock, both for setup and for hold. With half a period as
# the budget that is the falling edge, the only time that the tester's rule leaves.
set port [get_ports $port_name]
if {[llength $port] != 1} {
    error "no port $port_name"
}
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
    error "no clock $clock_name in mode $::env(SCAN_ENABLE_MODE)"
}
set period [get_property $clock period]
set budget $::env(SCAN_ENABLE_BUDGET)
set change [expr {$period - $budget}]
unset_case_analysis $port
set_input_delay {*}$outside -max $change $port
set_input_delay {*}$outside -min $change $port

# PINS
set pins {}
foreach pattern $::env(SCAN_ENABLE_CELLS) {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $::env(SCAN_ENABLE_PIN)"]
        if {[llength $pin] != 1} {
            error "[get_full_name $cell] ([get_property $cell ref_name]) has no pin $::env(SCAN_ENABLE_PIN)"
        }
        lappend pins $pin
    }
}
if {![llength $pins]} {
    error "no cell matches $::env(SCAN_ENABLE_CELLS)"
}

set result [open $folder/result.txt w]
puts $result "corner $::env(SCAN_ENABLE_CORNER)"
puts $result "mode $::env(SCAN_ENABLE_MODE)"
puts $result "netlists [join $::env(SCAN_ENABLE_NETLISTS) { }]"
puts $result "parasitics [join $parasitics_used { }]"
puts $result [format "period_ps %.1f" $period]
puts $result [format "budget_ps %.1f" $budget]
set at [lsearch -exact $outside -reference_pin]
if {$at < 0} {
    error "no reference register for $clock_name"
}
puts $result [format "port_reference %s %.1f" [get_full_name [lindex $outside $at+1]] $mean]
puts $result [format "launch %s %s %s %s" [get_property $port arrival_max_rise] [get_property $port arrival_max_fall] \
    [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]
foreach start [get_fanin -to $pins -startpoints_only -flat] {
    puts $result "startpoint [get_full_name $start]"
}
foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    puts $result [format "pin %s %s %s %s %s %s %s %s %s" [get_full_name $pin] [get_property $cell ref_name] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] \
        [get_property $pin slew_max] [get_property $pin slack_max] [get_property $pin slack_min]]
}
puts $result "end"
close $result

# REPORTS
report_checks -from $port -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $folder/setup.rpt
report_checks -from $port -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $folder/hold.rpt
