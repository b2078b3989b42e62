source [file join [file dirname [info script]] common.tcl]

if {$design ne $top_level} {
    error "the top's estimate; a partition is estimated by flow/ir_estimate.tcl"
}
set stage [optional_env IR_STAGE 10_final]

# PARTITION POWER
# The partitions' views carry no power, so each copy draws the power of its level's last
# recorded sign-off run.
set partition_mw [dict create]
set stream [open runs/signoff.csv]
while {[gets $stream line] >= 0} {
    lassign [split $line ,] level figure value
    if {$level in $partition_levels && $figure eq "power_mw"} {
        dict set partition_mw $level $value
    }
}
close $stream

# TOP AT TT
# The layout is read from its DEF, so that OpenROAD can run this estimate. The router's
# own solver spreads a block's current along its pins, while OpenROAD's, which sign-off
# runs, draws it at the middle of each pin shape.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {$stage eq "10_final"}]
read_physical_libraries
read_libraries
read_def $results/$stage.def
read_sdc [required_env SDC]
if {$stage eq "10_final"} {
    read_spef $results/final.spef
}
set_power_activity -input -activity $ir_input_activity

set report [open $results/ir_top_estimate.txt w]
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $partition_levels} {
        set power [expr {[dict get $partition_mw $master] / 1000.0}]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        puts $report [format "%s: %s draws %.1f mW" [$inst getName] $master [expr {1000 * $power}]]
    } elseif {![$inst isPlaced]} {
        # Cells before placement have no place to draw from.
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
}

# RESISTANCES
# Ohms a square and a cut as sign-off takes them for this kit: setRC.tcl's values times
# the least width of each layer, and M8 and M9 as M7.
set sheet_resistance {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
foreach {layer_name ohms} $sheet_resistance {
    [[ord::get_db_tech] findLayer $layer_name] setResistance $ohms
}

# FEED POINTS
# The bump points of flow/bump_sources.py, each as wide as the M9 strap under it.
set bump_pitch 43.2
set bump_pad 16.0
set bumps [exec python3 flow/bump_sources.py $results/$stage.def $bump_pitch $bump_pad]
set points [dict create]
foreach line [split $bumps \n] {
    if {[regexp {^sources\.(\w+)} $line -> net_name]} {
        continue
    }
    if {[regexp {\["M9", ([-\d.]+), ([-\d.]+)\]} $line -> x y]} {
        dict lappend points $net_name [list $x $y]
    }
}

proc strap_width {net x y} {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] &&
                    [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
                return [microns [$box getDX]]
            }
        }
    }
    error "no M9 strap of [$net getName] under ($x, $y)"
}

# STATIC DROP
set_pdnsim_net_voltage -net $power_net -voltage $ir_supply_volts
set_pdnsim_net_voltage -net $ground_net -voltage 0.0
foreach net_name [list $power_net $ground_net] {
    set net [[block] findNet $net_name]
    set volts [expr {$net_name eq $power_net ? $ir_supply_volts : 0.0}]
    set sources $results/ir_top_sources_$net_name.csv
    set stream [open $sources w]
    foreach point [dict get $points $net_name] {
        lassign $point x y
        puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y [strap_width $net $x $y] $volts]
    }
    close $stream

    set voltages $results/ir_top_voltages_$net_name.csv
    set currents $results/ir_top_currents_$net_name.csv
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages \
        -enable_em -em_outfile $currents

    # Worst drop of each partition copy and of the top's own cells.
    set worst [dict create]
    set stream [open $voltages]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set inst [string trim [lindex $fields 0]]
        set drop [expr {abs([lindex $fields 5] - $volts)}]
        set owner "top cells"
        if {[[[[block] findInst $inst] getMaster] getName] in $partition_levels} {
            set owner $inst
        }
        if {![dict exists $worst $owner] || $drop > [dict get $worst $owner]} {
            dict set worst $owner $drop
        }
    }
    close $stream
    if {[dict size $worst] == 0} {
        error "no pin voltage of $net_name in $voltages"
    }
    set largest 0.0
    dict for {owner drop} $worst {
        set largest [expr {max($largest, $drop)}]
        puts $report [format "%s %s: %.1f mV" $net_name $owner [expr {1000 * $drop}]]
    }

    # Largest wire current on each layer.
    set peak [dict create]
    set stream [open $currents]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set layer_name [string trim [lindex $fields 0]]
        set amperes [expr {abs([lindex $fields end])}]
        if {![dict exists $peak $layer_name] || $amperes > [lindex [dict get $peak $layer_name] 0]} {
            dict set peak $layer_name [list $amperes [join [lrange $fields 1 end-1] ,]]
        }
    }
    close $stream
    foreach layer_name [lsort [dict keys $peak]] {
        lassign [dict get $peak $layer_name] amperes ends
        puts $report [format "%s %s: largest current %.2f mA at (%s)" $net_name $layer_name \
            [expr {1000 * $amperes}] [string trim $ends]]
    }

    set line [format "%s: %d feed points, worst drop %.1f mV, %.2f%% of %.2f V" $net_name \
        [llength [dict get $points $net_name]] [expr {1000 * $largest}] \
        [expr {100 * $largest / $ir_supply_volts}] $ir_supply_volts]
    puts $report $line
    puts $line
}
close $report
