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
  report_checks -path_delay max -digits 1 -fields {fanout}
}

proc save_round {} {
  write_sdc $::env(RESULTS_DIR)/$::env(ECO_TO).sdc
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
}

# Cells as they stand, for finding what a round changed: name -> {master x y orientation}
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Before a round that resizes or adds cells: fillers out, and the router's edit session open
proc begin_edits {} {
  if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
  }
  remove_fillers
  global_route -start_incremental
}

# After it: the changed cells are legalized while every other cell stays locked, each changed cell moving
# 5 um at most, and the nets on changed or moved cells are routed again. Fillers go back last.
proc finish_edits {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement 5
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "cells changed: [llength $changed], nets routed again: [dict size $nets]"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_TO)_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
