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

# CORE CLOCK ROOT
# The test clock mux of the core domain, the one cell that both the core and the scan
# clock ports drive, is moved to the clock root of the floorplan before legalization.
if {$design eq $top_level} {
    source $results/floorplan_plan.tcl
    set port_nets {}
    foreach port_name {core_clk scan_clk} {
        lappend port_nets [[[block] findBTerm $port_name] getNet]
    }
    set roots {}
    foreach iterm [[lindex $port_nets 0] getITerms] {
        set inst [$iterm getInst]
        foreach other [$inst getITerms] {
            if {[$other getNet] eq [lindex $port_nets 1] && $inst ni $roots} {
                lappend roots $inst
            }
        }
    }
    if {[llength $roots] != 1} {
        error "[llength $roots] cells take both core_clk and scan_clk, expected the one clock mux"
    }
    lassign [dict get $plan clock_root_um] root_x root_y
    [lindex $roots 0] setLocation [dbu $root_x] [dbu $root_y]
    puts "core clock mux [[lindex $roots 0] getName] moved to $root_x $root_y um"
}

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
