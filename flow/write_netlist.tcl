read_db $::env(STAGE_INPUT)

# taps and fillers carry no logic and have no timing view
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST_OUTPUT)
