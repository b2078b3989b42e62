source [file join [file dirname [info script]] common.tcl]

set ::sdc_edge_limit [expr {$design in $edge_limit_at_route}]
load_stage_corners 7_cts {SS FF}

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow of the real tracks. Gcells
# over the adjusted capacity alone are counted in the summary.
foreach {layer_name adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer_name $adjustment
}
file delete -force $results/route_congestion.rpt
global_route -verbose -congestion_report_file $results/route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# repair_design runs only where a slew, capacitance or fanout limit is missed. Called on a
# clean design, the router's repair also buffers long nets for sharper edges, which no limit
# asks for: at the top that took about 2,600 buffers and cost 80 ps of setup.
estimate_parasitics -global_routing
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts "limits missed on global routes: $limit_misses"
if {$limit_misses > 0} {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
file delete -force $results/route_congestion.rpt
global_route -end_incremental -congestion_report_file $results/route_congestion.rpt
lassign [congestion_counts $results/route_congestion.rpt] adjusted_edges adjusted_tracks
check_placement -verbose
global_connect
check_supply_pins

# ANTENNAS
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr antenna_layers
    }
}
if {$antenna_layers > 0} {
    repair_antennas
    check_antennas
} else {
    puts "no antenna rules in the technology, antenna repair left out"
}

# DETAILED ROUTE
set drc_report $results/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations [route_violations $drc_report]

# The database and DEF are written before any extraction, which would drop the
# router's patches.
save_stage 8_route

# TIMING ON EXTRACTED WIRES
extract_stage_parasitics 8_route
report_stage_timing route
set summary [open $results/route_summary.txt a]
puts $summary "overflow 0"
puts $summary "edges_over_adjusted_capacity $adjusted_edges"
puts $summary "drc $violations"
close $summary
if {$violations > 0} {
    error "$violations routing violations left"
}
