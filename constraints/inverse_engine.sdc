set_cmd_units -time ps -capacitance fF

# Sign-off names the mode. The flow reads this file without one and then
# leaves test_mode and scan_en free, so that scan paths, also those between
# the two functional domains, get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set scan_mode [expr {$mode in {scan_shift scan_capture}}]
set view_only [expr {[info exists ::env(SDC_VIEW)] && $::env(SDC_VIEW)}]

# CLOCKS
# core_clk and apb_clk reach their domains through the test clock muxes in
# u_clock_reset, which hand both domains to scan_clk while test_mode is 1.
# The bounds below that follow a period take it from these variables.
set core_period 813.8
set apb_period 10000.0
set scan_period 10000.0
if {!$scan_mode} {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
}
if {$scan_mode || $mode eq "flow"} {
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

if {$mode eq "flow"} {
    # With test_mode free, scan_clk shares each mux output with a functional clock, never at the same time.
    set_clock_groups -physically_exclusive -group core_clk -group scan_clk
    # The same for the APB domain's mux.
    set_clock_groups -physically_exclusive -group apb_clk -group scan_clk
}

# The one chain that holds APB registers returns to the core domain through a lockup
# latch on the APB clock, which feeds only the scan input of the next register. That
# input is read only while scan_en is 1, in scan shift, where test_mode gives both
# domains scan_clk and the path is timed from scan_clk to scan_clk (in the flow mode
# too). From apb_clk to core_clk the path is never read: in func and mbist scan_en
# holds every scan flop on its D input. It is bounded like the other crossings, by one
# core period and without a hold check, since the two clocks have no common edge.
if {!$scan_mode} {
    set domain_lockups [get_cells -quiet scan_lockup_*_domain]
    if {[llength $domain_lockups]} {
        # Latch to scan input across the functional domains, bounded as a crossing.
        set_max_delay $core_period -ignore_clock_latency -from $domain_lockups -to [get_clocks core_clk]
        set_false_path -hold -from $domain_lockups -to [get_clocks core_clk]
    }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CASE ANALYSIS
# The BIST muxes sit in the partitions' SRAM collars behind their registered
# bist_enable ports, so at the top func and mbist differ only in the
# controller's state.
switch -- $mode {
    func - mbist {
        # Functional clocks and synchronized resets, no shift.
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        # The tester holds scan_clk low in functional use.
        set_case_analysis 0 [get_ports scan_clk]
    }
    scan_shift {
        # scan_clk everywhere, raw resets, and every scan flop takes SI.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
        # The functional clocks are held low while scan_clk runs.
        set_case_analysis 0 [get_ports {core_clk apb_clk}]
    }
    scan_capture {
        # scan_clk everywhere, raw resets, and every scan flop takes D.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        # The functional clocks are held low while scan_clk runs.
        set_case_analysis 0 [get_ports {core_clk apb_clk}]
    }
}

# TEST MUXES
# Each test clock mux and reset bypass is an inverter and an AO22 placed in the RTL, which
# case analysis on test_mode cuts, and repair must not rebuild them. They are marked only
# once the tree is built, because a dont_touch cell takes no port buffer and no tree
# buffer on its pins. Before that, the layout only buffers and sizes.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_dont_touch [get_cells {u_clock_reset.*.u_select_invert u_clock_reset.*.u_and_or}]
}

# DRIVERS AND LOADS
if {!$view_only} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# EDGES AMONG THE PARTITIONS
# The top's nets run in the channels between the hardened partitions and end on their
# pins, where a switching neighbour can couple onto a slow edge. Every net is held under
# the router's noise threshold of 113.2 ps at SS. The flow sets the limit in the ECO on
# the extracted routes (sdc_edge_limit), since the estimates of placement and global
# routing overstate the long spine nets, and a repair on them buffered several times as
# many nets as the extracted routes need.
if {$mode ne "flow" || ([info exists ::sdc_edge_limit] && $::sdc_edge_limit)} {
    set_max_transition 113 [current_design]
}

# PORT BUDGETS
# In the scan modes every port counts against scan_clk, with the same delays.
source /opt/signoff/sdc.tcl
if {$scan_mode} {
    set core_outside [at_mean_arrival scan_clk]
    set apb_outside $core_outside
} else {
    set core_outside [at_mean_arrival core_clk]
    set apb_outside [at_mean_arrival apb_clk]
}
if {$mode eq "flow" || $scan_mode} {
    set test_outside [at_mean_arrival scan_clk]
} else {
    set test_outside $core_outside
}

# West edge
set west_inputs [get_ports {gram_valid gram_data[*] gram_last gram_tone[*] gram_exponent[*] gram_seed}]
set_input_delay {*}$core_outside -max 362 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 362 [get_ports gram_ready]
set_output_delay {*}$core_outside -min 0 [get_ports gram_ready]

# East edge
set east_outputs [get_ports {inv_valid inv_data[*] inv_last inv_tone[*] inv_exponent[*]}]
set_output_delay {*}$core_outside -max 452 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# North edge, APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# North edge, test
# test_mode is held by case analysis in every sign-off mode. In the flow it
# gets no delay either, because it selects the clocks and is never switched
# while they run.
set test_inputs [get_ports {scan_in[*]}]
if {$mode eq "flow"} {
    lappend test_inputs {*}[get_ports scan_en]
}
set_input_delay {*}$test_outside -max 5000 $test_inputs
set_input_delay {*}$test_outside -min 0 $test_inputs
set_output_delay {*}$test_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_outside -min 0 [get_ports {scan_out[*]}]

if {$mode in {func mbist}} {
    # The chains carry only test data, which is timed in the scan modes against scan_clk.
    set_false_path -from [get_ports {scan_in[*]}]
    # The last flop of each chain reaches scan_out in every mode, but only a scan mode reads it.
    set_false_path -to [get_ports {scan_out[*]}]
}

# South edge, resets
# Both resets are asserted asynchronously, and in the functional modes hold is left out. With
# test_mode at 0 they reach the clears of the four reset synchronizers that they feed, and
# the raw gates of gram_ready, inv_valid and apb_pready. The bound to the clears is one core
# period, so the domain synchronizer and the west and east gate copies release at most one
# core cycle apart.
set reset_ports [get_ports {core_rst_n apb_rst_n}]
set reset_synchronizers [get_cells {u_clock_reset.u_core_reset_sync.* u_clock_reset.u_apb_reset_sync.* u_clock_reset.u_west_gate_sync.* u_clock_reset.u_east_gate_sync.*}]
if {!$scan_mode} {
    set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to $reset_synchronizers

    # A bound to an output port counts the port's output delay, so a neighbour that samples
    # within its budget sees the handshake low at every edge later than the bound after the
    # fall: one core period for the Gram and inverse handshakes (the pins fall within 451.8
    # and 361.8 ps), one APB period for apb_pready (within 5 ns), which both pins lower for
    # a waiting start write and apb_rst_n for every access.
    set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to [get_ports {gram_ready inv_valid}]
    set_max_delay $apb_period -ignore_clock_latency -from $reset_ports -to [get_ports apb_pready]

    # Asserted at any time and released through the synchronizers, so no hold check.
    set_false_path -hold -from $reset_ports
}

# With test_mode at 1 the bypass leads both resets to every register. The tester changes
# them only within 1 ns after the falling edge of scan_clk (interface specification,
# "Test-mode sequencing"), so they are timed against that edge, hold included.
if {$scan_mode} {
    set_input_delay {*}$test_outside -clock_fall -max 1000 $reset_ports
    set_input_delay {*}$test_outside -clock_fall -min 0 $reset_ports
}

# The flow leaves test_mode free, so it takes the functional bounds and, for the scan modes,
# one scan period from the unclocked pins.
if {$mode eq "flow"} {
    set_max_delay $scan_period -ignore_clock_latency -from $reset_ports
}

# CROSSINGS
# Each crossing between apb_clk and core_clk is bounded by one core period and
# has no hold check. The first stages of the synchronizers resolve within the
# following cycle, and the held levels are read two core cycles after the
# start toggle at the earliest.
if {!$scan_mode} {
    set crossing_bound $core_period

    # Start toggle into its synchronizer.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_cells {u_registers.u_start_sync.stage1*}]
    set_false_path -hold -from [get_clocks apb_clk] -to [get_cells {u_registers.u_start_sync.stage1*}]

    # Run kind and configuration, held while BUSY and sampled on the synchronized start.
    set held_levels [get_cells {u_registers.kind$* u_registers.config_steps$* u_registers.config_iterations*}]
    set_max_delay $crossing_bound -ignore_clock_latency -from $held_levels -to [get_clocks core_clk]
    set_false_path -hold -from $held_levels -to [get_clocks core_clk]

    # Done toggle into its synchronizer.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_registers.u_done_sync.stage1*}]
    set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_registers.u_done_sync.stage1*}]

    # Status and MBIST result bits, each into its own synchronizer.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_registers.g_status_sync*.u_sync.stage1*}]
    set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_registers.g_status_sync*.u_sync.stage1*}]

    # Core reset into the APB domain, which clears that synchronizer asynchronously.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_clock_reset.u_core_reset_seen_sync.*}]
    set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_clock_reset.u_core_reset_seen_sync.*}]
}
