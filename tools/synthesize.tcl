set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the fakeram views in ns come last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# DESIGN
set rtl_options [list -top $top]
foreach box $env(SYNTH_BOXES) {
    lappend rtl_options -blackbox $box
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)

foreach module $env(SYNTH_KEEP) {
    set_keep_hierarchy $module
}

# REGISTERS
# Register names must match the RTL for the equivalence and rtl checks, so nothing is merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# VT MIX
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
file delete -force $out/synth_stages
synthesize -stages $out/synth_stages

# REPORTS
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_cell_usage -flat > $out/synth_usage.txt
write_register_record $out/synth_registers.tsv

# CELL COUNTS
set total 0
set flops 0
set macros 0
set boxes 0
set slvt 0
set area 0.0
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $env(SYNTH_BOXES)} {
        incr boxes
        continue
    }
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr macros
    } elseif {[dict exists $registers [get_full_name $cell]]} {
        incr flops
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set slvt_share [expr {$total ? double($slvt) / $total : 0.0}]

set counts [open $out/synth_counts.txt w]
puts $counts "level $top"
puts $counts "cells $total"
puts $counts "flops $flops"
puts $counts "macros $macros"
puts $counts "partitions $boxes"
puts $counts "slvt_cells $slvt"
puts $counts [format "slvt_share %.4f" $slvt_share]
puts $counts [format "wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
puts $counts [format "tns_ps %.1f" [total_negative_slack -max]]
puts $counts [format "area_um2 %.1f" $area]
close $counts

if {$slvt_share > $env(SYNTH_SLVT_CAP)} {
    error [format "SLVT cells are %.1f%% of %d, over the cap of %.0f%%" \
        [expr {100 * $slvt_share}] $total [expr {100 * $env(SYNTH_SLVT_CAP)}]]
}

# NETLIST
write_netlist $out/synth.v
