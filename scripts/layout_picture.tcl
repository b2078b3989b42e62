set def $env(PICTURE_DEF)
set png $env(PICTURE_PNG)
# Cells drawn smaller than a few pixels are left out, hence the fine default scale.
set microns_per_pixel [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.15}]

# VIEWS
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
if {[info exists env(BLOCK_LEFS)]} {
    foreach lef $env(BLOCK_LEFS) {
        read_lef $lef
    }
}
read_def $def

# The picture covers the die and a margin of 2.5% of its longer side for the pins, so
# that a cell's pixel follows from its position.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {0.025 * max([$die dx], [$die dy]) / double($microns)}]
set left [expr {[$die xMin] / double($microns) - $margin}]
set bottom [expr {[$die yMin] / double($microns) - $margin}]
set right [expr {[$die xMax] / double($microns) + $margin}]
set top [expr {[$die yMax] / double($microns) + $margin}]

# USED SPARES
# A spare counts as used once an input has left its group's tie nets or an output is wired.
if {[info exists env(PICTURE_MARKS)]} {
    set marks [open $env(PICTURE_MARKS) w]
    set used_count 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} {
            continue
        }
        set tie_nets [list spare_${group}_low spare_${group}_high]
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal] || [$net getName] ni $tie_nets} {
                set used 1
            }
        }
        if {$used} {
            set box [$inst getBBox]
            set x [expr {(([$box xMin] + [$box xMax]) / 2.0 / $microns - $left) / $microns_per_pixel}]
            set y [expr {($top - ([$box yMin] + [$box yMax]) / 2.0 / $microns) / $microns_per_pixel}]
            puts $marks [format "%s %.1f %.1f" [$inst getName] $x $y]
            incr used_count
        }
    }
    close $marks
    puts "used spares: $used_count"
}

# PICTURE
# Supply straps and rails hide the cells at this scale.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Misc/Labels} {
    lappend options -display_option [list $control false]
}
save_image -area [list $left $bottom $right $top] -resolution $microns_per_pixel {*}$options $png
puts "wrote $png"
