read_db $::env(EXPORT_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EXPORT_NETLIST)
