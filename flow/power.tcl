source [file join [file dirname [info script]] common.tcl]

load_stage 3_pins

proc add_straps {grid layer_name {strap {}}} {
    if {$strap eq ""} {
        set strap $::strap($layer_name)
    }
    if {$::design ne $::top_level && [info exists ::partition_strap($layer_name)]} {
        set strap $::partition_strap($layer_name)
    }
    add_pdn_stripe -grid $grid -layer $layer_name -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset]
}

proc connect_layers {grid lower upper} {
    set options {}
    if {[info exists ::cut_pitch(${lower}_$upper)]} {
        lappend options -cut_pitch $::cut_pitch(${lower}_$upper)
    }
    add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
}

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern "^${power_net}\$" -power
add_global_connection -net $ground_net -pin_pattern "^${ground_net}\$" -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

set macro_masters {}
foreach inst [macro_instances] {
    lappend macro_masters [[$inst getMaster] getName]
}
set macro_masters [lsort -unique $macro_masters]

if {$design ne $top_level} {

    # PARTITION GRID
    # Rails on M1 and M2, straps on M5 and M6, and the block's supply pins on M6.
    define_pdn_grid -name core -voltage_domains CORE -pins $partition_pin_supply_layer
    add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
    add_straps core M5
    add_straps core M6
    connect_layers core M1 M2
    connect_layers core M2 M5
    connect_layers core M5 M6

    # The SRAMs carry their supplies on M4, which the M5 straps cross.
    define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE \
        -halo [lrepeat 4 $macro_halo]
    connect_layers memories M4 M5

} else {
    source [file join [file dirname [info script]] top_grid.tcl]
}

pdngen

# SUPPLY CHECK
global_connect
check_supply_pins

if {$design eq $top_level} {
    foreach {layer_name resistance} $upper_layer_resistance {
        set_layer_rc -layer $layer_name -resistance $resistance
    }
}
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 4_power
