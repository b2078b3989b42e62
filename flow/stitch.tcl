# CELLS
set scan_cell_pattern SDFH*
set first_stage_pattern {*.stage1$*}      ;# synchronizer first stages
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set scan_net_count 0

# NETLIST QUERIES AND EDITS
proc scan_cells {} {
    set cells {}
    foreach inst [[block] getInsts] {
        if {[string match $::scan_cell_pattern [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc instance_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [instance_center [$iterm getInst]]
    }
    return [list $x $y]
}

proc new_net {} {
    while {[[block] findNet scan_net_$::scan_net_count] ne "NULL"} {
        incr ::scan_net_count
    }
    return [odb::dbNet_create [block] scan_net_$::scan_net_count]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A one-input cell that is neither sequential nor a block: a buffer or an inverter.
proc is_repeater {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock] && [llength [input_pins $inst]] == 1}]
}

# The input pins that a net reaches directly or through repeaters, which placement
# may already have added on long nets.
proc repeated_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# The net at which a clock leaves its last gate, found by walking back through
# repeaters and clock gates. Registers on the same root net share a clock. A clock gate
# only stops edges, and the tree balances its branch with the free ones, so its
# registers need no lockup latch against the rest of the domain.
proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver [driver_pin $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set net [[lindex [input_pins $inst] 0] getNet]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $net
}

# The scan cells that a synchronizer's first stage feeds, through a few gates at most
# (the second stage's reset is folded into its D).
proc second_stage {inst} {
    set found {}
    set pending [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[string match $::scan_cell_pattern [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D" && $load ni $found} {
                        lappend found $load
                    }
                } elseif {![$master isSequential] && ![$master isBlock]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set pending $next
    }
    return $found
}

# Removes a net that nothing reads, with the buffers and tie cells that only drove it.
proc remove_unread {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set drivers {}
        set readers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {$readers > 0} {
            continue
        }
        foreach inst $drivers {
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [llength [input_pins $inst]] > 1} {
                continue
            }
            foreach iterm [input_pins $inst] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# The RTL ties the scan outputs low. The port leaves that net for the chain's last net.
proc drive_port {name net} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name on $::design"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_unread $old
    }
    $bterm connect $net
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name on $::design"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc bus_ports {bus} {
    set ports {}
    foreach bterm [[block] getBTerms] {
        if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
            lappend ports [list $bit [$bterm getName]]
        }
    }
    set names {}
    foreach entry [lsort -integer -index 0 $ports] {
        lappend names [lindex $entry 1]
    }
    return $names
}

# SI of each cell in turn takes the net before it. Returns the net of the last QN.
proc stitch_cells {input_net cells} {
    set net $input_net
    foreach inst $cells {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $inst QN]
    }
    return $net
}

proc lockup_latch {name data_net clock_net x y} {
    set latch [odb::dbInst_create [block] $::lockup_master $name]
    if {$latch eq "NULL"} {
        error "could not add $name"
    }
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect $clock_net
    place_near $latch $x $y
    return $latch
}

