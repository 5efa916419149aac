read_db $::env(NETLIST_DB)

# tap, filler and decap cells have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
