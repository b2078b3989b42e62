set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

proc required_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

proc optional_env {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return $::env($name)
    }
    return $default
}

set design [required_env DESIGN]
set results [optional_env RESULTS build/$design]
set build_root [file dirname $results]
set platform_dir [optional_env PLATFORM_DIR $env(FLOW_HOME)/platforms/asap7]
file mkdir $results

if {$design ne $top_level && $design ni $partition_levels} {
    error "unknown level $design"
}

# Partition views for the top, written by flow/views.tcl into each partition's folder.
proc block_lefs {} {
    set default {}
    foreach level $::partition_levels {
        lappend default $::build_root/$level/$level.lef
    }
    return [optional_env BLOCK_LEFS $default]
}

# BLOCK_LIBS names the views at CORNER only; other corners take the default paths.
proc block_libs {corner} {
    set default {}
    foreach level $::partition_levels {
        lappend default $::build_root/$level/${level}_$corner.lib
    }
    if {$corner ne [optional_env CORNER SS]} {
        return $default
    }
    return [optional_env BLOCK_LIBS $default]
}

proc read_libraries {} {
    foreach lib [required_env LIBS] {
        read_liberty $lib
    }
    if {$::design eq $::top_level} {
        foreach lib [block_libs [optional_env CORNER SS]] {
            read_liberty $lib
        }
    }
}

proc read_physical_libraries {} {
    read_lef [required_env TECH_LEF]
    foreach lef [concat [required_env CELL_LEFS] [required_env MACRO_LEFS]] {
        read_lef $lef
    }
    if {$::design eq $::top_level} {
        foreach lef [block_lefs] {
            read_lef $lef
        }
    }
}

# Commands and options that only the installed router knows stand in a hook file
# outside flow/ (LAYOUT_HOOKS). Without it every stage runs on the plain commands.
set router_options [dict create]
set layout_hooks [optional_env LAYOUT_HOOKS ""]
if {$layout_hooks ne ""} {
    source $layout_hooks
}

proc router_options {step} {
    if {[dict exists $::router_options $step]} {
        return [subst [dict get $::router_options $step]]
    }
    return {}
}

proc router_hook {step} {
    if {[llength [info procs ::hook_$step]]} {
        ::hook_$step
    }
}

proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    router_hook wire_values
}

# Setup is repaired at SS and hold at FF, so the later stages load both corners.
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [required_env LIBS_$corner] {
            read_liberty -corner $corner $lib
        }
        if {$::design eq $::top_level} {
            foreach lib [block_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    }
}

# Stages after the tree read the constraints with propagated clocks, which moves the
# port budgets to the mean clock arrival.
proc load_stage_corners {stage corners {tree_built 1}} {
    set ::clock_tree_built $tree_built
    read_corner_libraries $corners
    read_db $::results/$stage.odb
    read_sdc [required_env SDC]
    set_wire_values
    set_dont_use [optional_env DONT_USE $::dont_use]
    set_routing_layers -signal $::signal_layers($::design) -clock $::clock_layers($::design)
    if {$tree_built} {
        set_sram_hold_margin
    }
}

# Clock pins of an instance, by its library cell.
proc macro_clock_pins {inst} {
    set iterms {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        lappend iterms [[block] findITerm [get_full_name $pin]]
    }
    return $iterms
}

# Extra hold margin at the SRAMs' clock pins, for every hold repair after the tree.
proc set_sram_hold_margin {} {
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] in $::partition_levels} {
            continue
        }
        foreach iterm [macro_clock_pins $inst] {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin}] $pin
        }
    }
}

proc load_stage {stage} {
    read_libraries
    read_db $::results/$stage.odb
    read_sdc [required_env SDC]
    set_wire_values
    set_dont_use [optional_env DONT_USE $::dont_use]
}

proc save_stage {stage} {
    write_db $::results/$stage.odb
    write_def $::results/$stage.def
    puts "saved $::results/$stage.odb and $stage.def"
}

# Stops the stage if any supply pin is left without a net.
proc check_supply_pins {} {
    set unconnected 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
                if {$unconnected <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$unconnected > 0} {
        error "$unconnected supply pins are unconnected"
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc macro_instances {} {
    set macros {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc core_box {} {
    set core [[block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] \
        [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
    set die [[block] getDieArea]
    return [list [microns [$die xMin]] [microns [$die yMin]] \
        [microns [$die xMax]] [microns [$die yMax]]]
}

# Worst slack in ps, setup at the slow corner and hold at the fast one where both are
# loaded.
proc corner_slack {side} {
    set corner [expr {$side eq "max" ? "SS" : "FF"}]
    if {[llength [sta::get_scenes]] > 1} {
        set scene [sta::find_scene $corner]
        return [list [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
    return [list [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
}

# Writes STAGE_timing.rpt and STAGE_summary.txt into the results folder.
proc report_stage_timing {stage} {
    lassign [corner_slack max] setup_worst setup_total
    lassign [corner_slack min] hold_worst hold_total
    set report_file $::results/${stage}_timing.rpt
    set stream [open $report_file w]
    puts $stream [format "setup worst slack %.1f ps, total %.1f ps" $setup_worst $setup_total]
    puts $stream [format "hold worst slack %.1f ps, total %.1f ps" $hold_worst $hold_total]
    close $stream
    report_checks -path_delay max -group_path_count $::report_paths -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report_file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
    report_clock_latency >> $report_file

    set cells 0
    set buffers 0
    set cell_area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cells
        if {[string match *BUF* [$master getName]]} {
            incr buffers
        }
    }
    set row_area 0.0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    }

    set summary [open $::results/${stage}_summary.txt w]
    puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, $setup_worst)}]]
    puts $summary [format "setup_tns_ps %.1f" $setup_total]
    puts $summary [format "setup_worst_slack_ps %.1f" $setup_worst]
    puts $summary [format "hold_wns_ps %.1f" [expr {min(0.0, $hold_worst)}]]
    puts $summary [format "hold_tns_ps %.1f" $hold_total]
    puts $summary [format "hold_worst_slack_ps %.1f" $hold_worst]
    puts $summary "cells $cells"
    puts $summary "buffers $buffers"
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    puts $summary [format "row_utilization %.3f" [expr {$cell_area / $row_area}]]
    close $summary
    puts [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d cells, utilization %.3f" \
        $stage $setup_worst $setup_total $hold_worst $hold_total $cells [expr {$cell_area / $row_area}]]
}

# Counts the violations in a report of the detailed router. A missing report counts as
# a failure, not as zero.
proc route_violations {report_file} {
    if {![file exists $report_file]} {
        error "no violation report $report_file"
    }
    set stream [open $report_file]
    set count 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*violation type:} $line]} {
            incr count
        }
    }
    close $stream
    puts "routing violations: $count"
    return $count
}

# Extracts the routed wires with the platform's rules and times both corners on them.
proc extract_stage_parasitics {stage} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::results/$stage.spef
    read_spef $::results/$stage.spef
}

# Gcells of a congestion report, which lists those over the adjusted capacity, and the
# tracks by which they pass it. The router writes no report without congestion, and it
# stops by itself where the real tracks run out.
proc congestion_counts {report_file} {
    set edges 0
    set tracks 0
    if {[file exists $report_file]} {
        set stream [open $report_file]
        while {[gets $stream line] >= 0} {
            if {[regexp {capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)} $line -> capacity usage over]} {
                incr edges
                incr tracks $over
            } elseif {[regexp {capacity|usage|congestion:} $line]} {
                error "unread line in $report_file: $line"
            }
        }
        close $stream
    }
    return [list $edges $tracks]
}
