source [file join [file dirname [info script]] .. common.tcl]

# Release 1.2 adds STATUS[12] INPUT_LATE to the frozen 1.1 top in the metal layers only.
# No cell is added, removed, resized or moved: the logic goes onto spare cells of the
# groups nearest the scheduler and the APB registers, and only the nets whose pins
# change are routed again.
set ::sdc_edge_limit 1
read_corner_libraries {SS FF}
read_db [required_env ECO_START]
read_sdc [required_env SDC]
read_sdc [required_env ECO_SDC]
set_wire_values
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

# Nets of the frozen top by role, from scripts/eco_nets.py
source [required_env ECO_NETS]

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the frozen top"
    }
    return $net
}

# SPARE GROUPS
# A group's cells are named spare_GROUP_INDEX; its centre is the mean of their origins.
set group_cells [dict create]
foreach inst [[block] getInsts] {
    if {[regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> group index]} {
        dict lappend group_cells $group $inst
    }
}
if {[dict size $group_cells] == 0} {
    error "the frozen top has no spare cells"
}

proc group_centre {group} {
    set x 0.0
    set y 0.0
    set cells [dict get $::group_cells $group]
    foreach inst $cells {
        lassign [$inst getLocation] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

proc nearest_group {inst_name} {
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name in the frozen top"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach group [lsort -integer [dict keys $::group_cells]] {
        lassign [group_centre $group] centre_x centre_y
        set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    puts [format "nearest spare group to %s: spare_%s, %.1f um" $inst_name $best [microns [expr {round($best_distance)}]]]
    return $best
}

# Of the nets that carry a role, the one whose driver stands nearest the group is tapped,
# since a long wire from a weak driver breaks the top's edge limit.
proc nearest_candidate {role group} {
    lassign [group_centre $group] centre_x centre_y
    set best ""
    set best_distance 0
    foreach name $::eco_candidates($role) {
        set net [find_net $name]
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no driven net carries $role"
    }
    puts [format "%s: %s, driver %.1f um from spare_%s" $role [$best getName] [microns [expr {round($best_distance)}]] $group]
    return $best
}

# A spare is free while every input is on its group's tie cells and no output is wired.
set taken {}
proc free_spare {group master_pattern} {
    foreach inst [lsort -command compare_names [dict get $::group_cells $group]] {
        if {![string match $master_pattern [[$inst getMaster] getName]] || [$inst getName] in $::taken} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    set free 0
                }
                if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "spare_${group}_*" [$net getName]])} {
                    set free 0
                }
            }
        }
        if {$free} {
            lappend ::taken [$inst getName]
            return $inst
        }
    }
    error "no free $master_pattern in spare group $group"
}

proc compare_names {a b} {
    regexp {_(\d+)$} [$a getName] -> index_a
    regexp {_(\d+)$} [$b getName] -> index_b
    return [expr {$index_a - $index_b}]
}

