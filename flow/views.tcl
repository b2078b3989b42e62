source [file join [file dirname [info script]] common.tcl]

set corner [required_env CORNER]
if {$design eq $top_level} {
    error "views are written for partitions only"
}

# CONSTRAINTS
# The view must not count the input driver into every arc, so the constraints are read
# in their view form, which leaves out the driving cells.
set ::env(SDC_VIEW) 1

# ONE CORNER
read_libraries
read_db $results/6_place.odb
read_sdc [required_env SDC]
set_wire_values
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $results/$design.lef
puts "wrote $results/${design}_$corner.lib and $design.lef"
