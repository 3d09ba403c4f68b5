# After global route: slew and capacitance repaired once more, because the hold repair that follows the
# stock slew repair puts delay cells on long wires into memory pins (328 ps against 320 in a trial)
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
