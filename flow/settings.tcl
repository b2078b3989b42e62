# LEVELS
set top_level inverse_engine
set partition_levels {inverse_tile seed_engine}

# KIT
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set site_width 0.054
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}

# FLOORPLAN
set utilization 0.54
set utilization_tolerance 0.06
# Both partitions are as tall as the tile's macro columns, three 128x64 macros and their
# halos, so that the partition rows of the top line up. The width then follows from the
# cell area.
set partition_core_height 75.6
set partition_core_margin 1.08
set top_core_margin 4.32
set width_grid 0.432                      ;# sites and M1, M3, M5 tracks
# The seed's outline is held to its die area goal. Its width from the cell area at the
# target utilization came to one grid step over it after release 1.3's synthesis, so the
# rows then start slightly above the target, within the tolerance.
set die_area_limit(seed_engine) 6725.0
# Release 1.4 is a drop-in for release 1.3, so the partitions keep its outlines (127.008 and
# 86.400 um wide, 77.76 um tall) whatever the cell area of a new synthesis, and with them the
# top's outline and every pin's place. The floorplan still fails if the rows then start
# outside the utilization tolerance.
set held_die_width(inverse_tile) 127.008
set held_die_width(seed_engine) 86.400
set height_grid 0.54                      ;# two rows

# Partition pins face the spine: tiles from their south edge, which tiles 2 and 3 turn
# north by their MX placement, and the seed from its north edge.
set port_edge(inverse_tile) south
set port_edge(seed_engine) north

# Top outline. The spine carries the partition buses on M4 and M6 and holds the
# distribution and collector pipeline, so the wires may take only part of its tracks.
set spine_track_use 0.40
set spine_layers {M4 M6}
set spine_minimum 10.8
set channel_width 8.64                    ;# plain channels, at most 12 um
set channel_limit 12.0
set collector_minimum 10.8                ;# um, the collector column east of the tiles
set top_aspect 2.0                        ;# width over height, along the data flow
set top_aspect_tolerance 0.2

# Ports of a tile that leave eastward along the spine; all others run west.
set east_bound_ports {inv_out_*}

# MACROS
# Banks are listed from the port edge inward. Side columns stand flush with the core
# edge and face the lanes. A middle column faces west, and the logic between the side
# columns is shared out by the macros that face each part.
set macro_columns(inverse_tile) {
    west {*u_gram_bank0* *u_gram_bank1* *u_anchor_bank*}
    east {*u_inverse_bank0* *u_inverse_bank1* *u_product_bank*}
}
# The seed's 256x64 queue stands with one bank in a column of its own, so that no column
# is taller than the tile's.
set macro_columns(seed_engine) {
    west {*u_work_bank0* *u_work_bank1*}
    middle {*u_work_bank2* *u_work_bank3*}
    east {*u_anchor_queue* *u_work_bank4*}
}
set macro_halo 2.16                       ;# rows and cells keep this far from a macro
set macro_grid 0.048                      ;# M4 pitch, so that the left-edge pins sit on tracks
set block_halo 1.08

# tapcell puts a tap every twice this distance along a row, shifted by it in the next
# row, so every cell lies within 25 um of a tap in its own row, inside the kit's 30 um.
set tap_distance 25.0
set tap_reach 30.0

# PINS
# Buses in order from west to east along the port edge.
set pin_order(inverse_tile) {
    scan_* bist_* cfg_* slot_* core_rst_n core_clk gram_in_* anchor_in_* inv_out_*
}
set pin_order(seed_engine) {
    scan_* bist_* cfg_* gram_in_* core_rst_n core_clk anchor_out_*
}
set partition_pin_layer M5
set partition_pin_pitch_tracks 2          ;# least pin spacing in M5 tracks

# Top pins by side, in order along the side (west and east from south to north,
# north and south from west to east).
set top_pins {
    west  {gram_*}
    east  {inv_*}
    north {apb_* test_mode scan_*}
    south {core_rst_n core_clk}
}
set top_horizontal_pin_layer M4
set top_vertical_pin_layer M5
set top_pin_pitch_tracks 4

