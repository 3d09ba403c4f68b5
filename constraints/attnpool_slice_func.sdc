# attnpool_slice in functional operation (ps, fF)

# core clock, 770 MHz in the base revision; the timing ECO sets core_clock_period to 1250
if {![info exists core_clock_period]} {
  set core_clock_period 1298.7
}
create_clock -name core_clk -period $core_clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The query and result memories have a typical view only, so their delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# test controls
# Scan shift is off in functional operation, and scan_en is static.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# Every slice port meets a register on both sides of the edge, so the top and the slice share each period
# evenly. Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget [expr {0.50 * $core_clock_period}]

# The top's data reach the slice's inputs at least 33 ps after the slice's mean register clock at the fast
# corner, so the inputs' hold budget counts from 24 ps instead of zero.
set hold_budget 24.0

# broadcast, configuration and reset, south edge
set broadcast_in [get_ports {rst_n bc_* cfg_*}]
set_input_delay {*}$outside -min $hold_budget $broadcast_in
set_input_delay {*}$outside -max $port_budget $broadcast_in

# status, south edge
set_output_delay {*}$outside -min 0 [get_ports st_*]
set_output_delay {*}$outside -max $port_budget [get_ports st_*]

# query writes and result read-out, north edge
set north_in [get_ports {q_* r_read}]
set_input_delay {*}$outside -min $hold_budget $north_in
set_input_delay {*}$outside -max $port_budget $north_in
set north_out [get_ports {r_valid r_data[*]}]
set_output_delay {*}$outside -min 0 $north_out
set_output_delay {*}$outside -max $port_budget $north_out

# scan chains, south edge
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $port_budget [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
