# Flat timing of the top and every slice copy at one mode and one corner, run by flat-timing.sh
set out $::env(FLAT_OUT)
set summary [open $out/summary.tsv w]

proc record {args} {
  puts $::summary [join $args \t]
  flush $::summary
}

# libraries of the corner
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# Both levels link from their netlists, so every slice copy is a hierarchical instance and no black box.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} {
  error "link of $::env(FLAT_TOP) failed: a cell is in no library or netlist"
}

set slices [get_cells -filter "ref_name == $::env(FLAT_SLICE)" *]
if {![llength $slices]} {
  error "no instance of $::env(FLAT_SLICE) in $::env(FLAT_TOP)"
}
foreach slice $slices {
  if {![llength [get_cells [get_full_name $slice]/*]]} {
    error "[get_full_name $slice] has no cells: $::env(FLAT_SLICE) was not linked from its netlist"
  }
}
set slice_names [lsort [lmap slice $slices { get_full_name $slice }]]
record slices [llength $slice_names] [join $slice_names ,]

# parasitics: the top's own nets, then each slice copy from the slice's file
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach slice $slice_names {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# annotation
# A driver whose net reaches no load, such as a full adder's unused carry, has no parasitics in any file,
# so only loaded nets are counted.
proc area {name} {
  foreach slice $::slice_names {
    if {[string match $slice/* $name]} {
      return slice
    }
  }
  return top
}

proc loaded {name} {
  if {[string first / $name] < 0} {
    set driver [get_ports $name]
  } else {
    set driver [get_pins $name]
  }
  set net [get_nets -of_objects $driver]
  expr {[llength $net] && [llength [get_fanout -from $net -pin_levels 1 -trace_arcs all]]}
}

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set counts [dict create unannotated_top 0 unannotated_slice 0 partial_top 0 partial_slice 0]
set kind ""
set annotation [open $out/annotation.rpt]
while {[gets $annotation line] >= 0} {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set kind unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set kind partial
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    if {[loaded $name]} {
      dict incr counts ${kind}_[area $name]
    }
  } elseif {[string trim $line] ne ""} {
    error "annotation report: unexpected line '$line'"
  }
}
close $annotation
dict for {name count} $counts {
  record annotation $name $count
}

# constraints of the mode, with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
set signoff_variables [list SIGNOFF_MODE $::env(FLAT_MODE) SIGNOFF_CORNER $::env(FLAT_CORNER) SIGNOFF_ROLE $::env(FLAT_CORNER)]
foreach {name value} $signoff_variables {
  set ::$name $value
  set ::env($name) $value
}
foreach setting $::env(FLAT_SDC_VARS) {
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=(.*)$} $setting -> name value]} {
    error "SDC variable '$setting' is not NAME=VALUE"
  }
  set ::$name $value
}
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The slice's memories keep the derate that the slice's own constraints give them, which the top's
# constraints cannot name.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# worst slack and total negative slack
foreach {side check} {max setup min hold} {
  set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1]
  record slack $check [format %.1f [worst_slack -$side]] [format %.1f [total_negative_slack -$side]] [llength $failing]
}

# reset recovery and removal, where asynchronous pins are timed
foreach {side check} {max recovery min removal} {
  set worst [find_timing_paths -path_delay $side -path_group asynchronous -group_path_count 1]
  if {[llength $worst]} {
    record slack $check [format %.1f [get_property [lindex $worst 0] slack]] - -
  } else {
    record slack $check none - -
  }
}

# worst paths of each group
set paths $::env(FLAT_PATHS)
set fields {slew capacitance fanout}
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format full_clock_expanded \
  -fields $fields -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 -format full_clock_expanded \
  -fields $fields -digits 1 > $out/hold.rpt
report_check_types -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold -min_pulse_width \
  -digits 1 > $out/checks.rpt

# paths across a slice boundary, the worst to each endpoint, by where they start and end
set boundary [get_pins -of_objects $slices]
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  set groups [dict create top_to_slice {} slice_to_top {} slice_to_slice {} top_to_top {}]
  foreach end $ends {
    set from [area [get_full_name [get_property $end startpoint]]]
    set to [area [get_full_name [get_property $end endpoint]]]
    dict lappend groups ${from}_to_$to [list [get_property $end slack] $end]
  }
  dict for {direction found} $groups {
    set found [lsort -real -index 0 $found]
    set failing 0
    set total 0.0
    foreach item $found {
      if {[lindex $item 0] < 0} {
        incr failing
        set total [expr {$total + [lindex $item 0]}]
      }
    }
    if {![llength $found]} {
      record crossing ${direction}_$check none - 0/0
      continue
    }
    set worst [format %.1f [lindex $found 0 0]]
    record crossing ${direction}_$check $worst [format %.1f $total] $failing/[llength $found]
    set endpoints [lmap item [lrange $found 0 [expr {$paths - 1}]] { get_property [lindex $item 1] endpoint }]
    report_checks -through $boundary -to $endpoints -path_delay $side -group_path_count $paths -endpoint_path_count 1 \
      -format full_clock_expanded -fields $fields -digits 1 > $out/crossing_${direction}_$check.rpt
  }
}

record end
close $summary
