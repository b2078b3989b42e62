source [file join [file dirname [info script]] common.tcl]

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

# ECO_SETUP_FLOOR (ps) asks for setup slack above zero, which lets the repair be
# exercised on a layout that meets timing.
set setup_floor [optional_env ECO_SETUP_FLOOR 0.0]
set before [violation_counts]
puts "before the ECO: $before"
set misses 0
foreach key {setup hold slew capacitance fanout} {
    incr misses [dict get $before $key]
}
if {[dict get $before setup_worst] < $setup_floor} {
    incr misses
}

if {$misses > 0} {

    # CELLS BEFORE
    set placed [dict create]
    foreach inst [[block] getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # REPAIR
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin [expr {max($setup_margin, $setup_floor)}]
    repair_timing -hold -hold_margin $hold_margin

    # Cells that kept their master and place are locked, so that legalization moves
    # only the new and resized ones.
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
    puts "ECO: [llength $changed] cells new or changed, [dict size $nets] nets to route again"
    global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
    global_connect
    check_supply_pins

    # DETAILED ROUTE
    set drc_report $results/eco_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
    set violations [route_violations $drc_report]
} else {
    puts "ECO: nothing to mend"
    set violations [route_violations $results/route_drc.rpt]
}

save_stage 9_eco

# TIMING AFTER THE ECO
extract_stage_parasitics 9_eco
report_stage_timing eco
set summary [open $results/eco_summary.txt a]
puts $summary "before [list $before]"
puts $summary "after [list [violation_counts]]"
puts $summary "drc $violations"
close $summary
if {$violations > 0} {
    error "$violations routing violations left"
}
