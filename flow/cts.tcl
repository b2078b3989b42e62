source [file join [file dirname [info script]] common.tcl]

load_stage_corners 6_place {SS FF} 0

# A clock buffer of the given master at x and y (database units), fed from a net, and a
# new clock net on its output. Returns both.
proc clock_buffer {master name feed x y} {
    set buffer [odb::dbInst_create [block] $master $name]
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $feed
        } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $net
        }
    }
    return [list $buffer $net]
}

# SRAM CLOCK PINS
# The tree builder puts SRAMs on a branch of their own, clocked well ahead of the
# registers, which then need many hold buffers. Each SRAM's clock gate drives its clock
# pin alone, so the gate's clock input is taken off the net here and fed again once the
# register tree is built. An SRAM without a gate has its own clock pin taken off.
proc clock_pin_gate {iterm} {
    foreach driver [[$iterm getNet] getITerms] {
        set inst [$driver getInst]
        if {[$driver isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

set sram_clocks {}
set partition_clocks {}
foreach inst [macro_instances] {
    foreach iterm [macro_clock_pins $inst] {
        if {[[$inst getMaster] getName] in $partition_levels} {
            lappend partition_clocks $iterm
            continue
        }
        set gate [clock_pin_gate $iterm]
        set feed_pin $iterm
        if {$gate ne ""} {
            set feed_pin [$gate findITerm CLK]
        }
        lappend sram_clocks [list $iterm $gate $feed_pin]
        $feed_pin disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# PARTITION CLOCK PINS
# Each partition's clock pin gets a buffer of its own on the net that feeds it. The tree
# builder moves that buffer next to the partition and feeds it from near the root, so
# the partitions are clocked early by about their own insertion, and the top's
# registers are balanced against the partitions' registers without a long wait.
set index 0
foreach iterm $partition_clocks {
    set feed [$iterm getNet]
    lassign [$iterm getAvgXY] - x y
    lassign [clock_buffer [[ord::get_db] findMaster $partition_clock_buffer] \
        partition_clock_buffer_$index $feed $x $y] buffer net
    $iterm connect $net
    puts "[[$iterm getInst] getName] clocked through [$buffer getName] from [$feed getName]"
    incr index
}
if {$index > 0} {
    detailed_placement
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    {*}[router_options cts]
report_cts -out_file $results/cts_tree.rpt

# CORE CLOCK INPUT
# The tree builder strings three buffers between the top's core clock pin and the test
# clock mux, its one sink about 95 um away. One strong buffer at the pin does that in
# half the time.
if {$design eq $top_level} {
    set port_net [[[block] findBTerm $core_clock_port] getNet]
    set chain {}
    set mux_pins {}
    set sinks {}
    set nets [list $port_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend chain $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend mux_pins $iterm
                if {[$inst getName] ni $sinks} {
                    lappend sinks [$inst getName]
                }
            }
        }
    }
    if {[llength $sinks] != 1 || [llength $chain] == 0} {
        error "core clock input: [llength $chain] buffers before [llength $sinks] sinks, expected a tree to the mux"
    }
    foreach inst $chain {
        foreach iterm [$inst getITerms] {
            set chain_net [$iterm getNet]
            $iterm disconnect
            if {$chain_net ne "NULL" && $chain_net ne $port_net && [llength [$chain_net getITerms]] == 0} {
                odb::dbNet_destroy $chain_net
            }
        }
        odb::dbInst_destroy $inst
    }
    set pin_box [[lindex [[[block] findBTerm $core_clock_port] getBPins] 0] getBBox]
    lassign [core_box] - core_bottom
    lassign [clock_buffer [[ord::get_db] findMaster $partition_clock_buffer] core_clock_input_buffer \
        $port_net [$pin_box xMin] [dbu $core_bottom]] buffer input_net
    foreach iterm $mux_pins {
        $iterm connect $input_net
    }
    puts "core clock input: [llength $chain] tree buffers replaced by [$buffer getName] before [lindex $sinks 0]"
    detailed_placement
}

# SRAMS ON THE TREE
# Each SRAM clock pin gets a buffer of its own, fed from the net that feeds the nearest
# leaf buffer. It then sits at the depth of the registers, and the leaf's slew stays as
# the tree left it. Leaves behind a clock gate are passed over, since the macros and
# their BIST run on the free clock.
proc behind_clock_gate {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

proc leaf_drivers {} {
    set drivers {}
    foreach pin [all_registers -clock_pins -clock [all_clocks]] {
        set iterm [[block] findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $drivers [$net getName]] || [behind_clock_gate $net]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                dict set drivers [$net getName] [$driver getInst]
            }
        }
    }
    return $drivers
}

set leaves [leaf_drivers]
set index 0
foreach sram_clock $sram_clocks {
    lassign $sram_clock iterm gate feed_pin
    lassign [$iterm getAvgXY] - x y
    set nearest ""
    set best 1e12
    dict for {net_name driver} $leaves {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $driver
        }
    }
    if {$nearest eq ""} {
        error "no register leaf for [[$iterm getInst] getName]"
    }
    set feed ""
    foreach input [$nearest getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set feed [$input getNet]
        }
    }
    set macro_box [[$iterm getInst] getBBox]
    set outward [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    set buffer_x [expr {$x + $outward * [dbu [expr {$macro_halo + $sram_clock_offset}]]}]
    if {$gate ne ""} {
        $gate setLocation $buffer_x $y
        $feed_pin connect $feed
        puts [format "%-32s gated by %s from %s, beside leaf %s" [[$iterm getInst] getName] [$gate getName] [$feed getName] [$nearest getName]]
        continue
    }
    lassign [clock_buffer [$nearest getMaster] sram_clock_buffer_$index $feed $buffer_x $y] buffer net
    $iterm connect $net
    puts [format "%-32s buffered from %s, beside leaf %s" [[$iterm getInst] getName] [$feed getName] [$nearest getName]]
    incr index
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the constraints take from the
# tree once it is marked as built.
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_wire_values
set_sram_hold_margin
estimate_parasitics -placement
report_clock_latency > $results/cts_latency.rpt

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

save_stage 7_cts

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_stage_timing cts
