# Start and end of every ECO round: the routed database of the round before, timed on extracted wires at
# the ECO period, with the clock tree held as it is
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM).odb eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# clock tree frozen
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $clock_cells]
puts "clock tree cells held: [llength $clock_cells]"

proc report_round {label} {
  puts "== $label"
  foreach corner {slow fast} {
    puts "$corner"
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1
  }
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
}

proc save_round {} {
  write_sdc $::env(RESULTS_DIR)/$::env(ECO_TO).sdc
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
}
