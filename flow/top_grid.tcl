# TOP GRID
# Rails and M5 and M6 straps for the top's own cells, then M7 over everything and
# the M8 and M9 mesh, with the supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer_name {M5 M6 M7 M8 M9} {
    add_straps core $layer_name
}
connect_layers core M1 M2
connect_layers core M2 M5
connect_layers core M5 M6
connect_layers core M6 M7
connect_layers core M7 M8
connect_layers core M8 M9

# The partitions' M6 supply pins join the M7 straps that cross them.
define_pdn_grid -name partitions -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $block_halo]
connect_layers partitions M6 M7
