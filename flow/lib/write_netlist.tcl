# Gate netlist of a stored layout database, with its stitched scan chains

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
