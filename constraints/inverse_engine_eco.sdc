# RELEASE 1.2 ECO
# Read after constraints/inverse_engine.sdc in every mode of the ECO's sign-off and in
# the ECO itself. INPUT_LATE's synchronizer stands on spare flops, whose names the
# status synchronizers' patterns don't match.
set_cmd_units -time ps -capacitance fF

if {[info exists ::env(SIGNOFF_MODE)]} {
    set eco_mode $::env(SIGNOFF_MODE)
} else {
    set eco_mode flow
}

# CROSSINGS
# INPUT_LATE into the first stage of its synchronizer, bounded by one core period
# with no hold check, like the other status bits.
if {$eco_mode ni {scan_shift scan_capture}} {
    set_max_delay 904.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells spare_2_15]
    set_false_path -hold -from [get_clocks core_clk] -to [get_cells spare_2_15]
}
