# clock tree, then repair against budgets that follow the tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/attnpool_slice/after_tree.tcl
export FLOW_SDC = $(RESULTS_DIR)/1_2_yosys.sdc
export HOLD_SLACK_MARGIN = 10
export MEMORY_CLOCK_LEAD = 50
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/repair_after_hold.tcl
export MEMORY_CLOCK_FEED = 1
