source [file join [file dirname [info script]] common.tcl]

set spef [required_env HANDOFF_SPEF]

read_libraries
read_physical_libraries
read_def [required_env HANDOFF_SOURCE]/final.def

# EXTRACTION
# The kit's rules hold one process corner, so one extraction serves SS, TT and FF.
# setRC.tcl gives the via resistances, which the technology LEF leaves out.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "wrote $spef"
