set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set design $env(DESIGN)
set def $env(CHECK_DEF)
set check_chains [expr {[info exists env(CHECK_CHAINS)] && $env(CHECK_CHAINS) eq "1"}]
set passed 0
set failed 0

proc result {name ok detail} {
    if {$ok} {
        incr ::passed
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-22s %s" $name $detail]
    }
}

# VIEWS AND LAYOUT
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
if {$design eq $top_level} {
    foreach lef $env(BLOCK_LEFS) {
        read_lef $lef
    }
}
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::unit}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [box_um [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set die_middle_x [expr {($die_left + $die_right) / 2}]
set die_middle_y [expr {($die_bottom + $die_top) / 2}]

set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getName] eq $tap_master} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}

# Side of a box on which the signal pins of an instance lie, after its orientation.
proc pin_side {inst} {
    set box [box_um [$inst getBBox]]
    lassign $box left bottom right top
    set count [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2}]
        set y [expr {([um [$pin yMin]] + [um [$pin yMax]]) / 2}]
        set distances [list west [expr {$x - $left}] east [expr {$right - $x}] \
            south [expr {$y - $bottom}] north [expr {$top - $y}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        dict incr count $nearest
    }
    return [lindex [lsort -integer -stride 2 -index 1 -decreasing $count] 0]
}

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
result placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"

# UTILIZATION
set row_area 0.0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] left bottom right top
    set row_area [expr {$row_area + ($right - $left) * ($top - $bottom)}]
}
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set measured [expr {$row_area > 0 ? $cell_area / $row_area : 0}]
if {$design ne $top_level} {
    result utilization [expr {abs($measured - $utilization) <= $utilization_tolerance}] \
        [format "%.3f of the rows, target %.2f within %.2f" $measured $utilization $utilization_tolerance]
} else {
    puts [format "INFO  %-22s %.3f of the rows, not a target at the top" utilization $measured]
}

# MACROS AND PARTITIONS
if {$design ne $top_level} {
    set expected 0
    foreach {side patterns} $macro_columns($design) {
        incr expected [llength $patterns]
    }
    result macro_count [expr {[llength $macros] == $expected}] "[llength $macros] macros, $expected in the columns"
    set core_height [expr {[um [[$block getCoreArea] dy]]}]
    result height [expr {abs($core_height - $partition_core_height) < 1e-3}] \
        [format "core %.2f um tall, partitions %.2f" $core_height $partition_core_height]
    # The west column faces east, the middle and east columns face west.
    set wrong {}
    foreach inst $macros {
        set facing ""
        foreach {column patterns} $macro_columns($design) {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    set facing [expr {$column eq "west" ? "east" : "west"}]
                }
            }
        }
        set side [pin_side $inst]
        if {$side ne $facing} {
            lappend wrong "[$inst getName] [$inst getOrient] pins $side"
        }
    }
    result macro_orientation [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : "every macro's pins face the logic"}]
    set halo $macro_halo
} else {
    set wrong {}
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] left bottom right top
        set facing [expr {($bottom + $top) / 2 > $die_middle_y ? "south" : "north"}]
        set side [pin_side $inst]
        if {$side ne $facing} {
            lappend wrong "[$inst getName] [$inst getOrient] pins $side"
        }
    }
    result partition_orientation [expr {[llength $wrong] == 0 && [llength $macros] == 5}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] partitions face the spine"}]

    # Plain channels between side-by-side partitions, and the spine between the rows.
    set channels {}
    set too_wide {}
    foreach first $macros {
        lassign [box_um [$first getBBox]] left1 bottom1 right1 top1
        set nearest ""
        foreach second $macros {
            lassign [box_um [$second getBBox]] left2 bottom2 right2 top2
            if {$second eq $first || $left2 < $right1 || $bottom2 >= $top1 || $top2 <= $bottom1} {
                continue
            }
            set gap [expr {$left2 - $right1}]
            if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
            }
        }
        if {$nearest ne ""} {
            lappend channels [format %.2f $nearest]
            if {$nearest > $channel_limit} {
                lappend too_wide "[$first getName] [format %.2f $nearest]"
            }
        }
    }
    result channels [expr {[llength $channels] > 0 && [llength $too_wide] == 0}] \
        "widths [join $channels {, }] um, limit $channel_limit"
    set north_bottom $die_top
    set south_top $die_bottom
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] left bottom right top
        if {($bottom + $top) / 2 > $die_middle_y} {
            set north_bottom [expr {min($north_bottom, $bottom)}]
        } else {
            set south_top [expr {max($south_top, $top)}]
        }
    }
    set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
    result aspect [expr {abs($aspect - $top_aspect) <= $top_aspect_tolerance}] \
        [format "%.1f x %.1f um, %.2f to 1, target %.1f within %.1f" [expr {$die_right - $die_left}] \
            [expr {$die_top - $die_bottom}] $aspect $top_aspect $top_aspect_tolerance]
    set spine [expr {$north_bottom - $south_top}]
    result spine [expr {$spine >= $spine_minimum}] [format "%.2f um between the rows, at least %.2f" $spine $spine_minimum]
    set halo $block_halo
}

