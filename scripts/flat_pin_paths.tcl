# WORST PATHS TO NAMED PINS
# Sourced at the end of a flat timing session. For each pin of FLAT_PIN_PATHS, each
# check of the corner and each launching clock, the worst path is written with what
# bounds it: a clock check, a path delay, or nothing (unconstrained). A pin that is not
# found stops the session.
if {![info exists ::env(FLAT_PIN_PATHS)] || [string trim $::env(FLAT_PIN_PATHS)] eq ""} {
    error "FLAT_PIN_PATHS is not set"
}

set pin_report $folder/pin_paths.rpt
set pin_stream [open $folder/pin_paths.txt w]
close [open $pin_report w]
foreach name $::env(FLAT_PIN_PATHS) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "pin $name is not one pin of the design"
    }
    set name [get_full_name $pin]
    foreach check $checks {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        foreach clock [all_clocks] {
            set ends [find_timing_paths -from $clock -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
                -unconstrained]
            if {![llength $ends]} {
                puts $pin_stream "path $name $check [get_name $clock] none - -"
                continue
            }
            set end [lindex $ends 0]
            if {[$end is_unconstrained]} {
                set kind unconstrained
            } elseif {[$end is_path_delay]} {
                set kind path_delay
            } elseif {[$end is_check]} {
                set kind check
            } else {
                set kind other
            }
            set start [get_full_name [get_property $end startpoint]]
            set slack [expr {$kind eq "unconstrained" ? "-" : [format %.1f [expr {1e12 * [$end slack]}]]}]
            puts $pin_stream "path $name $check [get_name $clock] $kind $slack $start"
            report_checks -from $clock -to $pin -path_delay $side -unconstrained -format full_clock_expanded \
                -fields {slew cap input_pins} -digits 1 >> $pin_report
        }
    }
}
close $pin_stream
