# Placed design: slow-corner timing, congestion, utilization and the placed DEF
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# The layout leaves scan_en free so that shift paths get hold repair; timing is reported in functional
# operation, as sign-off's func mode holds it.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt

# memory-launched paths, against the budget of 310 ps for the memory's clock to output
report_checks -from [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -group_path_count 4 -digits 1 \
  > $reports/place_memory_paths.rpt

# Utilization as the specification defines it: standard cells without taps over the core less each pair of
# memories that face one pin channel, taken with its halo and channel.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set cell_area 0.0
set tap_area 0.0
set pair_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getType] == "BLOCK"} {
    if {[$inst getOrient] == "MY"} {
      set box [$inst getBBox]
      set partner_left {}
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other getOrient] == "R0" && [$other getMaster] == $master && [$other_box yMin] == [$box yMin]
            && [$other_box xMin] > [$box xMax] && ($partner_left == {} || [$other_box xMin] < $partner_left)} {
          set partner_left [$other_box xMin]
          set partner_right [$other_box xMax]
        }
      }
      if {$partner_left != {}} {
        lappend pair_boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                                 [expr {$partner_right / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
      }
    }
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set core_area [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]

# union of the pair boxes inside the core, on the grid of their edges
set xs [lsort -real -unique [concat {*}[lmap box $pair_boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $pair_boxes {list [lindex $box 1] [lindex $box 3]}]]]
set excluded 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
    set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
    foreach box $pair_boxes {
      if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} {
        set x0 [expr {max([lindex $xs $i], [lindex $core_box 0])}]
        set x1 [expr {min([lindex $xs [expr {$i + 1}]], [lindex $core_box 2])}]
        set y0 [expr {max([lindex $ys $j], [lindex $core_box 1])}]
        set y1 [expr {min([lindex $ys [expr {$j + 1}]], [lindex $core_box 3])}]
        set excluded [expr {$excluded + max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
        break
      }
    }
  }
}
puts [format "core %.1f um2, memories with halos and pin channels %.1f um2, free %.1f um2" \
  $core_area $excluded [expr {$core_area - $excluded}]]
puts [format "standard cells %.1f um2 without taps (taps %.1f um2), utilization %.1f%%" \
  $cell_area $tap_area [expr {100.0 * $cell_area / ($core_area - $excluded)}]]

source [file join [file dirname [file normalize [info script]]] spare_reach.tcl]

# congestion at the first global route, on the layers and derating that the flow's router step uses
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose

write_def $::env(PLACED_DEF)
