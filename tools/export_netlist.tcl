read_db $env(EXPORT_DB)
write_verilog $env(EXPORT_NETLIST)
