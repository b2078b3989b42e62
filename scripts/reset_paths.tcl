foreach lib $env(PATHS_LIBS) {
    read_liberty $lib
}
read_verilog $env(PATHS_NETLIST)
link_design $env(PATHS_TOP)

set mode $env(PATHS_MODE)
set ::env(SIGNOFF_MODE) $mode
read_sdc $env(PATHS_SDC)
set functional [expr {$mode in {func mbist}}]

set report [open $env(PATHS_REPORT) w]
proc note {text} {
    puts $::report $text
    puts $text
}

# Endpoints of every path from or to OBJECTS, constrained or not, as {pin role slack}.
proc path_ends {side objects} {
    set ends {}
    foreach path_end [find_timing_paths $side $objects -unconstrained -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} {
            set slack unconstrained
        } else {
            set slack [format %.1f [expr {1e12 * [$path_end slack]}]]
        }
        lappend ends [list [get_full_name [$path_end pin]] [$path_end check_role] $slack]
    }
    return $ends
}

set failures 0

# RESET PORTS
# With test_mode at 0 only the clears of the reset synchronizers and the three handshake
# outputs, through their raw gates, may be reached. In every mode each path must be bounded.
set ends [lsort -index 0 [path_ends -from [get_ports {core_rst_n apb_rst_n}]]]
set clears 0
set gates 0
set others {}
set unbounded 0
foreach end $ends {
    lassign $end pin role slack
    if {[regexp {^u_clock_reset\.u_(core_reset|apb_reset|west_gate|east_gate)_sync\.[^/]+/RESETN$} $pin]} {
        incr clears
    } elseif {$pin in {gram_ready inv_valid apb_pready}} {
        incr gates
    } else {
        lappend others $end
    }
    if {$slack eq "unconstrained"} {
        incr unbounded
    }
}
note "$mode: [llength $ends] endpoints from core_rst_n and apb_rst_n, $clears synchronizer clears, $gates handshake outputs, [llength $others] others, $unbounded unbounded"
set shown [expr {$functional ? [concat [lrange $others 0 7] [lrange $ends 0 7]] : [lrange $ends 0 7]}]
foreach end [lsort -unique $shown] {
    note "    [join $end { }]"
}
if {$functional && [llength $others] > 0} {
    note "FAIL $mode: the raw resets reach [llength $others] endpoints besides the synchronizer clears and handshake outputs"
    incr failures
}
if {$unbounded > 0} {
    note "FAIL $mode: $unbounded paths from the reset ports are unbounded"
    incr failures
}

# UNSELECTED CLOCKS
# A probe clock on each clock port that test_mode deselects must clock no register. The
# timer may end such a clock at the mux's own input pin, which is no register.
set probes [expr {$functional ? {scan_clk} : {core_clk apb_clk}}]
foreach port $probes {
    create_clock -name probe_$port -period 1000 -add [get_ports $port]
    set at_mux 0
    set beyond {}
    foreach end [concat [path_ends -from [get_clocks probe_$port]] [path_ends -to [get_clocks probe_$port]]] {
        if {[regexp {^u_clock_reset\.u_(core|apb)_clock_mux\.u_and_or/} [lindex $end 0]]} {
            incr at_mux
        } else {
            lappend beyond $end
        }
    }
    note "$mode: a probe clock on $port reaches [llength $beyond] paths beyond its test clock mux, and $at_mux end at a mux input"
    if {[llength $beyond] > 0} {
        note "FAIL $mode: $port reaches registers through its test clock mux, first [lindex $beyond 0]"
        incr failures
    }
}

close $report
if {$failures > 0} {
    error "$failures reset and clock path checks failed in $mode"
}
puts "reset and clock path checks of $mode passed"
