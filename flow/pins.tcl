source [file join [file dirname [info script]] common.tcl]

load_stage 2_macros
source $results/floorplan_plan.tcl

# Ports matching each pattern in turn, every bus in bit order. Where the patterns must
# cover every port, a port that none names is an error, so that no pin is left to chance.
proc ordered_ports {patterns {complete 1}} {
    set remaining {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend remaining [$bterm getName]
    }
    set ordered {}
    foreach pattern $patterns {
        set group {}
        foreach name $remaining {
            if {[string match $pattern $name]} {
                set bus $name
                set bit -1
                regexp {^(.*)\[(\d+)\]$} $name -> bus bit
                lappend group [list $bus $bit $name]
            }
        }
        foreach entry [lsort -index 1 -integer [lsort -index 0 -dictionary $group]] {
            set name [lindex $entry 2]
            lappend ordered $name
            set remaining [lsearch -all -inline -not -exact $remaining $name]
        }
    }
    if {$complete && [llength $remaining] > 0} {
        error "no pin rule for: [lrange $remaining 0 9]"
    }
    return $ordered
}

# Places the ports along one side on tracks of the layer. With spread set they are
# spaced evenly over the span, otherwise packed at the least spacing around the centre.
# A span too short for the pins grows about its centre, up to the whole side.
proc place_side {ports side layer_name low high center spread} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[block] findTrackGrid $layer]
    if {$side in {north south}} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set needed [expr {($count - 1) * $::pin_pitch_tracks + 1}]
    while 1 {
        set usable {}
        foreach track $tracks {
            set position [microns $track]
            if {$position >= $low && $position <= $high} {
                lappend usable $position
            }
        }
        if {[llength $usable] >= $needed || [llength $usable] == [llength $tracks]} {
            break
        }
        set low [expr {$low - 1.0}]
        set high [expr {$high + 1.0}]
    }
    set step [expr {([llength $usable] - 1) / max(1, $count - 1)}]
    if {!$spread} {
        set step [expr {min($step, $::pin_pitch_tracks)}]
    }
    if {$step < $::pin_pitch_tracks} {
        error "$count pins do not fit on the $side side between $low and $high um"
    }
    set first_index [expr {$spread ? ([llength $usable] - ($count - 1) * $step) / 2 : 0}]
    if {!$spread} {
        set center_index 0
        foreach position $usable {
            if {$position < $center} {
                incr center_index
            }
        }
        set first_index [expr {max(0, min($center_index - ($count - 1) * $step / 2, \
            [llength $usable] - 1 - ($count - 1) * $step))}]
    }

    set width [microns [$layer getWidth]]
    set minimum_area [expr {[$layer getArea] / pow([[block] getDbUnitsPerMicron], 2)}]
    set length [expr {max(4 * $width, $minimum_area / $width)}]
    lassign [die_box] die_left die_bottom die_right die_top
    set index $first_index
    foreach name $ports {
        set position [lindex $usable $index]
        switch $side {
            south {set location [list $position $die_bottom]; set size [list $width $length]}
            north {set location [list $position $die_top]; set size [list $width $length]}
            west  {set location [list $die_left $position]; set size [list $length $width]}
            east  {set location [list $die_right $position]; set size [list $length $width]}
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
            -force_to_die_boundary
        foreach pin [[[block] findBTerm $name] getBPins] {
            $pin setPlacementStatus LOCKED
        }
        incr index $step
    }
    puts [format "%-6s %-3s %4d pins from %.3f to %.3f um" $side $layer_name $count \
        [lindex $usable $first_index] [lindex $usable [expr {$index - $step}]]]
}

lassign [die_box] die_left die_bottom die_right die_top

if {$design ne $top_level} {

    # PARTITION PINS
    # The pins spread over the span between the side columns of macros, which stand on
    # the core's west and east edges. A middle column does not reach the port edge.
    set pin_pitch_tracks $partition_pin_pitch_tracks
    lassign [core_box] core_left - core_right -
    set low $die_left
    set high $die_right
    set middle [expr {($die_left + $die_right) / 2}]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        if {abs([microns [$box xMin]] - $core_left) < 1e-3} {
            set low [expr {max($low, [microns [$box xMax]] + $macro_halo)}]
        } elseif {abs([microns [$box xMax]] - $core_right) < 1e-3} {
            set high [expr {min($high, [microns [$box xMin]] - $macro_halo)}]
        }
    }
    place_side [ordered_ports $pin_order($design)] $port_edge($design) $partition_pin_layer \
        $low $high $middle 1

} else {

    # TOP PINS
    # Gram and inverse ports sit level with the spine, test and APB ports above the
    # control column. Clock and reset come in from the south below the core clock root,
    # through the channel between tiles 2 and 3.
    set pin_pitch_tracks $top_pin_pitch_tracks
    set spine_middle [expr {([dict get $plan spine_bottom_um] + [dict get $plan spine_top_um]) / 2}]
    lassign [dict get $plan control_box_um] control_left - control_right -
    set all_patterns {}
    foreach {side patterns} $top_pins {
        lappend all_patterns {*}$patterns
    }
    ordered_ports $all_patterns
    foreach {side patterns} $top_pins {
        set ports [ordered_ports $patterns 0]
        switch $side {
            west {
                place_side $ports west $top_horizontal_pin_layer $die_bottom $die_top $spine_middle 0
            }
            east {
                place_side $ports east $top_horizontal_pin_layer $die_bottom $die_top $spine_middle 0
            }
            north {
                place_side $ports north $top_vertical_pin_layer $control_left $control_right \
                    [expr {($control_left + $control_right) / 2}] 1
            }
            south {
                place_side $ports south $top_vertical_pin_layer $die_left $die_right \
                    [lindex [dict get $plan clock_root_um] 0] 0
            }
        }
    }
}

save_stage 3_pins