# ROUTING LAYERS
set signal_layers(inverse_tile) M2-M6
set signal_layers(seed_engine) M2-M6
set signal_layers(inverse_engine) M2-M7
set clock_layers(inverse_tile) M4-M6
set clock_layers(seed_engine) M4-M6
set clock_layers(inverse_engine) M4-M7

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.018
set strap(M5) {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap(M6) {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap(M7) {width 0.544 spacing 0.096 pitch 10.8 offset 2.0}
set strap(M8) {width 1.6 spacing 1.04 pitch 21.6 offset 4.0}
set strap(M9) {width 1.6 spacing 1.04 pitch 21.6 offset 4.0}
set partition_pin_supply_layer M6
# Partitions take M5 straps at half the pitch, which join the rails to M6 at twice the
# places, for their 1% drop budget.
set partition_strap(M5) {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}

# Default V6 and V8 arrays break the cut spacing of the kit's rules.
set cut_pitch(M6_M7) {0.078 0.078}
set cut_pitch(M8_M9) {0.114 0.114}

# M8 and M9 carry no resistance in the kit's tables, which stops grid analysis.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# SCAN
# Plain flops take the SDFH cell of the same drive and Vt. Asynchronous flops stay.
set scan_pattern {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
set scan_replacement {SDFHx\1_ASAP7_75t_\2}
set scan_enable_port scan_en

# PLACEMENT
set port_buffer BUFx2_ASAP7_75t_R          ;# the cell that the interface drives every input with
set place_density(inverse_tile) 0.62
set place_density(seed_engine) 0.62
set place_density(inverse_engine) 0.45
set clock_wire_layer M5
set setup_goal_ps -45.0                   ;# worst setup slack allowed at placement
set report_paths 10

# SPARE CELLS
# Each group holds the functions that synthesis uses most in these levels, and one flop
# of each kind: a scan flop as the levels' own, and one with asynchronous set and reset.
# All inputs are tied, and the outputs stay open for a metal-only change.
set spare_cells {
    INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R
    AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R AO22x1_ASAP7_75t_R AO32x1_ASAP7_75t_R
    AOI22x1_ASAP7_75t_R FAx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_high_pins {SETN RESETN}         ;# inactive levels of the set and reset flop
set spare_share 0.01                      ;# spare cells over placed cells, aimed at
# Groups beside the control logic, where a late change is likeliest: name patterns of
# its registers, and the number of groups that each set gets.
set spare_focus(inverse_tile) {
    sequencer {{running* product* timer* slot_* anchor_slot* two_steps* chain_bank* next_slot_bank* term_*} 2}
    renormalize {{u_renormalize0.* u_renormalize1.* x_exponent* residual_shift* output_shift*} 2}
}
set spare_focus(seed_engine) {
    sequencer {{u_sequencer.*} 2}
    reciprocal {{u_reciprocal.*} 2}
}
set spare_focus(inverse_engine) {
    schedule {{u_schedule.*} 1}
    collector {{u_collect.*} 1}
    registers {{u_registers.*} 1}
    mbist {{u_mbist.*} 1}
}
# Farthest a standard cell may stand from the nearest group's centre.
set spare_reach_um(inverse_tile) 35.0
set spare_reach_um(seed_engine) 35.0
set spare_reach_um(inverse_engine) 110.0

# CLOCK TREE
set clock_max_skew 20.0                   ;# ps, against 30 ps for port registers at sign-off
set clock_sink_slew 45.0                  ;# ps at register pins, against 60 ps at TT
set clock_cluster_size 24
# SLVT buffers keep the insertion short.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set hold_uncertainty 8.0                  ;# ps, as in the constraints
# The fakeram views give 50 ps of hold and are typical only, so their inputs get extra
# hold margin in repair.
set partition_clock_buffer BUFx16f_ASAP7_75t_SL
set core_clock_port core_clk
set sram_hold_margin 20.0
set sram_clock_offset 1.0                 ;# um from the SRAM clock pin into the rows
set setup_margin 10.0
set hold_margin 5.0

# ROUTING
# Share of the tracks held back from global routing on each layer.
set route_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
# Levels whose nets are held under the noise threshold from global routing on. The
# top's long spine nets are overstated by the global routes' estimate, so it takes the
# limit in the ECO only.
set edge_limit_at_route {inverse_tile seed_engine}

# ECO
set eco_hold_mode scan_capture            ;# sign-off mode whose hold is repaired after the flow mode
# Slews are repaired on the router's extraction, which gives less than sign-off's. A
# margin of 5% kept every partition pin under the limit at sign-off, while on the top's
# 90 um net to scan_out[22] the gap was 6.3% (106.7 against 113.5 ps at SS), so the top
# takes a wider margin.
set eco_slew_margin(inverse_tile) 5.0     ;# % under the slew limit
set eco_slew_margin(seed_engine) 5.0
set eco_slew_margin(inverse_engine) 10.0

# FINAL
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# CLOCK REPORT
set report_clocks(inverse_tile) core_clk
set report_clocks(seed_engine) core_clk
set report_clocks(inverse_engine) core_clk
set clock_skew_limit(SS) 40.0             ;# ps between register arrivals, midway early to late
set clock_skew_limit(FF) 25.0
set port_register_limit 40.7              ;# ps from the mean, 5% of the period as sign-off allows on ASAP7
# Test ports reach every scan flop, so they do not mark port registers.
set clock_report_test_ports {scan_en scan_in* scan_out* test_mode}
set east_output_ports {inv_*}

# IR ESTIMATE
set ir_input_activity 0.1                 ;# toggles a cycle at the inputs, at TT
set ir_supply_volts 0.7
set ir_source_step 10.0                   ;# um between feed points along each M6 pin
