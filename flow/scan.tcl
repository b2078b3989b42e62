source [file join [file dirname [info script]] common.tcl]

load_stage 4_power

# SCAN ENABLE
set enable_port [[block] findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "no $scan_enable_port port on $design"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create [block] $scan_enable_port]
    $enable_port connect $enable_net
}

# FLOP SWAP
# Each plain flop is replaced by the scan cell of the same drive and Vt under the same
# name, since the two masters differ in pins. SE goes to the scan enable, and SI joins D
# until the chains are stitched after placement, so the cell keeps its function whatever
# the enable does and SI already loads a nearby net.
set before [llength [[block] getInsts]]
set swapped 0
set kept 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![regsub $scan_pattern [$master getName] $scan_replacement scan_name]} {
        if {[$master isSequential] && ![$master isBlock]} {
            incr kept
        }
        continue
    }
    set scan_master [[ord::get_db] findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan cell $scan_name for [$inst getName]"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create [block] $scan_master $name]
    foreach {pin net} $connections {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$scan_name has no pin $pin for $name"
        }
        $iterm connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {[dict exists $connections D]} {
        [$scan_inst findITerm SI] connect [dict get $connections D]
    }
    incr swapped
}
global_connect
check_supply_pins

set cells 0
set flops 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        continue
    }
    incr cells
    if {[$master isSequential]} {
        incr flops
    }
}
puts "scan cells: $swapped swapped, $kept other sequential cells kept"
puts "cells after the swap: $cells, of which $flops sequential (taps and macros not counted)"
if {[llength [[block] getInsts]] != $before} {
    error "the swap changed the instance count"
}

set record [open $results/scan_swap.txt w]
puts $record "swapped $swapped"
puts $record "kept_sequential $kept"
puts $record "cells $cells"
puts $record "sequential $flops"
close $record

save_stage 5_scan
