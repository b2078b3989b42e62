set def $env(CONGESTION_DEF)
set png $env(CONGESTION_PNG)
set microns_per_pixel [expr {[info exists env(CONGESTION_RESOLUTION)] ? $env(CONGESTION_RESOLUTION) : 0.25}]
source [file join [file dirname [info script]] .. flow settings.tcl]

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

# GLOBAL ROUTE
# Same layers and held-back tracks as the route stage. Overflow is allowed so that a
# congested placement still gives a map.
set_routing_layers -signal $signal_layers($env(DESIGN)) -clock $clock_layers($env(DESIGN))
foreach {layer_name adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer_name $adjustment
}
global_route -allow_congestion -verbose

# HEAT MAP
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Misc/Labels} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list {Heat Maps/Routing Congestion} true]
save_image -resolution $microns_per_pixel {*}$options $png
puts "wrote $png"
