# Options of laypnr's own, added to the plain commands of flow/*.tcl. Values in braces
# are substituted when a stage asks for them, so they follow flow/settings.tcl.

# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
dict set router_options cts {-max_skew $::clock_max_skew -max_sink_slew $::clock_sink_slew}

# ECO
# laypnr's hold repair also pads ends that meet the margin narrowly. In the ECO it mends
# only the ends that miss, which took 14 buffers on the top where padding took 914.
dict set router_options eco_hold {-hold_missed_only}

# WIRE VALUES
# With the extraction rules loaded, laypnr's estimates foretell the extraction.
proc hook_wire_values {} {
    set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}

# ECO REPAIR
# Among hardened blocks laypnr's repair_design also buffers long nets for sharper edges,
# which took about 2,600 buffers at the top. The top's constraints give every net a slew
# limit at the noise threshold in the ECO, so its repair buffers only the nets over it.
proc hook_eco_repair {} {
    if {$::design eq $::top_level} {
        set_signoff_parts -noise_cures 0
    }
}
