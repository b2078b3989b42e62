# TOP STRAPS
# The M8 and M9 pitch divides the 43.2 um bump pitch, so that every bump stays on a strap.
set top_strap(M8) {width 1.66 spacing 1.04 pitch 5.4 offset 4.0}
set top_strap(M9) {width 1.66 spacing 1.04 pitch 5.4 offset 4.0}
set partition_m7(inverse_tile) {width 0.544 spacing 0.096 pitch 2.7}
set partition_m7(seed_engine) {width 0.544 spacing 0.096 pitch 5.4}

# TOP GRID
# Rails and M5 to M7 straps for the top's own cells, and the M8 and M9 mesh over the
# whole core, with the supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer_name {M5 M6 M7} {
    add_straps core $layer_name
}
add_straps core M8 $top_strap(M8)
add_straps core M9 $top_strap(M9)
connect_layers core M1 M2
connect_layers core M2 M5
connect_layers core M5 M6
connect_layers core M6 M7
connect_layers core M7 M8
connect_layers core M8 M9

# PARTITION GRIDS
# Each partition's grid takes the place of the core's M7 over it and joins every M6
# pin row. Static IR analysis draws a block's current at the middle of each pin shape,
# so one strap pair stands astride the middle of the partition.
foreach level $partition_levels {
    set width [[[ord::get_db] findMaster $level] getWidth]
    set m7_strap $partition_m7($level)
    set pair [expr {[dict get $m7_strap width] + [dict get $m7_strap spacing]}]
    set offset [expr {fmod([microns $width] / 2 - $pair / 2, [dict get $m7_strap pitch])}]
    define_pdn_grid -name $level -macro -cells $level -voltage_domains CORE \
        -halo [lrepeat 4 $block_halo]
    add_straps $level M7 [dict replace $m7_strap offset $offset]
    connect_layers $level M6 M7
    connect_layers $level M7 M8
}
