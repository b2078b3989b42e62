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

# PICTURE
# Supply straps and rails hide the cells at this scale.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Misc/Labels} {
    lappend options -display_option [list $control false]
}
save_image -resolution $microns_per_pixel {*}$options $png
puts "wrote $png"