# Takes from free_units the unit of a clock root nearest to a point, or returns "".
proc take_nearest {root x y} {
    set best ""
    set best_distance 0
    dict for {unit entry} $::free_units {
        lassign $entry members unit_root ux uy
        if {$unit_root ne $root} {
            continue
        }
        set distance [expr {abs($ux - $x) + abs($uy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $unit
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        set entry [dict get $::free_units $best]
        dict unset ::free_units $best
        return $entry
    }
    return ""
}

# A chain must not end on a synchronizer's first stage, so such a cell trades places
# with the one before it.
proc settle_end {cells} {
    set count [llength $cells]
    if {$count >= 2 && [string match $::first_stage_pattern [[lindex $cells end] getName]]} {
        set cells [lreplace $cells end-1 end [lindex $cells end] [lindex $cells end-1]]
    }
    return $cells
}

# CHAINS
set chain_records {}
set chain_info [dict create]
set lockups 0

if {$design in $partition_levels} {
    # PARTITION SEGMENTS
    # The cells are cut into stripes across the port edge, one a segment, in the order
    # of the segment pins along that edge. Each segment climbs away from the edge in
    # the first half of its stripe and returns in the second.
    set inputs [bus_ports scan_in]
    set outputs [bus_ports scan_out]
    set segments [llength $inputs]
    if {$segments == 0 || [llength $outputs] != $segments} {
        error "$design has [llength $inputs] scan inputs and [llength $outputs] scan outputs"
    }
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set edge $port_edge($design)
    set along [expr {$edge in {north south} ? 0 : 1}]
    set entries {}
    foreach inst [scan_cells] {
        lassign [instance_center $inst] x y
        switch -- $edge {
            south { set depth [expr {$y - [dbu $core_y0]}] }
            north { set depth [expr {[dbu $core_y1] - $y}] }
            west { set depth [expr {$x - [dbu $core_x0]}] }
            east { set depth [expr {[dbu $core_x1] - $x}] }
        }
        lappend entries [list $inst [lindex [list $x $y] $along] $depth]
    }
    set entries [lsort -integer -index 1 $entries]
    set total [llength $entries]

    set first 0
    for {set segment 0} {$segment < $segments} {incr segment} {
        set size [expr {$total / $segments + ($segment < $total % $segments ? 1 : 0)}]
        set stripe [lrange $entries $first [expr {$first + $size - 1}]]
        incr first $size
        set half [expr {($size + 1) / 2}]
        set outbound [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set inbound [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
        set cells {}
        foreach entry [concat $outbound $inbound] {
            lappend cells [lindex $entry 0]
        }
        set cells [settle_end $cells]
        set last [stitch_cells [port_net [lindex $inputs $segment]] $cells]
        drive_port [lindex $outputs $segment] $last
        set elements {}
        foreach inst $cells {
            lappend elements [list flop [$inst getName]]
        }
        lappend chain_records [list $segment [lindex $inputs $segment] [lindex $outputs $segment] \
            [llength $cells] $elements]
    }
} else {
    # PARTITION SEGMENTS AT THE TOP
    # Each top scan input enters one partition segment, whose length comes from the
    # partition's own stitch record.
    set chains {}
    foreach input [bus_ports scan_in] output [bus_ports scan_out] {
        if {$input eq "" || $output eq ""} {
            error "the top has unequal numbers of scan inputs and outputs"
        }
        set entry NULL
        foreach iterm [repeated_loads [port_net $input]] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
                set entry [list $inst $bit]
            }
        }
        if {$entry eq "NULL"} {
            error "$input enters no partition segment"
        }
        lappend chains [list $input $output {*}$entry]
    }

    set segment_lengths [dict create]
    foreach chain $chains {
        set master [[[lindex $chain 2] getMaster] getName]
        if {[dict exists $segment_lengths $master]} {
            continue
        }
        set record_file $build_root/$master/scan_chains.txt
        if {![file exists $record_file]} {
            error "no stitch record $record_file of partition $master"
        }
        set lengths {}
        set channel [open $record_file]
        foreach line [split [read $channel] \n] {
            if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> segment length]} {
                dict set lengths $segment $length
            }
        }
        close $channel
        dict set segment_lengths $master $lengths
    }

    # LOCKUP POINTS
    # One latch stands outside each partition's scan output pin, clocked by the net that
    # clocks the partition.
    set offset [dbu [expr {$block_halo + 1.0}]]
    set chain_count [llength $chains]
    set primary_root ""
    for {set index 0} {$index < $chain_count} {incr index} {
        lassign [lindex $chains $index] input output inst bit
        set lengths [dict get $segment_lengths [[$inst getMaster] getName]]
        if {![dict exists $lengths $bit]} {
            error "no length for segment $bit of [$inst getName]"
        }
        set clock_net [[$inst findITerm core_clk] getNet]
        set root [[clock_root $clock_net] getName]
        if {$primary_root eq ""} {
            set primary_root $root
        } elseif {$root ne $primary_root} {
            error "partition [$inst getName] is clocked from $root, not $primary_root"
        }
        set pin [$inst findITerm "scan_out\[$bit\]"]
        lassign [pin_center $pin] x y
        set box [$inst getBBox]
        if {$y - [$box yMin] < $offset} {
            set y [expr {[$box yMin] - $offset}]
        } elseif {[$box yMax] - $y < $offset} {
            set y [expr {[$box yMax] + $offset}]
        } elseif {$x - [$box xMin] < $offset} {
            set x [expr {[$box xMin] - $offset}]
        } else {
            set x [expr {[$box xMax] + $offset}]
        }
        dict set chain_info $index [dict create input $input output $output inst $inst bit $bit \
            segment [dict get $lengths $bit] clock $clock_net x $x y $y \
            data [output_net $inst "scan_out\[$bit\]"] head {} tail {}]
    }

    # TOP CELLS
    # A synchronizer's two stages travel as one unit, so that the first stage feeds only
    # the second, also along the chain.
    set cells [scan_cells]
    set partner [dict create]
    foreach inst $cells {
        if {[string match $first_stage_pattern [$inst getName]]} {
            set followers [second_stage $inst]
            if {[llength $followers] == 1} {
                dict set partner $inst [lindex $followers 0]
            }
        }
    }
    set paired [dict values $partner]
    set units [dict create]
    set unit_index 0
    foreach inst $cells {
        if {$inst in $paired} {
            continue
        }
        set members [list $inst]
        if {[dict exists $partner $inst]} {
            lappend members [dict get $partner $inst]
        }
        set root [[clock_root [[$inst findITerm CLK] getNet]] getName]
        dict set units $unit_index [list $members $root {*}[instance_center $inst]]
        incr unit_index
    }

    # BALANCED LENGTHS
    set total [llength $cells]
    dict for {index info} $chain_info {
        incr total [dict get $info segment]
    }
    set base [expr {$total / $chain_count}]
    set longer [expr {$total % $chain_count}]
    set order {}
    dict for {index info} $chain_info {
        lappend order [list $index [dict get $info segment]]
    }
    set rank 0
    foreach entry [lsort -integer -decreasing -index 1 $order] {
        set index [lindex $entry 0]
        set demand [expr {$base + ($rank < $longer ? 1 : 0) - [lindex $entry 1]}]
        if {$demand < 0} {
            error "segment of chain $index is longer than the balanced length $base"
        }
        dict set chain_info $index demand $demand
        incr rank
    }

    # OTHER CLOCK DOMAINS
    # Registers of another clock root (the APB domain) follow the lockup latch of the
    # chains whose lockup points lie nearest to them, so that a chain crosses domains at
    # most once. Each such chain returns to the primary domain before its scan output,
    # which the constraints time against the core clock: a chain that ended on an APB
    # register would add a crossing from that register to the port.
    set ::free_units $units
    set other_roots {}
    dict for {unit entry} $units {
        set root [lindex $entry 1]
        if {$root ne $primary_root && $root ni $other_roots} {
            lappend other_roots $root
        }
    }
    foreach root $other_roots {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        dict for {unit entry} $units {
            if {[lindex $entry 1] eq $root} {
                set sum_x [expr {$sum_x + [lindex $entry 2]}]
                set sum_y [expr {$sum_y + [lindex $entry 3]}]
                incr count
            }
        }
        set hosts {}
        dict for {index info} $chain_info {
            if {[dict get $info tail] eq "" && [dict get $info demand] > 0} {
                set distance [expr {abs([dict get $info x] - $sum_x / $count) + abs([dict get $info y] - $sum_y / $count)}]
                lappend hosts [list $index $distance]
            }
        }
        foreach host [lsort -real -index 1 $hosts] {
            set index [lindex $host 0]
            set x [dict get $chain_info $index x]
            set y [dict get $chain_info $index y]
            set tail {}
            set demand [dict get $chain_info $index demand]
            while {$demand > 0} {
                set entry [take_nearest $root $x $y]
                if {$entry eq ""} {
                    break
                }
                lassign $entry members unit_root x y
                lappend tail {*}$members
                incr demand -[llength $members]
            }
            dict set chain_info $index tail $tail
            dict set chain_info $index demand $demand
            if {$entry eq ""} {
                break
            }
        }
    }

    # PRIMARY DOMAIN
    # Every chain with room left takes in turn the free register nearest to its end,
    # which is the lockup point or the last register of its other domain.
    dict for {index info} $chain_info {
        set tail [dict get $info tail]
        if {$tail eq ""} {
            set end($index) [list [dict get $info x] [dict get $info y]]
        } else {
            set end($index) [instance_center [lindex $tail end]]
        }
    }
    while {[dict size $::free_units] > 0} {
        set taken 0
        dict for {index info} $chain_info {
            if {[dict get $chain_info $index demand] <= 0} {
                continue
            }
            set entry [take_nearest $primary_root {*}$end($index)]
            if {$entry eq ""} {
                continue
            }
            lassign $entry members unit_root x y
            dict set chain_info $index head [concat [dict get $chain_info $index head] $members]
            dict set chain_info $index demand [expr {[dict get $chain_info $index demand] - [llength $members]}]
            set end($index) [list $x $y]
            incr taken
        }
        if {$taken == 0} {
            error "[dict size $::free_units] top scan units found no chain"
        }
    }

    # STITCH
    # The latch is transparent while its clock is low, and it takes the clock from the
    # partition's own clock pin, so it has closed before the partition's last flop
    # launches. The top flop after it sees the new value only from the falling edge,
    # which gives half a period of hold margin whatever the skew between the two trees.
    dict for {index info} $chain_info {
        set input [dict get $info input]
        set output [dict get $info output]
        set inst [dict get $info inst]
        set head [dict get $info head]
        set tail [dict get $info tail]
        set latch [lockup_latch scan_lockup_$index [dict get $info data] [dict get $info clock] \
            [dict get $info x] [dict get $info y]]
        incr lockups
        set elements [list [list segment [$inst getName] [dict get $info bit] [dict get $info segment]] \
            [list lockup [$latch getName]]]
        if {$tail ne "" && $head eq ""} {
            error "chain $index would end on a register of another clock domain"
        }
        set head [settle_end $head]
        set net [stitch_cells [output_net $latch Q] $tail]
        foreach inst $tail {
            lappend elements [list flop [$inst getName]]
        }
        if {$tail ne ""} {
            # The chain changes clock domain here, so a second latch on the launching
            # clock, that of the last register of the other domain, holds the value
            # for half a period.
            set last [lindex $tail end]
            lassign [instance_center $last] x y
            set latch [lockup_latch scan_lockup_${index}_domain $net [[$last findITerm CLK] getNet] $x $y]
            incr lockups
            lappend elements [list lockup [$latch getName]]
            set net [output_net $latch Q]
        }
        set net [stitch_cells $net $head]
        foreach inst $head {
            lappend elements [list flop [$inst getName]]
        }
        drive_port $output $net
        set length [expr {[dict get $info segment] + [llength $head] + [llength $tail]}]
        lappend chain_records [list $index $input $output $length $elements]
    }
}

# CHECKS
set on_chains [dict create]
foreach record $chain_records {
    lassign $record index input output length elements
    foreach element $elements {
        lassign $element kind name
        if {$kind ne "flop"} {
            continue
        }
        if {[dict exists $on_chains $name]} {
            error "$name is on chains [dict get $on_chains $name] and $index"
        }
        dict set on_chains $name $index
    }
    lassign [lindex $elements end] kind name
    if {$kind eq "flop" && [string match $first_stage_pattern $name]} {
        error "chain $index ends on the synchronizer stage $name"
    }
}
set stitched [dict size $on_chains]
if {$stitched != [llength [scan_cells]]} {
    error "[expr {[llength [scan_cells]] - $stitched}] scan cells are on no chain"
}

# RECORD
set record [open $results/scan_chains.txt w]
set lengths {}
foreach entry $chain_records {
    lassign $entry index input output length elements
    lappend lengths $length
    puts $record "chain $index $input $output $length"
    foreach element $elements {
        puts $record [join $element " "]
    }
}
close $record
puts "scan chains: [llength $chain_records], $stitched scan cells, lengths [tcl::mathfunc::min {*}$lengths]\
    to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
