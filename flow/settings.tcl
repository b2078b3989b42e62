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
# The tile is made as flat as its macro columns allow, which brings the top outline
# nearest 2 to 1. The seed's height is set by its column with the 256x64 queue.
set partition_aspect(inverse_tile) 2.0   ;# width over height, before the column bound
set partition_aspect(seed_engine) 1.2
set partition_core_margin 1.08
set top_core_margin 4.32
set width_grid 0.432                      ;# sites and M1, M3, M5 tracks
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
set collector_width 38.88
set top_aspect 2.0                        ;# width over height, along the data flow
set top_aspect_tolerance 0.2

# Ports of a tile that leave eastward along the spine; all others run west.
set east_bound_ports {inv_out_*}

# MACROS
# Banks are listed from the port edge inward. Gram and anchor banks stand in the west
# column and face the inverse and product banks across the lanes.
set macro_columns(inverse_tile) {
    west {*u_gram_bank0* *u_gram_bank1* *u_anchor_bank*}
    east {*u_inverse_bank0* *u_inverse_bank1* *u_product_bank*}
}
set macro_columns(seed_engine) {
    west {*u_work_bank0* *u_work_bank1* *u_work_bank4*}
    east {*u_anchor_queue* *u_work_bank2* *u_work_bank3*}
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
set strap(M8) {width 1.6 spacing 0.48 pitch 21.6 offset 4.0}
set strap(M9) {width 1.6 spacing 0.48 pitch 21.6 offset 4.0}
set partition_pin_supply_layer M6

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
