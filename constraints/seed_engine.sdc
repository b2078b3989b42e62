set_cmd_units -time ps -capacitance fF

# Sign-off names the mode. The flow reads this file without one and then
# leaves scan_en and bist_enable free, so that shift and BIST paths are
# repaired too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set view_only [expr {[info exists ::env(SDC_VIEW)] && $::env(SDC_VIEW)}]

# CLOCK
# In the scan modes the top drives the partition's core_clk port from scan_clk.
if {$mode in {scan_shift scan_capture}} {
    set clock scan_clk
    set period 10000.0
} else {
    set clock core_clk
    set period 813.8
}
create_clock -name $clock -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks $clock]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram macros have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

# CASE ANALYSIS
switch -- $mode {
    func {
        # Functional mode: no shift and no BIST broadcast.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports bist_enable]
    }
    mbist {
        # MBIST run: no shift, and the broadcast enabled for the whole run.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports bist_enable]
    }
    scan_shift {
        # Shift: every scan flop takes SI.
        set_case_analysis 1 [get_ports scan_en]
    }
    scan_capture {
        # Capture: every scan flop takes D.
        set_case_analysis 0 [get_ports scan_en]
    }
}

# DRIVERS AND LOADS
if {!$view_only} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# NOISE
# Every net is held under the router's noise threshold of 113.2 ps at SS, as at the top,
# because crosstalk is not analysed. The flow sets the limit from global routing on
# (sdc_edge_limit), where the wires are known well enough to size and buffer against it.
if {$mode ne "flow" || ([info exists ::sdc_edge_limit] && $::sdc_edge_limit)} {
    set_max_transition 113 [current_design]
}

# PORT BUDGETS
# Every port is registered on both sides of the spine, so each side of a
# crossing gets half of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set budget [expr {0.5 * $period}]
set data_inputs [delete_from_list [all_inputs] [get_ports core_clk]]

set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
