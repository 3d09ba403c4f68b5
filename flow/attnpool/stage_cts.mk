# clock tree, then repair against budgets that follow the tree
export PRE_CTS_TCL = $(FLOW_DIR)/attnpool/before_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/attnpool/after_tree.tcl
export FLOW_SDC = $(RESULTS_DIR)/1_2_yosys.sdc
# With the estimates by rules the flow's hold lies within 10 ps of its extraction at global route, and the
# extraction reads port paths about 5 ps above sign-off, which picks the budgets' reference register in
# each corner (run record "Release 1.1: the top's buffers and clock again").
export HOLD_SLACK_MARGIN = 12
# The result output's clock gate sits about 200 ps ahead of the register mean, and res_tready reaches it with
# a third of the period; flat timing read that path 14 ps below the flow, so repair keeps 20 ps in hand.
export SETUP_SLACK_MARGIN = 20
export MEMORY_CLOCK_LEAD = 50
# The slices' clock pins hang on the register tree after it is built, aimed at the register mean less the
# slice's insertion delay from its slow view; taps up to 180 ps before the aim, the 12 nearest tried
export SLICE_CLOCK_VIEW = $(SLICE_VIEWS)/attnpool_slice_slow.lib
export SLICE_CLOCK_WINDOW = 180
export SLICE_CLOCK_TAPS = 12
export MEMORY_CLOCK_FEED = 1
# After global route, gated branches more than 8 ps early at the slow corner get a delay cell in front of their
# gate (clock_trim.tcl), then slew and capacitance are repaired once more
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/attnpool/after_global_route.tcl
export CLOCK_TRIM_EARLY = 8
export CLOCK_TRIM_CLOCK = core_clk