# KEEP-OUTS
set intruders 0
foreach inst $macros {
    lassign [box_um [$inst getBBox]] left bottom right top
    set left [expr {$left - $halo + 1e-3}]
    set bottom [expr {$bottom - $halo + 1e-3}]
    set right [expr {$right + $halo - 1e-3}]
    set top [expr {$top + $halo - 1e-3}]
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] row_left row_bottom row_right row_top
        if {$row_left < $right && $row_right > $left && $row_bottom < $top && $row_top > $bottom} {
            incr intruders
        }
    }
}
result keep_out [expr {$intruders == 0}] "$intruders rows inside a halo of $halo um"

# TAPS
# Only taps in the cell's own row count, which is stricter than the kit's rule.
set taps_by_row [dict create]
foreach inst $taps {
    lassign [box_um [$inst getBBox]] left bottom right top
    dict lappend taps_by_row [format %.3f $bottom] [expr {($left + $right) / 2}]
}
set far 0
set worst 0.0
foreach inst $cells {
    lassign [box_um [$inst getBBox]] left bottom right top
    set x [expr {($left + $right) / 2}]
    set nearest 1e9
    set key [format %.3f $bottom]
    if {[dict exists $taps_by_row $key]} {
        foreach tap_x [dict get $taps_by_row $key] {
            set nearest [expr {min($nearest, abs($tap_x - $x))}]
        }
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $tap_reach} {
        incr far
    }
}
set bare_rows 0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] left bottom right top
    set covered 0
    set key [format %.3f $bottom]
    if {[dict exists $taps_by_row $key]} {
        foreach tap_x [dict get $taps_by_row $key] {
            if {$tap_x >= $left && $tap_x <= $right} {
                set covered 1
            }
        }
    }
    if {!$covered} {
        incr bare_rows
    }
}
result taps [expr {$far == 0 && $bare_rows == 0 && [llength $taps] > 0}] \
    [format "%d taps, %d cells beyond %.0f um, farthest %.1f um, %d rows without a tap" \
        [llength $taps] $far $tap_reach $worst $bare_rows]

# PIN SIDES
proc bterm_side {bterm} {
    set sides {}
    foreach pin [$bterm getBPins] {
        lassign [box_um [$pin getBBox]] left bottom right top
        set distances [list west [expr {$left - $::die_left}] east [expr {$::die_right - $right}] \
            south [expr {$bottom - $::die_bottom}] north [expr {$::die_top - $top}]]
        lappend sides [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    }
    return [lsort -unique $sides]
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    if {$design ne $top_level} {
        set expected $port_edge($design)
    } else {
        set expected ""
        foreach {side patterns} $top_pins {
            foreach pattern $patterns {
                if {$expected eq "" && [string match $pattern $name]} {
                    set expected $side
                }
            }
        }
    }
    set actual [bterm_side $bterm]
    if {$actual ne $expected} {
        lappend misplaced "$name on '$actual', not '$expected'"
    }
}
result pin_sides [expr {[llength $misplaced] == 0 && $signal_pins > 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] wrong: [join [lrange $misplaced 0 4] {; }]" : "$signal_pins pins on their sides"}]

# ROUTING LAYERS
set limits_file $root/signoff/$design.limits.toml
set limit_top ""
set limit_supply ""
if {[file exists $limits_file]} {
    set stream [open $limits_file]
    set section ""
    while {[gets $stream line] >= 0} {
        regexp {^\s*\[([^\]]+)\]} $line -> section
        if {$section eq "routing"} {
            regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> limit_top
            regexp {^\s*top_supply_layer\s*=\s*"([^"]+)"} $line -> limit_supply
        }
    }
    close $stream
}
proc layer_number {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}
if {$limit_top eq "" || $limit_supply eq ""} {
    result routing_limits 0 "no \[routing\] layers in $limits_file"
} else {
    set flow_top [lindex [split $signal_layers($design) -] 1]
    set flow_clock_top [lindex [split $clock_layers($design) -] 1]
    result flow_layers [expr {$flow_top eq $limit_top && [layer_number $flow_clock_top] <= [layer_number $limit_top]}] \
        "signals to $flow_top and clocks to $flow_clock_top, limit $limit_top"
    set high_pins {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set level [[$shape getTechLayer] getRoutingLevel]
                set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $limit_supply : $limit_top}]
                if {$level > [layer_number $limit]} {
                    lappend high_pins [$bterm getName]
                }
            }
        }
    }
    result pin_layers [expr {[llength $high_pins] == 0}] \
        [expr {[llength $high_pins] ? "above the limit: [lrange [lsort -unique $high_pins] 0 4]" : "signal pins to $limit_top, supply pins to $limit_supply"}]
    set highest 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    continue
                }
                set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
            }
        }
    }
    result supply_layers [expr {$highest > 0 && $highest <= [layer_number $limit_supply]}] \
        "grid up to routing level $highest, limit $limit_supply"
}

