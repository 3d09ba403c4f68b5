# Timing, limits and routing of a saved stage, corner by corner, in functional operation
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set reports $::env(REPORTS_DIR)

# The layout leaves scan_en free so that shift paths get hold repair; timing is reported as sign-off's func
# mode holds it.
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# wires as far as the stage has them
if {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# worst slack of each check at each corner
foreach corner {slow fast} {
  foreach check {max_delay min_delay recovery removal} {
    puts "$corner $check"
    report_check_types -scenes $corner -$check -format slack_only -digits 1
  }
  report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    > $reports/${stage}_hold_$corner.rpt
}
report_tns -digits 1
report_tns -min -digits 1

# slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -digits 1

# clock tree
report_clock_skew -digits 1
report_clock_min_period

# cells
report_design_area
report_cell_usage > $reports/${stage}_cells.rpt

source [file join [file dirname [file normalize [info script]]] spare_reach.tcl]
