source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

# SPINE STAGE REGIONS
# Each spine stage drives the input pins of one tile column, and the wire from a stage to
# a partition pin has only half the period. The stage's registers are held in a band along
# the middle of the spine under those pins, so that the long wire runs between registers.
if {$design eq $top_level} {
    source $results/floorplan_plan.tcl
    set spine_bottom [dict get $plan spine_bottom_um]
    set spine_top [dict get $plan spine_top_um]
    set bottom [expr {(3 * $spine_bottom + $spine_top) / 4}]
    set top [expr {($spine_bottom + 3 * $spine_top) / 4}]

    set pin_spans [dict create]
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] ne "inverse_tile"} {
            continue
        }
        regexp {(\d+)[^0-9]*$} [$inst getName] -> index
        set column [expr {$index % 2}]
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match scan_* $name]
                || [string match core_clk* $name]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                dict lappend pin_spans $column [microns $x]
            }
        }
    }

    dict for {column xs} $pin_spans {
        set registers {}
        foreach inst [[block] getInsts] {
            if {[string match "u_spine_column${column}.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
                lappend registers $inst
            }
        }
        if {![llength $registers]} {
            error "no registers of u_spine_column$column"
        }
        set xs [lsort -real $xs]
        set left [lindex $xs 0]
        set right [lindex $xs end]
        set region [odb::dbRegion_create [block] spine_column$column]
        odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
        foreach inst $registers {
            $region addInst $inst
        }
        puts [format "u_spine_column%d: %d registers held in %.1f %.1f %.1f %.1f um" \
            $column [llength $registers] $left $bottom $right $top]
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density($design)

# SCAN CHAINS
source [file join [file dirname [info script]] stitch.tcl]

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

# CORE CLOCK ROOT
# The test clock mux of the core domain, the one cell that both the core and the scan
# clock ports drive, is moved to the clock root of the floorplan before legalization.
if {$design eq $top_level} {
    set port_nets {}
    foreach port_name {core_clk scan_clk} {
        lappend port_nets [[[block] findBTerm $port_name] getNet]
    }
    set roots {}
    foreach iterm [[lindex $port_nets 0] getITerms] {
        set inst [$iterm getInst]
        foreach other [$inst getITerms] {
            if {[$other getNet] eq [lindex $port_nets 1] && $inst ni $roots} {
                lappend roots $inst
            }
        }
    }
    if {[llength $roots] != 1} {
        error "[llength $roots] cells take both core_clk and scan_clk, expected the one clock mux"
    }
    lassign [dict get $plan clock_root_um] root_x root_y
    [lindex $roots 0] setLocation [dbu $root_x] [dbu $root_y]
    puts "core clock mux [[lindex $roots 0] getName] moved to $root_x $root_y um"
}

# LEGALIZATION
detailed_placement

# The regions are dropped once the stages are legal, so that the clock tree and the
# later repairs place their cells as elsewhere.
foreach region [[block] getRegions] {
    if {[string match spine_column* [$region getName]]} {
        odb::dbRegion_destroy $region
    }
}

optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

save_stage 6_place

# TIMING AT PLACEMENT
# Clocks are still ideal, and the derates and uncertainty come from the constraints.
estimate_parasitics -placement
report_stage_timing place
set summary [open $results/place_summary.txt a]
puts $summary "setup_goal_met [expr {[lindex [corner_slack max] 0] >= $setup_goal_ps ? "yes" : "no"}]"
close $summary

# CONGESTION
# A trial global route measures overflow; its routes are not kept in the saved database.
global_route -allow_congestion -verbose -congestion_report_file $results/place_congestion.rpt
