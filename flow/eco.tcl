source [file join [file dirname [info script]] common.tcl]

set ::sdc_edge_limit 1
load_stage_corners 8_route {SS FF}
extract_stage_parasitics 9_eco_before

proc violation_counts {} {
    lassign [corner_slack max] setup_worst
    lassign [corner_slack min] hold_worst
    return [dict create \
        setup [sta::endpoint_violation_count max] \
        hold [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count] \
        setup_worst [format %.1f $setup_worst] \
        hold_worst [format %.1f $hold_worst]]
}

# CELLS BEFORE
# Each round records every cell's master and place, so that legalization moves only the
# new and resized ones and only their nets are routed again.
proc placement_record {} {
    set placed [dict create]
    foreach inst [[block] getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $placed
}

proc reroute_changed {placed round} {
    set changed {}
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq \
                [list [[$inst getMaster] getName] [$inst getLocation]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }

    if {[llength $changed] == 0} {
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        global_route -end_incremental
        puts "ECO round $round: nothing to mend"
        return [list 0 [route_violations $::results/route_drc.rpt]]
    }

    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # WIRES OF TOUCHED NETS
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO round $round: [llength $changed] cells new or changed, [dict size $nets] nets to route again"
    set congestion $::results/eco_congestion_$round.rpt
    file delete -force $congestion
    global_route -end_incremental -congestion_report_file $congestion
    lassign [congestion_counts $congestion] adjusted_edges adjusted_tracks
    puts "ECO round $round: $adjusted_edges gcells over the adjusted capacity"
    global_connect
    check_supply_pins

    # DETAILED ROUTE
    set drc_report $::results/eco_drc_$round.rpt
    detailed_route -output_drc $drc_report -verbose 1
    return [list [llength $changed] [route_violations $drc_report]]
}

set placed [placement_record]
global_route -start_incremental

# REPAIR IN THE FLOW MODE
# ECO_SETUP_FLOOR (ps) asks for setup slack above zero, which lets the repair be
# exercised on a layout that meets timing.
set setup_floor [optional_env ECO_SETUP_FLOOR 0.0]
set flow_before [violation_counts]
puts "flow mode before the ECO: $flow_before"
set misses 0
foreach key {setup hold slew capacitance fanout} {
    incr misses [dict get $flow_before $key]
}
# The router's extraction gives lower slews than sign-off's, so slews are repaired with
# a margin (flow settings).
set slew_margin $eco_slew_margin($design)
if {$misses > 0 || [dict get $flow_before setup_worst] < $setup_floor} {
    router_hook eco_repair
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin [expr {max($setup_margin, $setup_floor)}]
    repair_timing -hold -hold_margin $hold_margin
}

# HOLD IN THE CAPTURE MODE
# The flow mode times each port against its own domain's clock, while the scan modes
# time every port against scan_clk, whose arrival differs by domain. The constraints are
# read again in that mode, which replaces the flow mode's, and hold is repaired at FF.
set ::env(SIGNOFF_MODE) $eco_hold_mode
read_sdc -mode $eco_hold_mode [required_env SDC]
set_mode $eco_hold_mode
read_spef $results/9_eco_before.spef
set_sram_hold_margin
set mode_before [violation_counts]
puts "$eco_hold_mode mode before the ECO: $mode_before"
if {[dict get $mode_before hold] > 0} {
    repair_timing -hold -hold_margin $hold_margin {*}[router_options eco_hold]
}

# The hold buffers of the capture mode can load a net past its slew limit again.
if {[sta::max_slew_violation_count] > 0} {
    repair_design -slew_margin $slew_margin
}

# FIRST ROUND
lassign [reroute_changed $placed 1] changed violations

# SECOND ROUND
# The first round repairs slews on the routes that it found, and the nets that it routes
# again can come out longer: at 813.8 ps the top's scan outputs ended up to 32 ps over the
# limit. Slews are therefore repaired once more on the extracted new routes.
extract_stage_parasitics 9_eco_round1
set round1_slews [sta::max_slew_violation_count]
puts "ECO after round 1: $round1_slews pins over their slew limit"
set changed2 0
if {$round1_slews > 0 && $violations == 0} {
    set placed [placement_record]
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    lassign [reroute_changed $placed 2] changed2 violations
}

save_stage 9_eco

# TIMING AFTER THE ECO
# The session holds the capture mode's constraints now. The final stage times the flow
# mode again.
extract_stage_parasitics 9_eco
set summary [open $results/eco_summary.txt w]
puts $summary "cells_changed $changed"
puts $summary "cells_changed_round2 $changed2"
puts $summary "slews_after_round1 $round1_slews"
puts $summary "flow_before [list $flow_before]"
puts $summary "${eco_hold_mode}_before [list $mode_before]"
puts $summary "${eco_hold_mode}_after [list [violation_counts]]"
puts $summary "drc $violations"
close $summary
puts "ECO in $eco_hold_mode mode after: [violation_counts]"
if {$violations > 0} {
    error "$violations routing violations left"
}
