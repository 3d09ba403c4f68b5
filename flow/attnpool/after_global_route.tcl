# Top, after global route: early gated branches trimmed on the global routes' estimates, which follow the
# extraction on the clock nets, then timing repaired for the trimmed branches, then slew and capacitance
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set ::clock_trim_estimate -global_routing
global_route -start_incremental
source $flow_dir/clock_trim.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
source $flow_dir/repair_after_hold.tcl
