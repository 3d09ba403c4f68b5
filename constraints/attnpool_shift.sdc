# attnpool in scan shift (ps, fF)

# shift clocks, 100 MHz on both clock ports
set shift_period 10000.0
create_clock -name core_shift_clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_shift_clk]
set_clock_uncertainty -hold 8 [get_clocks core_shift_clk]
create_clock -name fabric_shift_clk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks fabric_shift_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_shift_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The history memories have a typical view only, so their delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# test controls
# Every scan flop shifts and every clock gate is open for the whole of the mode.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high throughout, so the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset inactive while it shifts.
set_case_analysis 1 [get_ports rst_n]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_shift_clk]
set fabric_outside [at_mean_arrival fabric_shift_clk]
set shift_budget [expr {0.50 * $shift_period}]

# scan chains: the last on the fabric clock, all others on the core clock
set fabric_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -max $shift_budget [get_ports $core_scan_in]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -max $shift_budget [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric_outside -max $shift_budget [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -min 0 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -max $shift_budget [get_ports "scan_out\[$fabric_chain\]"]

# core ports, held by the tester against the core shift clock
set core_in [get_ports {hist_tdata[*] hist_tuser[*] hist_tlast hist_tvalid cand_tdata[*] cand_tlast cand_tvalid res_tready}]
set core_out [get_ports {hist_tready cand_tready res_tdata[*] res_tuser[*] res_tlast res_tvalid}]
set_input_delay {*}$core_outside -min 0 $core_in
set_input_delay {*}$core_outside -max $shift_budget $core_in
set_output_delay {*}$core_outside -min 0 $core_out
set_output_delay {*}$core_outside -max $shift_budget $core_out

# AHB-Lite ports, held against the fabric shift clock
set ahb_in [get_ports {ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_haddr[*] ahb_hwdata[*] ahb_hready ahb_hresetn}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_input_delay {*}$fabric_outside -max $shift_budget $ahb_in
set_output_delay {*}$fabric_outside -min 0 $ahb_out
set_output_delay {*}$fabric_outside -max $shift_budget $ahb_out

# crossings between the shift clocks, bounded by one core period of the revision
if {![info exists core_clock_period]} {
  set core_clock_period 1298.7
}
set crossing_bound $core_clock_period
# Scan chains never mix clocks, so only the functional crossings join the two trees here. They are bounded
# as in functional operation, by one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_shift_clk] -to [get_clocks core_shift_clk]
# The two trees are not balanced against each other, and a functional crossing captures nothing in shift.
set_false_path -hold -from [get_clocks fabric_shift_clk] -to [get_clocks core_shift_clk]
# Scan chains never mix clocks, so only the functional crossings join the two trees here. They are bounded
# as in functional operation, by one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_shift_clk] -to [get_clocks fabric_shift_clk]
# The two trees are not balanced against each other, and a functional crossing captures nothing in shift.
set_false_path -hold -from [get_clocks core_shift_clk] -to [get_clocks fabric_shift_clk]
