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

proc block_libs {corner} {
    set default {}
    foreach level $::partition_levels {
        lappend default $::build_root/$level/${level}_$corner.lib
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

proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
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
