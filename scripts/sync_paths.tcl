# The resolution paths are timed in the functional mode at the slow corner only.
if {$mode eq "func" && $corner eq "SS"} {
    proc cell_pin {cell name} {
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq $name} {
                return $pin
            }
        }
        return {}
    }

    # STAGES BY NAME
    # The registers of sync_2ff and reset_sync keep their names. The tie cells beside a
    # stage take its name with a suffix, so only clocked cells count.
    set second_stages {}
    foreach cell [get_cells -quiet {*.data_out$* *.sync_rst_n$*}] {
        if {![llength [cell_pin $cell CLK]]} {
            continue
        }
        regexp {^(.*)\.(data_out|sync_rst_n)\$} [get_full_name $cell] -> prefix
        dict lappend second_stages $prefix $cell
    }

    set sync_stream [open $folder/sync_paths.txt w]
    set sync_report $folder/sync_paths.rpt
    close [open $sync_report w]
    set sync_count 0
    foreach first [get_cells -quiet {*.stage1$*}] {
        if {![llength [cell_pin $first CLK]]} {
            continue
        }
        regexp {^(.*)\.stage1\$} [get_full_name $first] -> prefix
        if {![dict exists $second_stages $prefix] || [llength [dict get $second_stages $prefix]] != 1} {
            error "synchronizer $prefix has no single second stage"
        }
        set second [dict get $second_stages $prefix]
        set clock_pin [cell_pin $first CLK]
        set output_pin [cell_pin $first QN]
        set data_pin [cell_pin $second D]
        if {![llength $clock_pin] || ![llength $output_pin] || ![llength $data_pin]} {
            error "synchronizer $prefix lacks CLK or QN at its first stage, or D at its second"
        }

        # RESOLUTION PATH
        set ends [find_timing_paths -from $clock_pin -to $data_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
            error "no constrained path from [get_full_name $clock_pin] to [get_full_name $data_pin]"
        }
        set end [lindex $ends 0]
        set clock [get_property $end endpoint_clock]
        set output_arrival {}
        foreach point [get_property $end points] {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $output_pin]} {
                set output_arrival [get_property $point arrival]
            }
        }
        if {$output_arrival eq {}} {
            error "the path from $prefix's first stage does not pass its QN"
        }
        set clock_arrival [get_property $clock_pin arrival_max_rise]
        report_checks -from $clock_pin -to $data_pin -path_delay max -format full_clock_expanded \
            -fields {slew cap input_pins} -digits 1 >> $sync_report

        # FIRST STAGE CONDITIONS
        set slews {}
        foreach name {D RESETN} {
            set pin [cell_pin $first $name]
            if {[llength $pin]} {
                lappend slews "slew_${name}_ps [format %.1f [get_property $pin slew_max]]"
            }
        }
        puts $sync_stream [format "synchronizer %s first %s second %s clock %s period_ps %.1f slack_ps %.1f clock_to_output_ps %.1f clock_slew_ps %.1f load_ff %.3f %s" \
            $prefix [get_property $first ref_name] [get_property $second ref_name] [get_name $clock] \
            [get_property $clock period] [expr {1e12 * [$end slack]}] [expr {$output_arrival - $clock_arrival}] \
            [get_property $clock_pin slew_max] [get_property [get_nets -of_objects $output_pin] capacitance] \
            [join $slews { }]]
        incr sync_count
    }
    puts $sync_stream "end $sync_count"
    close $sync_stream
}
