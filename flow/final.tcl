set views $build/views
file mkdir $views

# netlist with the scan chains, for simulation and equivalence
write_verilog $build/final.v
write_verilog $views/$::env(TOP)_scan.v

# abstract for the top level
write_abstract_lef $views/$::env(TOP).lef
