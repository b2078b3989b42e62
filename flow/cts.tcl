source [file join [file dirname [info script]] common.tcl]

load_stage_corners 6_place {SS FF} 0

# SRAM CLOCK PINS
# The tree builder puts SRAMs on a branch of their own, clocked well ahead of the
# registers, which then need many hold buffers. Their clock pins are taken off the net
# here and joined to the nearest leaf of the register tree once it is built.
set sram_clocks {}
foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] in {inverse_tile seed_engine}} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        set iterm [[block] findITerm [get_full_name $pin]]
        lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# TREE
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    {*}[router_options cts]
report_cts -out_file $results/cts_tree.rpt

# SRAMS ON THE LEAVES
proc leaf_drivers {} {
    set drivers {}
    foreach pin [all_registers -clock_pins] {
        set iterm [[block] findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $drivers [$net getName]]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                dict set drivers [$net getName] [$driver getInst]
            }
        }
    }
    return $drivers
}

set leaves [leaf_drivers]
foreach entry $sram_clocks {
    lassign $entry iterm original_net
    lassign [$iterm getAvgXY] - x y
    set nearest ""
    set best 1e12
    dict for {net_name driver} $leaves {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net_name
        }
    }
    if {$nearest eq ""} {
        error "no register leaf for [[$iterm getInst] getName]"
    }
    $iterm connect [[block] findNet $nearest]
    puts [format "%-32s on %-28s %.1f um from its driver" [[$iterm getInst] getName] $nearest [microns $best]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the constraints take from the
# tree once it is marked as built.
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_wire_values
foreach entry $sram_clocks {
    set pin [get_pins [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $pin
}
estimate_parasitics -placement
report_clock_latency > $results/cts_latency.rpt

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

save_stage 7_cts

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_stage_timing cts
