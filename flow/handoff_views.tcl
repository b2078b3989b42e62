source [file join [file dirname [info script]] common.tcl]

set corner [required_env CORNER]
set source_dir [required_env HANDOFF_SOURCE]
set liberty [required_env HANDOFF_LIBERTY]
set nominal [required_env HANDOFF_NOMINAL]

# DERATES
# The model writer leaves the constraints' derates out of every delay arc and keeps them in
# the port checks. The design-wide factors are taken down while the constraints are read,
# and the delay arcs are scaled by them below, so that the model's clock to output is that
# of the derated path. Derates on cells or nets of their own (the SRAMs in a partition) are
# not carried over.
set design_derates [dict create]
rename ::set_timing_derate ::sdc_set_timing_derate
proc ::set_timing_derate {args} {
    set sides {}
    set kinds {}
    set words {}
    set split 0
    foreach word $args {
        switch -- $word {
            -early - -late {lappend sides [string range $word 1 end]}
            -cell_delay - -net_delay - -cell_check {lappend kinds [string range $word 1 end]}
            -clock - -data - -rise - -fall {set split 1}
            default {lappend words $word}
        }
    }
    if {[llength $words] == 1 && [llength $sides] == 1} {
        if {$split} {
            error "handoff_views: a design-wide derate by clock, data or edge cannot be carried into the model: $args"
        }
        if {![llength $kinds]} {
            set kinds {cell_delay net_delay}
        }
        foreach kind $kinds {
            dict set ::design_derates [lindex $sides 0] $kind [lindex $words 0]
        }
    }
    ::sdc_set_timing_derate {*}$args
}

# Scales the delay arcs of a written model, early groups (those with an sdf_cond) and
# minimum tree paths by the early factor, the others by the late one. Transitions and
# checks stay as written.
proc derate_model {from to early late} {
    set input [open $from]
    set output [open $to w]
    set group {}
    set counts [dict create early 0 late 0]
    while {[gets $input line] >= 0} {
        if {$line eq "      timing() \{"} {
            set group [list $line]
        } elseif {[llength $group]} {
            lappend group $line
            if {$line eq "      \}"} {
                set side [write_group $output $group $early $late]
                if {$side ne ""} {
                    dict incr counts $side
                }
                set group {}
            }
        } else {
            puts $output $line
        }
    }
    close $input
    close $output

    # An arc without its early group would carry the late factor into hold.
    if {[dict get $counts late] == 0 || [dict get $counts early] != [dict get $counts late]} {
        error "handoff_views: $from has [dict get $counts early] early and [dict get $counts late] late delay arcs"
    }
    return [dict get $counts late]
}

# Writes one timing group, scaled where it is a delay arc, and returns its side.
proc write_group {stream lines early late} {
    set text [join $lines \n]
    if {![regexp {timing_type : (\w+);} $text -> type]} {
        set type combinational
    }
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
        set side [expr {$type eq "min_clock_tree_path" ? "early" : "late"}]
    } elseif {$type in {rising_edge falling_edge combinational combinational_rise combinational_fall
                        three_state_enable three_state_disable}} {
        set side [expr {[string match "*sdf_cond :*" $text] ? "early" : "late"}]
    } else {
        set side ""
    }
    set factor [expr {$side eq "early" ? $early : $side eq "late" ? $late : 1.0}]
    set delay 0
    foreach line $lines {
        if {[regexp {^        cell_(rise|fall)\(} $line]} {
            set delay 1
        } elseif {$delay && $line eq "        \}"} {
            set delay 0
        } elseif {$delay && [regexp {^(.*")([-0-9.,e]+)(".*)$} $line -> head numbers tail]} {
            set numbers [join [lmap value [split $numbers ,] {format %.3f [expr {$value * $factor}]}] ,]
            set line $head$numbers$tail
        }
        puts $stream $line
    }
    return $side
}

# CONSTRAINTS
# The view form leaves out the driving cells, which the model would count into every arc.
set ::env(SDC_VIEW) 1
set ::clock_tree_built 1

# ONE CORNER
# At the top, read_libraries adds the partitions' nominal models of the same corner.
read_libraries
read_db $source_dir/final.odb
read_sdc [required_env SDC]
set_wire_values
read_spef [required_env HANDOFF_SPEF]

foreach side {early late} {
    foreach kind {cell_delay net_delay} {
        if {![dict exists $design_derates $side $kind]} {
            dict set design_derates $side $kind 1.0
        }
    }
    if {[dict get $design_derates $side cell_delay] != [dict get $design_derates $side net_delay]} {
        error "handoff_views: $side cell and net derates differ, which one factor a model arc cannot carry"
    }
}
set early [dict get $design_derates early cell_delay]
set late [dict get $design_derates late cell_delay]

write_timing_model -library_name ${design}_$corner $nominal
set arcs [derate_model $nominal $liberty $early $late]
puts "wrote $nominal and $liberty, $arcs pairs of delay arcs scaled by $early early and $late late"

set abstract [optional_env HANDOFF_ABSTRACT ""]
if {$abstract ne ""} {
    write_abstract_lef -bloat_occupied_layers $abstract
    puts "wrote $abstract"
}
