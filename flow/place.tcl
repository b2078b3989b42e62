source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density($design)

# SCAN CHAINS
source [file join [file dirname [info script]] stitch.tcl]

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

save_stage 6_place

# TIMING AT PLACEMENT
# Clocks are still ideal, and the derates and uncertainty come from the constraints.
estimate_parasitics -placement
report_stage_timing place
set summary [open $results/place_summary.txt a]
puts $summary "setup_goal_met [expr {[lindex [corner_slack max] 0] >= $setup_goal_ps ? "yes" : "no"}]"
close $summary

# CONGESTION
# A trial global route measures overflow; its routes are not kept in the saved database.
global_route -allow_congestion -verbose -congestion_report_file $results/place_congestion.rpt
