source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density($design)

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
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set report_file $results/place_timing.rpt
report_worst_slack -max > $report_file
report_tns >> $report_file
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# CELLS AND AREA
set cells 0
set buffers 0
set cell_area 0.0
set row_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] ne $tap_master} {
        incr cells
    }
    if {[$master isCoreAutoPlaceable] && [string match *BUF* [$master getName]]} {
        incr buffers
    }
}
foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

set summary [open $results/place_summary.txt w]
puts $summary [format "worst_slack_ps %.1f" $worst]
puts $summary [format "wns_ps %.1f" [expr {min(0.0, $worst)}]]
puts $summary [format "tns_ps %.1f" $total]
puts $summary "setup_goal_met [expr {$worst >= $setup_goal_ps ? "yes" : "no"}]"
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "row_utilization %.3f" [expr {$cell_area / $row_area}]]
close $summary
puts [format "placement: WNS %.1f ps, TNS %.1f ps, %d cells, row utilization %.3f" \
    [expr {min(0.0, $worst)}] $total $cells [expr {$cell_area / $row_area}]]

# CONGESTION
# A trial global route measures overflow; its routes are not kept in the saved database.
global_route -allow_congestion -verbose -congestion_report_file $results/place_congestion.rpt
