# Sourced by flat_timing.tcl through FLAT_EXTRA_REPORT, in the same session and with
# the same constraints. Writes every setup endpoint with negative slack, with the
# startpoint of its worst path, into failing_setup.tsv of the session's folder, for
# scripts/endpoint_classes.py. Only the slow corner times setup, so other corners
# write nothing.
if {$corner eq "SS"} {
    set stream [open $folder/failing_setup.tsv w]
    puts $stream "slack_ps\tstartpoint\tendpoint\tstart_clock\tend_clock"
    set count 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max 0.0 -sort_by_slack] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set start_clock [get_property $path_end startpoint_clock]
        set end_clock [get_property $path_end endpoint_clock]
        puts $stream [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path_end slack] \
            [get_full_name $start] [get_full_name $end] \
            [expr {[llength $start_clock] ? [get_name $start_clock] : "-"}] \
            [expr {[llength $end_clock] ? [get_name $end_clock] : "-"}]]
        incr count
    }
    puts $stream "end\t$count"
    close $stream
}
