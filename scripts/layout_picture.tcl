# Usage: openroad -exit scripts/layout_picture.tcl with PICTURE_DEF, PICTURE_PNG and the
# LEF variables of the flow set, and QT_QPA_PLATFORM=offscreen.
set def $env(PICTURE_DEF)
set png $env(PICTURE_PNG)
set width_pixels [expr {[info exists env(PICTURE_WIDTH)] ? $env(PICTURE_WIDTH) : 900}]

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
set block [ord::get_db_block]
set die [$block getDieArea]
set microns_per_pixel [expr {double([$die dx]) / [$block getDbUnitsPerMicron] / $width_pixels}]
# Supply straps and rails hide the cells at this scale.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Misc/Labels} {
    lappend options -display_option [list $control false]
}
save_image -resolution $microns_per_pixel {*}$options $png
puts "wrote $png"
