# SPARE CELL GROUPS
# Sourced by the placement stage after global placement and repair, before legalization.
# A group is named spare_<index>, its cells spare_<index>_<slot> and its tie nets
# spare_<index>_low and spare_<index>_high.

set logic_cells {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isBlock]} {
        lappend logic_cells $inst
    }
}
set group_size [expr {[llength $spare_cells] + 2}]
set group_count [expr {int(round($spare_share * [llength $logic_cells] / double($group_size)))}]

# FOCUS POINTS
# The registers of each control set are split at their median x when the set gets two
# groups, and each group stands at the centre of its half.
set centres {}
set labels {}
foreach {label entry} $spare_focus($design) {
    lassign $entry patterns count
    set points {}
    foreach inst $logic_cells {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                lappend points [list $x $y]
                break
            }
        }
    }
    if {[llength $points] < $count} {
        error "spare focus $label matches [llength $points] registers"
    }
    set points [lsort -integer -index 0 $points]
    set share [expr {[llength $points] / $count}]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $share}]
        set last [expr {$part == $count - 1 ? [llength $points] - 1 : $first + $share - 1}]
        set sum_x 0
        set sum_y 0
        foreach point [lrange $points $first $last] {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set size [expr {$last - $first + 1}]
        lappend centres [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
        lappend labels $label
    }
}

# GRID BY FARTHEST CELL
# The remaining groups go, one at a time, to the logic cell that stands farthest from every
# group so far, which spreads them evenly over the logic and leaves out macros and blocks.
# Groups are added beyond the share until no logic cell is further than nine tenths of the
# stated reach, which leaves room for legalization to move cells and groups apart.
set nearest {}
foreach inst $logic_cells {
    lassign [$inst getLocation] x y
    set best inf
    foreach centre $centres {
        set best [expr {min($best, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    lappend nearest $best
}
set reach_dbu [dbu [expr {0.9 * $spare_reach_um($design)}]]
while 1 {
    set far_index 0
    set far_distance -1
    set index 0
    foreach distance $nearest {
        if {$distance > $far_distance} {
            set far_distance $distance
            set far_index $index
        }
        incr index
    }
    if {[llength $centres] >= $group_count && $far_distance <= $reach_dbu} {
        break
    }
    if {[llength $centres] >= 2 * $group_count + [llength $spare_focus($design)]} {
        error [format "%d spare groups leave a logic cell %.1f um from the nearest, over %.1f um" \
            [llength $centres] [microns [expr {round($far_distance)}]] $spare_reach_um($design)]
    }
    set centre [[lindex $logic_cells $far_index] getLocation]
    lappend centres $centre
    lappend labels grid
    set updated {}
    foreach inst $logic_cells distance $nearest {
        lassign [$inst getLocation] x y
        lappend updated [expr {min($distance, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    set nearest $updated
}
set reach [microns [expr {round($far_distance)}]]

# GROUPS
# Inputs are tied through the group's own tie cells. Every spare cell and tie net is kept
# from the repairs, the flops excepted: a kept flop stops the clock tree builder, and
# nothing removes a flop whose output is open.
set low_master [[ord::get_db] findMaster $spare_tie_low]
set high_master [[ord::get_db] findMaster $spare_tie_high]
set group 0
foreach centre $centres label $labels {
    lassign $centre x y
    set prefix spare_$group
    set low_net [odb::dbNet_create [block] ${prefix}_low]
    set high_net [odb::dbNet_create [block] ${prefix}_high]
    set kept {}

    foreach {tie_master tie_net suffix} [list $low_master $low_net tie_low $high_master $high_net tie_high] {
        set tie [odb::dbInst_create [block] $tie_master ${prefix}_$suffix]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend kept ${prefix}_$suffix
    }

    set slot 0
    foreach cell_name $spare_cells {
        set master [[ord::get_db] findMaster $cell_name]
        if {$master eq "NULL"} {
            error "no spare master $cell_name"
        }
        set inst [odb::dbInst_create [block] $master ${prefix}_$slot]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] in $spare_high_pins} {
                $iterm connect $high_net
            } else {
                $iterm connect $low_net
            }
        }
        if {![$master isSequential]} {
            lappend kept ${prefix}_$slot
        }
        incr slot
    }

    set_dont_touch [get_cells $kept]
    set_dont_touch [get_nets [list ${prefix}_low ${prefix}_high]]
    puts [format "spare group %s (%s) at %.2f %.2f um" $prefix $label [microns $x] [microns $y]]
    incr group
}
puts [format "spare cells: %d groups of %d, %d cells against %d placed, farthest logic cell %.1f um from a group" \
    $group $group_size [expr {$group * $group_size}] [llength $logic_cells] $reach]
