# clock
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it takes twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# functional mode holds scan shift off and leaves every clock gate to its enable
set_case_analysis 0 [get_ports scan_en]

# drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk rst_n scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {in_valid in_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports out_ready]

# loads
set_load 3 [get_ports in_ready]
set_load 10 [get_ports {out_valid out_data[*]}]
set_load 3 [get_ports {scan_out[*]}]

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# input link
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -max 285 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports in_ready]
set_output_delay {*}$outside -max 285 [get_ports in_ready]

# output link
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_input_delay {*}$outside -max 355 [get_ports out_ready]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -max 355 [get_ports {out_valid out_data[*]}]

# reset
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 100 [get_ports rst_n]

# scan chain ends, with the budgets of shift mode
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]

# Each scan_in drives only the SI pin of its chain's first flop, whose next state does not depend
# on SI while scan_en is held at 0. The SI check in the Liberty ignores that condition, so scan_in
# is held too. scan_out leaves through an AND with scan_en and is constant in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]
