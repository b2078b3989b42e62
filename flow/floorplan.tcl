source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_physical_libraries
read_libraries
read_verilog [required_env NETLIST]
link_design $design
read_sdc [required_env SDC]
set_dont_use [optional_env DONT_USE $dont_use]

set plan [dict create level $design]

proc master_size {master} {
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc block_entry {inst x y orientation} {
    return [list [$inst getName] [format %.3f $x] [format %.3f $y] $orientation]
}

# Distinct signal nets on a tile's pins that run west or east along the spine.
proc tile_nets {inst direction} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set name [[$iterm getMTerm] getName]
        if {[string match core_clk* $name]} {
            continue
        }
        set east 0
        foreach pattern $::east_bound_ports {
            if {[string match $pattern $name]} {
                set east 1
            }
        }
        if {($direction eq "east") == $east} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

if {$design ne $top_level} {

    # CELL AREA
    # Flops count at the size of their scan cell, which replaces them before placement.
    set cell_area 0.0
    set scan_growth 0.0
    set cell_count 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        lassign [master_size $master] width height
        if {[$master isBlock]} {
            continue
        }
        set area [expr {$width * $height}]
        if {[regsub $scan_pattern [$master getName] $scan_replacement scan_name]} {
            set scan_master [[ord::get_db] findMaster $scan_name]
            if {$scan_master eq "NULL"} {
                error "no scan cell $scan_name for [$inst getName]"
            }
            lassign [master_size $scan_master] scan_width scan_height
            set scan_area [expr {$scan_width * $scan_height}]
            set scan_growth [expr {$scan_growth + $scan_area - $area}]
            set area $scan_area
        }
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }

    # MACRO COLUMNS
    # Each column stands flush with the far core edge, its macros' halos touching. A side
    # column takes its widest macro and one halo from the rows, a middle column two.
    set column_height 0.0
    set macro_area 0.0
    foreach {side patterns} $macro_columns($design) {
        set height 0.0
        set width 0.0
        foreach pattern $patterns {
            set matches {}
            foreach inst [macro_instances] {
                if {[string match $pattern [$inst getName]]} {
                    lappend matches $inst
                }
            }
            if {[llength $matches] != 1} {
                error "macro pattern $pattern matches [llength $matches] instances"
            }
            lassign [master_size [[lindex $matches 0] getMaster]] macro_width macro_height
            set height [expr {$height + $macro_height + 2 * $macro_halo}]
            set halos [expr {$side eq "middle" ? 2 : 1}]
            set width [expr {max($width, $macro_width + $halos * $macro_halo)}]
        }
        set height [expr {$height - $macro_halo}]
        set column_height [expr {max($column_height, $height)}]
        set macro_area [expr {$macro_area + $width * $height}]
    }
    if {$column_height > $partition_core_height + 1e-6} {
        error "a macro column of $design is [format %.2f $column_height] um tall, over $partition_core_height"
    }

    # OUTLINE
    # The rows must hold the cells at the target utilization beside the columns.
    set row_area [expr {$cell_area / $utilization}]
    set core_height $partition_core_height
    set core_width [expr {($row_area + $macro_area) / $core_height}]
    set die_width [snap_up [expr {$core_width + 2 * $partition_core_margin}] $width_grid]
    set die_height [snap_up [expr {$core_height + 2 * $partition_core_margin}] $height_grid]
    if {[info exists die_area_limit($design)]} {
        set die_width [expr {min($die_width, [snap_down [expr {$die_area_limit($design) / $die_height}] $width_grid])}]
    }
    # A held outline replaces the width that the cell area gives.
    if {[info exists held_die_width($design)]} {
        set die_width $held_die_width($design)
    }
    if {[info exists die_area_limit($design)] || [info exists held_die_width($design)]} {
        set core_width [expr {$die_width - 2 * $partition_core_margin}]
        set start_utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
        if {abs($start_utilization - $utilization) > $utilization_tolerance} {
            error "$design in its outline starts at utilization [format %.3f $start_utilization]"
        }
    }
    set margin $partition_core_margin

    dict set plan cells $cell_count
    dict set plan cell_area_um2 [format %.1f $cell_area]
    dict set plan scan_growth_um2 [format %.1f $scan_growth]
    dict set plan column_area_um2 [format %.1f $macro_area]
    dict set plan macro_column_height_um [format %.3f $column_height]
    dict set plan port_edge $port_edge($design)

} else {

    # PARTITIONS
    set tiles {}
    set seed ""
    foreach inst [macro_instances] {
        set master_name [[$inst getMaster] getName]
        if {$master_name eq "inverse_tile"} {
            if {![regexp {(\d+)[^0-9]*$} [$inst getName] -> index]} {
                error "tile [$inst getName] carries no number"
            }
            lappend tiles [list $index $inst]
        } elseif {$master_name eq "seed_engine"} {
            set seed $inst
        } else {
            error "unexpected block $master_name at the top"
        }
    }
    set tiles [lsort -integer -index 0 $tiles]
    if {[llength $tiles] != 4 || $seed eq ""} {
        error "the top needs four tiles and a seed, found [llength $tiles] tiles"
    }
    lassign [master_size [[lindex $tiles 0 1] getMaster]] tile_width tile_height
    lassign [master_size [$seed getMaster]] seed_width seed_height

    # SPINE WIRES
    # Every tile input comes from the west end, and only the east-bound outputs go to
    # the collector. The spine is busiest at the west end of the tile columns or between
    # the two columns, whichever carries more distinct nets.
    set west_cut {}
    set middle_cut {}
    foreach entry $tiles {
        lassign $entry index inst
        set column [expr {$index % 2}]
        set west_nets [tile_nets $inst west]
        lappend west_cut {*}$west_nets
        if {$column == 1} {
            lappend middle_cut {*}$west_nets
        } else {
            lappend middle_cut {*}[tile_nets $inst east]
        }
    }
    set west_wires [llength [lsort -unique $west_cut]]
    set middle_wires [llength [lsort -unique $middle_cut]]
    set spine_wires [expr {max($west_wires, $middle_wires)}]

    set tracks_per_um 0.0
    foreach layer_name $spine_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set tracks_per_um [expr {$tracks_per_um + 1.0 / [microns [$layer getPitchY]]}]
    }
    set spine_width [expr {$spine_wires / ($tracks_per_um * $spine_track_use)}]
    set spine_width [snap_up [expr {max($spine_width, $spine_minimum)}] $height_grid]

    # OUTLINE
    # West column: control above the spine, the seed below. Then two tile columns and
    # the collector at the east end, which takes the width that brings the outline to
    # the target aspect.
    set margin $top_core_margin
    set south_height [expr {max($seed_height, $tile_height)}]
    set west_column_x $margin
    set tile_column_x [list \
        [snap_up [expr {$west_column_x + $seed_width + $channel_width}] $width_grid]]
    lappend tile_column_x \
        [snap_up [expr {[lindex $tile_column_x 0] + $tile_width + $channel_width}] $width_grid]
    set spine_bottom [snap_up [expr {$margin + $south_height}] $height_grid]
    set spine_top [expr {$spine_bottom + $spine_width}]
    set core_top [expr {$spine_top + $tile_height}]
    set die_height [snap_up [expr {$core_top + $margin}] $height_grid]
    set tiles_right [expr {[lindex $tile_column_x 1] + $tile_width}]
    set collector_width [expr {max($collector_minimum, $top_aspect * $die_height - $margin - $tiles_right)}]
    set core_right [expr {$tiles_right + $collector_width}]
    set die_width [snap_up [expr {$core_right + $margin}] $width_grid]

    # Tiles 2 and 3 and the seed hang below the spine, tiles 0 and 1 stand on it.
    set blocks {}
    foreach entry $tiles {
        lassign $entry index inst
        set x [lindex $tile_column_x [expr {$index % 2}]]
        if {$index < 2} {
            lappend blocks [block_entry $inst $x $spine_top R0]
        } else {
            lappend blocks [block_entry $inst $x [expr {$spine_bottom - $tile_height}] MX]
        }
    }
    lappend blocks [block_entry $seed $west_column_x [expr {$spine_bottom - $seed_height}] R0]

    # The core clock mux stands on the spine between the tile columns, where the four
    # tiles' clock pins are nearest, and roots the core clock tree there.
    set clock_root_x [expr {([lindex $tile_column_x 0] + $tile_width + [lindex $tile_column_x 1]) / 2}]
    set clock_root_y [expr {($spine_bottom + $spine_top) / 2}]

    dict set plan collector_width_um [format %.3f [expr {$die_width - $margin - $tiles_right}]]
    dict set plan clock_root_um [list [format %.3f $clock_root_x] [format %.3f $clock_root_y]]
    dict set plan spine_west_wires $west_wires
    dict set plan spine_middle_wires $middle_wires
    dict set plan spine_tracks_per_um [format %.2f $tracks_per_um]
    dict set plan spine_width_um [format %.3f $spine_width]
    dict set plan spine_bottom_um [format %.3f $spine_bottom]
    dict set plan spine_top_um [format %.3f $spine_top]
    dict set plan control_box_um [list $west_column_x [format %.3f $spine_top] \
        [format %.3f [expr {$west_column_x + $seed_width}]] [format %.3f $core_top]]
    dict set plan blocks $blocks
}

# FLOORPLAN
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

dict set plan die_um [list [format %.3f $die_width] [format %.3f $die_height]]
dict set plan aspect [format %.2f [expr {$die_width / $die_height}]]
dict set plan core_um [core_box]
dict set plan rows [llength [[block] getRows]]

# PLAN RECORD
set record [open $results/floorplan_plan.tcl w]
puts $record [list set plan $plan]
close $record
foreach {key value} $plan {
    puts [format "%-28s %s" $key $value]
}

save_stage 1_floorplan
