# Clock insertion delay and skew of a saved stage, per clock and corner, with the memories and port registers
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "6_final"}]
if {[regexp {^[123]_} $stage]} {
  utl::error FLW 953 "$stage has no clock tree yet"
}
load_design $stage.odb $stage.sdc
set_thread_count $::env(NUM_CORES)

# functional operation, clocks through the tree
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

if {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# A pin's latency at one corner is its arrival from the clock's rising source edge, midway between the early
# and the late arrival, as the port budgets count it. A pin behind an odd number of inverters sees that edge
# as a fall.
proc clock_latency {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\([get_name $clock] \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    utl::error FLW 950 "no arrival of [get_name $clock] at [get_full_name $pin] in $scene: $text"
  }
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  utl::error FLW 951 "no timed arrival of [get_name $clock] at [get_full_name $pin] in $scene"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread_line {label values reference} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  format "  %-16s %6d  %8.1f %8.1f %8.1f %8.1f   %+7.1f %+7.1f" $label [llength $values] $low [mean $values] $high \
    [expr {$high - $low}] [expr {$low - $reference}] [expr {$high - $reference}]
}

# registers that take a port's data or drive an output port, held constants and clock ports aside
set input_cells [get_fanout -from [all_inputs -no_clocks] -only_cells]
set output_cells [get_fanin -to [all_outputs] -only_cells]
set on_input_path [dict create]
set on_output_path [dict create]
foreach cell $input_cells {
  dict set on_input_path [get_full_name $cell] 1
}
foreach cell $output_cells {
  dict set on_output_path [get_full_name $cell] 1
}

# memories and hardened blocks, whose clock pins are listed apart from the registers
set macro_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [string map {\\ ""} [$inst getName]] 1
  }
}

set scenes [lmap scene [get_scenes] {get_full_name $scene}]
set lines [list "Clock insertion delay at $stage in ps, from the rising source edge, midway between early and late arrival" ""]

foreach clock [all_clocks] {
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $macro_names [get_full_name [$pin instance]]]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    utl::error FLW 952 "clock [get_name $clock] reaches no register"
  }

  set input_registers {}
  set output_registers {}
  foreach pin $registers {
    set cell [get_full_name [$pin instance]]
    if {[dict exists $on_input_path $cell]} {
      lappend input_registers $pin
    }
    if {[dict exists $on_output_path $cell]} {
      lappend output_registers $pin
    }
  }
  set port_registers [lsort -unique [concat $input_registers $output_registers]]

  foreach scene $scenes {
    set latency [dict create]
    foreach pin [concat $registers $macros] {
      dict set latency $pin [clock_latency $pin $clock $scene]
    }
    set register_times [lmap pin $registers {dict get $latency $pin}]
    set register_mean [mean $register_times]

    lappend lines "[get_name $clock] at the $scene corner"
    lappend lines [format "  %-16s %6s  %8s %8s %8s %8s   %7s %7s" "" pins min mean max skew "min-mean" "max-mean"]
    lappend lines [spread_line registers $register_times $register_mean]
    foreach {label group} [list "port registers" $port_registers "  from inputs" $input_registers "  to outputs" $output_registers] {
      if {[llength $group]} {
        lappend lines [spread_line $label [lmap pin $group {dict get $latency $pin}] $register_mean]
      } else {
        lappend lines [format "  %-16s %6d" $label 0]
      }
    }
    foreach pin $macros {
      set time [dict get $latency $pin]
      lappend lines [format "  macro %-50s %8.1f, %+.1f from the register mean" [get_full_name $pin] $time \
        [expr {$time - $register_mean}]]
    }
    lappend lines ""
  }
}

set report $::env(REPORTS_DIR)/clocks_$stage.rpt
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