# CONNECTIONS
# Every net whose pins change is listed, so that its wires can be routed again.
set touched [dict create]
set new_sinks [dict create]
set used {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc new_net {name} {
    if {[[block] findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    return [odb::dbNet_create [block] $name]
}

# Spares are dont_touch so that no repair takes them; it is lifted for the rewiring only.
proc wire {inst pin net} {
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_keep
    }
    $iterm connect $net
    if {[$iterm isInputSignal]} {
        dict lappend ::new_sinks [$net getName] $inst
    }
    $inst setDoNotTouch $keep
    touch $net
    lappend ::used [list [$inst getName] [[$inst getMaster] getName] $pin [$net getName]]
}

# INPUT_LATE IN THE CORE DOMAIN
# next = reset_or_start_n & (late | (active & due & not_first & not_gram))
set core_group [nearest_group $eco_reference(core_clock)]
set late_flop [free_spare $core_group SDFHx1_*]
set late_due [free_spare $core_group NOR2x1_*]
set late_true [free_spare $core_group INVx1_*]
set late_set [free_spare $core_group AO32x1_*]
set late_clear [free_spare $core_group AND2x2_*]
set late_drive [free_spare $core_group BUFx2_*]

set late_qn [new_net eco_input_late_qn]
set late [new_net eco_input_late]
set active_due [new_net eco_slot_due_active]
set late_next [new_net eco_input_late_set]
set late_d [new_net eco_input_late_d]
set late_cross [new_net eco_input_late_cross]

wire $late_due A [nearest_candidate not_active $core_group]
wire $late_due B [nearest_candidate not_due $core_group]
wire $late_due Y $active_due
wire $late_true A $late_qn
wire $late_true Y $late
wire $late_set A1 $active_due
wire $late_set A2 [nearest_candidate not_first $core_group]
wire $late_set A3 [nearest_candidate not_gram $core_group]
wire $late_set B1 $late
wire $late_set B2 $late
wire $late_set Y $late_next
wire $late_clear A $late_next
wire $late_clear B [nearest_candidate reset_or_start_n $core_group]
wire $late_clear Y $late_d
wire $late_flop D $late_d
wire $late_flop CLK [find_net $eco_net(core_clock)]
wire $late_flop QN $late_qn

# The flop's QN is weak, so a buffer of the group drives the crossing to the APB group.
wire $late_drive A $late_qn
wire $late_drive Y $late_cross

# SYNCHRONIZER AND READ DATA IN THE APB DOMAIN
# Each stage takes the synchronous APB reset like the other status synchronizers, and
# STATUS[12] reads the second stage once DONE is set.
set apb_group [nearest_group $eco_reference(prdata12_data)]
set stage1_flop [free_spare $apb_group DFFASRHQNx1_*]
set stage2_flop [free_spare $apb_group SDFHx1_*]
set stage1_gate [free_spare $apb_group NOR2x1_*]
set stage2_gate [free_spare $apb_group AOI22x1_*]
set read_true [free_spare $apb_group INVx1_*]
set sync_true [free_spare $apb_group INVx1_*]
set read_gate [free_spare $apb_group AO21x1_*]
set reset_drive [free_spare $apb_group BUFx2_*]

set stage1_d [new_net eco_late_stage1_d]
set stage1_qn [new_net eco_late_stage1_qn]
set stage2_d [new_net eco_late_sync_d]
set stage2_qn [new_net eco_late_sync_qn]
set late_sync [new_net eco_late_sync]
set read_done [new_net eco_status_read_done]
set prdata12_d [new_net eco_prdata12_d]
set apb_reset_tap [nearest_candidate apb_reset $apb_group]
set apb_reset [new_net eco_apb_reset]
set apb_clock [find_net $eco_net(apb_clock)]

# The reset reaches three inputs, so the group's buffer takes it from the tap.
wire $reset_drive A $apb_reset_tap
wire $reset_drive Y $apb_reset
wire $stage1_gate A $late_cross
wire $stage1_gate B $apb_reset
wire $stage1_gate Y $stage1_d
wire $stage1_flop D $stage1_d
wire $stage1_flop CLK $apb_clock
wire $stage1_flop QN $stage1_qn
wire $stage2_gate A1 $stage1_qn
wire $stage2_gate A2 $stage1_qn
wire $stage2_gate B1 $apb_reset
wire $stage2_gate B2 $apb_reset
wire $stage2_gate Y $stage2_d
wire $stage2_flop D $stage2_d
wire $stage2_flop CLK $apb_clock
wire $stage2_flop QN $stage2_qn
wire $sync_true A $stage2_qn
wire $sync_true Y $late_sync
wire $read_true A [nearest_candidate not_status_read_done $apb_group]
wire $read_true Y $read_done
wire $read_gate A1 $read_done
wire $read_gate A2 $late_sync
wire $read_gate B [find_net $eco_net(prdata12_data)]
wire $read_gate Y $prdata12_d
wire [[block] findInst $eco_reference(prdata12_data)] D $prdata12_d

# LONG NETS
# A net that gains an input more than 20 um from its driver is routed at twice the width
# and spacing, which lowers its capacitance and keeps its edges under the limit.
create_ndr -name eco_long -width *2 -spacing *2
set long_nets {}
dict for {name sinks} $new_sinks {
    set net [find_net $name]
    if {[$net getSigType] ne "SIGNAL" || [string match clknet* $name]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "net $name has no driver"
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach inst $sinks {
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu 20]} {
            assign_ndr -ndr eco_long -net $name
            lappend long_nets $name
            break
        }
    }
}
puts "nets at double width and spacing: [lsort $long_nets]"

# ROUTING OF THE CHANGED NETS
# Only the touched nets lose their wires; cells and the wiring of every other net stay.
global_route -start_incremental
dict for {name net} $touched {
    set net_wire [$net getWire]
    if {$net_wire ne "NULL"} {
        odb::dbWire_destroy $net_wire
    }
}
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
set drc_report $results/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations [route_violations $drc_report]
global_connect
check_supply_pins

# RECORD
set stream [open $results/eco_changes.txt w]
foreach entry $used {
    puts $stream "pin [join $entry { }]"
}
foreach name [lsort [dict keys $touched]] {
    puts $stream "net $name"
}
puts $stream "long [lsort $long_nets]"
puts $stream "drc $violations"
close $stream
puts "ECO: [llength $taken] spare cells used, [dict size $touched] nets routed again, $violations routing violations"
if {$violations > 0} {
    error "$violations routing violations left"
}

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
puts "saved $results/final.odb, final.def and final.v"

# TIMING IN THE FLOW MODE
extract_stage_parasitics final
report_stage_timing final
