# attnpool_slice in scan shift (ps, fF)

# shift clock, 100 MHz
set shift_period 10000.0
create_clock -name core_shift_clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_shift_clk]
set_clock_uncertainty -hold 8 [get_clocks core_shift_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The query and result memories have a typical view only, so their delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# test controls
# Every scan flop shifts and every clock gate is open for the whole of the mode.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_shift_clk]
set shift_budget [expr {0.50 * $shift_period}]

# scan chains
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $shift_budget [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $shift_budget [get_ports {scan_out[*]}]

# functional ports, held by the tester, with the functional mode's hold budget
set held_in [get_ports {rst_n bc_* cfg_* q_* r_read}]
set_input_delay {*}$outside -min 24.0 $held_in
set_input_delay {*}$outside -max $shift_budget $held_in
set held_out [get_ports {st_* r_valid r_data[*]}]
set_output_delay {*}$outside -min 0 $held_out
set_output_delay {*}$outside -max $shift_budget $held_out