# SCAN CELLS
set plain 0
set scan_cells 0
set loose_enable 0
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [expr {$enable_port eq "NULL" ? "NULL" : [$enable_port getNet]}]
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[regexp $scan_pattern $master_name]} {
        incr plain
    }
    if {[string match SDFH* $master_name]} {
        incr scan_cells
        set se [[$inst findITerm SE] getNet]
        if {$se eq "NULL"} {
            incr loose_enable
        }
    }
}
result scan_cells [expr {$plain == 0 && $scan_cells > 0 && $loose_enable == 0 && $enable_net ne "NULL"}] \
    "$scan_cells scan cells, $plain plain flops left, $loose_enable with SE open"

# SCAN CHAINS
# A chain runs from scan_in[i] through scan cells (QN to SI), lockup latches (D to Q)
# and partition segments to scan_out[i], with buffers and inverters between them.
# A scan cell's QN also feeds functional logic, so the next element is searched for
# through repeaters alone, and exactly one must be found.
proc repeater_output {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
        return NULL
    }
    set inputs 0
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            if {$output ne "NULL"} {
                return NULL
            }
            set output $iterm
        }
    }
    return [expr {$inputs == 1 ? $output : "NULL"}]
}

# Chain elements and ports that a net reaches through repeaters: {flop INST}, {latch INST},
# {segment INST BIT} and {port NAME}.
proc chain_targets {start_net} {
    set found {}
    set pending [list $start_net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master_name] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(DHL|DLL)} $master_name] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in(.*)$} $pin -> bit]} {
                lappend found [list segment $inst $bit]
            } elseif {[set output [repeater_output $inst]] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

# Flop count of the chain from a scan input, or -1 where it forks, loops or misses its
# scan output. A partition's segment is not seen from here: the chain goes on from the
# matching scan output.
proc chain_length {start_net expected_end} {
    set net $start_net
    set length 0
    set visited [dict create]
    while 1 {
        set elements {}
        set ports {}
        foreach target [chain_targets $net] {
            if {[lindex $target 0] eq "port"} {
                lappend ports [lindex $target 1]
            } else {
                lappend elements $target
            }
        }
        if {[llength $elements] == 0} {
            # An input that reaches nothing is not stitched yet.
            return [expr {$expected_end in $ports || [dict size $visited] == 0 ? $length : -1}]
        }
        if {[llength $elements] > 1} {
            return -1
        }
        lassign [lindex $elements 0] kind inst bit
        if {[dict exists $visited [$inst getName]$bit]} {
            return -1
        }
        dict set visited [$inst getName]$bit 1
        switch $kind {
            flop {
                incr length
                set net [[$inst findITerm QN] getNet]
            }
            latch {
                set net [[$inst findITerm Q] getNet]
            }
            segment {
                incr ::partition_crossings
                set output [$inst findITerm scan_out$bit]
                set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
            }
        }
    }
}

set lengths {}
set broken {}
set partition_crossings 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in(.*)$} [$bterm getName] -> bit]} {
        set net [$bterm getNet]
        set length [expr {$net eq "NULL" ? 0 : [chain_length $net scan_out$bit]}]
        if {$length < 0} {
            lappend broken [$bterm getName]
        } else {
            lappend lengths $length
        }
    }
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
if {[llength $broken]} {
    result chains 0 "no single path to the scan output from [join $broken {, }]"
} elseif {$longest == 0} {
    if {$check_chains} {
        result chains 0 "no chain is stitched"
    } else {
        puts [format "INFO  %-22s not stitched yet, so balance was not checked" chains]
    }
} elseif {$partition_crossings > 0} {
    # Balance takes the partitions' segments, which the scan check counts.
    result chains [expr {$shortest > 0}] \
        "[llength $lengths] chains through $partition_crossings partition segments, top segments of $shortest to $longest cells"
} else {
    result chains [expr {$shortest > 0 && $shortest >= 0.95 * $longest}] \
        "[llength $lengths] chains of $shortest to $longest cells, at least 95% of the longest"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
