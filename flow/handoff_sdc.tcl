source [file join [file dirname [info script]] common.tcl]

set mode [required_env SIGNOFF_MODE]
set sdc_file [required_env HANDOFF_SDC]

# The port budgets stand at the mean clock arrival of the routed tree, with the
# extraction that goes into the handoff.
set ::clock_tree_built 1
read_libraries
read_db [required_env HANDOFF_SOURCE]/final.odb
read_sdc [required_env SDC]
read_spef [required_env HANDOFF_SPEF]

write_sdc -no_timestamp $sdc_file.body
set body [open $sdc_file.body]
set text [read $body]
close $body
file delete $sdc_file.body
set stream [open $sdc_file w]
puts $stream "# $design, mode $mode, written by flow/handoff_sdc.tcl from constraints/$design.sdc"
puts -nonewline $stream $text
close $stream
puts "wrote $sdc_file"
