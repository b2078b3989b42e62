source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

proc required_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

proc optional_env {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

proc required_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "missing or empty input $path"
    }
    return $path
}

set level [optional_env SHIFT_LEVEL]
if {[catch {

set out [required_env SHIFT_OUT]
file mkdir $out
source [required_file [required_env SHIFT_SETTINGS]]

# LAYOUT AND LIBRARIES AT TT
foreach lef [required_env SHIFT_LEFS] {
    read_lef [required_file $lef]
}
foreach lib [required_env SHIFT_LIBS] {
    read_liberty [required_file $lib]
}

# Hardened blocks' views are read with their clock-to-output arcs turned into plain arcs.
# OpenSTA gives the output of a rising_edge arc in a cell without a flop group no activity
# and drops what the SAIF says there. This session times nothing. The SRAM views stay as
# they are, because their outputs are never read in shift and only the clock arc would
# give them activity.
foreach lib [optional_env SHIFT_VIEW_LIBS] {
    set stream [open [required_file $lib]]
    set text [read $stream]
    close $stream
    regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text
    set copy $out/view_[file tail $lib]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $copy
}
read_def [required_file [required_env SHIFT_DEF]]

# The SDC reads the scan_shift mode, so scan_clk runs at 10 ns through the built tree.
set ::env(SIGNOFF_MODE) scan_shift
set ::clock_tree_built 1
read_sdc [required_file [required_env SHIFT_SDC]]
read_spef [required_file [required_env SHIFT_SPEF]]

# ACTIVITY
read_saif -scope [required_env SHIFT_SCOPE] [required_file [required_env SHIFT_SAIF]]

set pins 0
set annotated 0
set missing [open $out/unannotated.txt w]
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "saif"} {
            incr annotated
        } else {
            puts $missing "[get_full_name $pin] [lindex [get_property $pin activity] 2]"
        }
    }
}
close $missing
if {$pins == 0} {
    error "no cell pins in $level"
}

# POWER
# Hardened blocks draw the power of their own level's shift run, and each SRAM macro
# adds the sign-off's macro_mw to what its Liberty gives.
report_power > $out/power.rpt
set totals {0.0 0.0 0.0}
set macro_total 0.0
set used [dict create]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    dict set used $master 1
    if {[dict exists $block_mw $master]} {
        set watts [expr {[dict get $block_mw $master] / 1000.0}]
        set_pdnsim_inst_power -inst $name -power $watts
        set macro_total [expr {$macro_total + $watts}]
        continue
    }
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    if {[dict exists $macro_mw $master]} {
        set watts [expr {$total + [dict get $macro_mw $master] / 1000.0}]
        set_pdnsim_inst_power -inst $name -power $watts
        set macro_total [expr {$macro_total + $watts}]
        continue
    }
    lset totals 0 [expr {[lindex $totals 0] + $internal}]
    lset totals 1 [expr {[lindex $totals 1] + $switching}]
    lset totals 2 [expr {[lindex $totals 2] + $leakage}]
}
foreach master [concat [dict keys $block_mw] [dict keys $macro_mw]] {
    if {![dict exists $used $master]} {
        error "no instance of $master, whose power the settings give"
    }
}
lassign $totals internal switching leakage
set cells_watts [expr {$internal + $switching + $leakage}]

# RESISTANCES
# Ohms a square and a cut as sign-off takes them for this kit, as in flow/top_ir_estimate.tcl.
set sheet_resistance {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
foreach {layer_name ohms} $sheet_resistance {
    [[ord::get_db_tech] findLayer $layer_name] setResistance $ohms
}

# STATIC DROP
# A partition is fed over its own supply pins. The top is fed at the sign-off's
# power.sources, each point as wide as the M9 strap under it.
proc strap_width {net layer_name x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] &&
                    $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                return [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
            }
        }
    }
    error "no $layer_name wire of [$net getName] under ($x, $y)"
}

set block [ord::get_db_block]
set_pdnsim_net_voltage -net $power_net -voltage $ir_supply_volts
set_pdnsim_net_voltage -net $ground_net -voltage 0.0
set results [open $out/result.txt w]
puts $results "level $level"
puts $results "pins $pins"
puts $results "annotated_pins $annotated"
puts $results [format "cells_mw %.4f" [expr {1000 * $cells_watts}]]
puts $results [format "internal_mw %.4f" [expr {1000 * $internal}]]
puts $results [format "switching_mw %.4f" [expr {1000 * $switching}]]
puts $results [format "leakage_mw %.4f" [expr {1000 * $leakage}]]
puts $results [format "macro_mw %.4f" [expr {1000 * $macro_total}]]
puts $results [format "power_mw %.4f" [expr {1000 * ($cells_watts + $macro_total)}]]
puts $results "supply_volts $ir_supply_volts"
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    set volts [expr {$net_name eq $power_net ? $ir_supply_volts : 0.0}]
    set voltages $out/$net_name.voltage.csv
    set options {}
    if {[dict exists $sources $net_name]} {
        set feed $out/$net_name.sources.csv
        set stream [open $feed w]
        foreach point [dict get $sources $net_name] {
            lassign $point layer_name x y
            puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y [strap_width $net $layer_name $x $y] $volts]
        }
        close $stream
        set options [list -vsrc $feed]
        puts $results "${net_name}_feed [llength [dict get $sources $net_name]] points"
    } else {
        puts $results "${net_name}_feed pins"
    }
    file delete -force $voltages
    analyze_power_grid -net $net_name -voltage_file $voltages {*}$options

    set stream [open $voltages]
    gets $stream
    set worst 0.0
    set where ""
    set count 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set voltage [string trim [lindex $fields 5]]
        if {![string is double -strict $voltage]} {
            error "unreadable line in $voltages: $line"
        }
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where [string trim [lindex $fields 0]]
        }
        incr count
    }
    close $stream
    if {$count == 0} {
        error "no pin voltage of $net_name in $voltages"
    }
    puts $results [format "%s_pins %d" $net_name $count]
    puts $results [format "%s_drop_mv %.3f" $net_name [expr {1000 * $worst}]]
    puts $results "${net_name}_worst $where"
}
close $results

} problem]} {
    puts "shift power of $level: $problem"
    exit 1
}
exit 0
