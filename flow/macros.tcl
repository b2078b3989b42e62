source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
source $results/floorplan_plan.tcl

proc find_macro {pattern} {
    set matches {}
    foreach inst [macro_instances] {
        if {[string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "macro pattern $pattern matches [llength $matches] instances"
    }
    return [lindex $matches 0]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-32s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orientation \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

if {$design ne $top_level} {

    # MACRO COLUMNS
    # The macros' pins sit on their left edge, so the west column is mirrored (MY) to
    # face the lanes. Each column starts at the edge away from the partition pins,
    # which leaves the rows along the port edge to the port registers.
    lassign [core_box] core_left core_bottom core_right core_top
    set column_width [dict create]
    set column_size [dict create]
    foreach {side patterns} $macro_columns($design) {
        set width 0.0
        foreach pattern $patterns {
            set width [expr {max($width, [microns [[[find_macro $pattern] getMaster] getWidth]])}]
        }
        dict set column_width $side $width
        dict set column_size $side [llength $patterns]
    }

    # A middle column faces west. It splits the logic between the side columns in
    # proportion to the macros that face each part.
    set middle_x ""
    if {[dict exists $column_width middle]} {
        set span_left [expr {$core_left + [dict get $column_width west] + $macro_halo}]
        set span_right [expr {$core_right - [dict get $column_width east] - $macro_halo}]
        set free [expr {$span_right - $span_left - [dict get $column_width middle] - 2 * $macro_halo}]
        set west_part [expr {[dict get $column_size west] + [dict get $column_size middle]}]
        set west_share [expr {double($west_part) / ($west_part + [dict get $column_size east])}]
        set middle_x [snap_down [expr {$span_left + $macro_halo + $free * $west_share}] $site_width]
    }

    set placed {}
    foreach {side patterns} $macro_columns($design) {
        set orientation [expr {$side eq "west" ? "MY" : "R0"}]
        if {$port_edge($design) eq "south"} {
            set y $core_top
        } else {
            set y $core_bottom
        }
        foreach pattern [lreverse $patterns] {
            set inst [find_macro $pattern]
            set width [microns [[$inst getMaster] getWidth]]
            set height [microns [[$inst getMaster] getHeight]]
            switch $side {
                west {set x $core_left}
                east {set x [expr {$core_right - $width}]}
                middle {set x $middle_x}
            }
            if {$port_edge($design) eq "south"} {
                set bottom [snap_down [expr {$y - $height}] $macro_grid]
                set y [expr {$bottom - 2 * $macro_halo}]
            } else {
                set bottom [snap_up $y $macro_grid]
                set y [expr {$bottom + $height + 2 * $macro_halo}]
            }
            place_fixed $inst $x $bottom $orientation
            lappend placed $inst
        }
    }
    if {[llength $placed] != [llength [macro_instances]]} {
        error "[llength [macro_instances]] macros, but the columns name [llength $placed]"
    }
    set halo $macro_halo

} else {

    # PARTITIONS
    foreach entry [dict get $plan blocks] {
        lassign $entry name x y orientation
        place_fixed [[block] findInst $name] $x $y $orientation
    }
    set halo $block_halo
}

# HALOS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# Rows shorter than about 14 um get no tap from tapcell, so each such row gets one at
# either end and at the tap distance in between.
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [microns [$tap getWidth]]
set taps_at [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend taps_at $y [microns $x]
    }
}
set added 0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_left [microns [$box xMin]]
    set row_right [microns [$box xMax]]
    set covered 0
    if {[dict exists $taps_at [$box yMin]]} {
        foreach x [dict get $taps_at [$box yMin]] {
            if {$x >= $row_left - 1e-6 && $x < $row_right} {
                set covered 1
            }
        }
    }
    if {$covered || $row_right - $row_left < $tap_width} {
        continue
    }
    set positions [list $row_left]
    set x $row_left
    while {$x + $tap_distance < $row_right - $tap_width} {
        set x [snap_down [expr {$x + $tap_distance}] $site_width]
        lappend positions $x
    }
    set last [expr {$row_right - $tap_width}]
    if {$last - [lindex $positions end] > $tap_width} {
        lappend positions $last
    }
    foreach x $positions {
        set inst [odb::dbInst_create [block] $tap [format "TAP_SHORT_ROW_%d" $added]]
        $inst setOrient [$row getOrient]
        $inst setLocation [dbu $x] [$box yMin]
        $inst setPlacementStatus FIRM
        incr added
    }
}
puts "taps added in short rows: $added"

save_stage 2_macros
