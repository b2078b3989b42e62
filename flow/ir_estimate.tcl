source [file join [file dirname [info script]] common.tcl]

if {$design eq $top_level} {
    error "the partitions' views carry no power, so the top is not estimated here"
}

# ROUTED PARTITION AT TT
# A fixed input activity stands in for the workload, so the result is an estimate.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_libraries
read_db $results/10_final.odb
read_sdc [required_env SDC]
read_spef $results/final.spef
set_power_activity -input -activity $ir_input_activity
report_power > $results/ir_power.rpt

# FEED POINTS
# The partition is fed over its supply pins on M6, as the top feeds it.
set report [open $results/ir_estimate.txt w]
foreach net_name [list $power_net $ground_net] {
    set net [[block] findNet $net_name]
    set volts [expr {$net_name eq $power_net ? $ir_supply_volts : 0.0}]
    set sources $results/ir_sources_$net_name.csv
    set stream [open $sources w]
    set points 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $partition_pin_supply_layer} {
                    continue
                }
                set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                for {set x [expr {[microns [$box xMin]] + 1.0}]} {$x < [microns [$box xMax]]} \
                        {set x [expr {$x + $ir_source_step}]} {
                    puts $stream [format "%.3f, %.3f, 0.2, %.3f" $x $y $volts]
                    incr points
                }
            }
        }
    }
    close $stream
    if {$points == 0} {
        error "no $partition_pin_supply_layer pin of $net_name to feed from"
    }

    # STATIC DROP
    set_pdnsim_net_voltage -net $power_net -voltage $ir_supply_volts
    set voltages $results/ir_voltages_$net_name.csv
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
    set stream [open $voltages]
    gets $stream
    set worst 0.0
    set count 0
    while {[gets $stream line] >= 0} {
        set voltage [lindex [split $line ,] 5]
        set drop [expr {abs($voltage - $volts)}]
        set worst [expr {max($worst, $drop)}]
        incr count
    }
    close $stream
    if {$count == 0} {
        error "no pin voltage of $net_name in $voltages"
    }
    set line [format "%s: %d feed points, %d pins, worst drop %.1f mV, %.2f%% of %.2f V" \
        $net_name $points $count [expr {1000 * $worst}] [expr {100 * $worst / $ir_supply_volts}] $ir_supply_volts]
    puts $report $line
    puts $line
}
close $report
