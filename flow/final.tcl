source [file join [file dirname [info script]] common.tcl]

set ::sdc_edge_limit 1
load_stage_corners 9_eco {SS FF}

# FILLERS
filler_placement $filler_cells
global_connect
check_supply_pins
check_placement -verbose

# Every site of every row must be taken, or the rails break off at the gap. Rows at one
# height can lie on both sides of a macro, so each is summed on its own.
set rows_at [dict create]
set filled [dict create]
foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$row getName] [$box xMin] [$box xMax]]
    dict set filled [$row getName] 0
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} {
        continue
    }
    foreach entry [dict get $rows_at [$box yMin]] {
        lassign $entry name left right
        set overlap [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
        if {$overlap > 0} {
            dict incr filled $name $overlap
        }
    }
}
set rows_open 0
set sites_free 0
dict for {y entries} $rows_at {
    foreach entry $entries {
        lassign $entry name left right
        set gap [expr {$right - $left - [dict get $filled $name]}]
        if {$gap != 0} {
            incr rows_open
            incr sites_free [expr {$gap / [dbu $site_width]}]
        }
    }
}
puts "rows with free sites: $rows_open, free sites: $sites_free"
if {$rows_open > 0} {
    error "$rows_open rows are not filled"
}

# FINAL DATABASE
# Fillers carry only rails, so the routing of the ECO stage stands as it is.
save_stage 10_final
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
puts "saved $results/final.odb, final.def and final.v"

# FINAL TIMING
extract_stage_parasitics final
report_stage_timing final
