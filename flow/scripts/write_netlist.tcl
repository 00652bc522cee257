# Netlist of the placed design, for the equivalence check
read_db $::env(RESULTS_DIR)/3_place.odb
write_verilog $::env(NETLIST_FILE)
