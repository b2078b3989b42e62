source [file join [file dirname [info script]] common.tcl]

set corner [required_env CORNER]
set views_dir [optional_env VIEWS_DIR $results]
file mkdir $views_dir

# CONSTRAINTS
# The view must not count the input driver into every arc, so the constraints are read
# in their view form, which leaves out the driving cells. The clocks are propagated, so
# the arcs carry the tree's insertion.
set ::env(SDC_VIEW) 1
set ::clock_tree_built 1

# ONE CORNER
# A session with several corners would give every view the slow clock to output. At the
# top, read_libraries adds the partitions' views of the same corner.
read_libraries
read_db $results/10_final.odb
read_sdc [required_env SDC]
set_wire_values
read_spef $results/final.spef

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
puts "wrote $views_dir/${design}_$corner.lib and $design.lef"
