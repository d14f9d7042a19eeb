source flow/setup.tcl

# The port budgets hang on the clock arrival at the port registers, so the constraints are read again
# once the routed wires are extracted.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 2 $::env(SDC_OUTPUT)
