# clock tree, then repair against budgets that follow the tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/attnpool/after_tree.tcl
export FLOW_SDC = $(RESULTS_DIR)/1_2_yosys.sdc
# The flow reads hold up to 9 ps above sign-off at the top, because the router extracts about 14% more
# capacitance than sign-off does (run record "Top: clock skew and flow timing against sign-off").
export HOLD_SLACK_MARGIN = 15
# The result output's clock gate sits about 200 ps ahead of the register mean, and res_tready reaches it with
# a third of the period; flat timing read that path 14 ps below the flow, so repair keeps 20 ps in hand.
export SETUP_SLACK_MARGIN = 20
export MEMORY_CLOCK_LEAD = 50
export MEMORY_CLOCK_FEED = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/repair_after_hold.tcl
