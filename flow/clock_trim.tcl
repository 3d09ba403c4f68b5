# Gated branches whose registers come early at the slow corner get a delay cell in front of their clock
# gate. The tree builder balances a gate's own subtree against the free leaves only coarsely, and at the top
# the history pairs' data gates left about 400 registers 20 to 40 ps ahead of the rest (run record
# "Release 1.1: the top's buffers and clock again"). Registers late on the tree are left as they are.
# CLOCK_TRIM_EARLY is how far (ps) below the mean a branch's mean may lie before it is trimmed, and
# CLOCK_TRIM_CLOCK the clock whose registers count. The caller sets up timing with propagated clocks, and
# ::clock_trim_estimate names the estimate (-placement or -global_routing); the new cells sit on their gate's
# place and are left to the caller to legalize and route. A new net without a route counts without wire.
estimate_parasitics $::clock_trim_estimate

set trim_block [ord::get_db_block]
set trim_early $::env(CLOCK_TRIM_EARLY)
# delay cells by increasing delay; the HB cells serve hold repair too
set trim_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc trim_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc trim_is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] != "NULL" && ![trim_is_gate $inst]}]
}

# register clock pins below a gate, through the buffers and inverters of its subtree
proc trim_branch_sinks {gate} {
  set sinks {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[trim_is_register $inst] && [[$iterm getMTerm] getName] == "CLK"} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# the timer's register clock pins by name, without the escapes that either side may write
set ::trim_pins [dict create]
foreach pin [all_registers -clock [get_clocks $::env(CLOCK_TRIM_CLOCK)] -edge_triggered -clock_pins] {
  dict set ::trim_pins [string map {\\ ""} [get_full_name $pin]] $pin
}

proc trim_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc trim_clocked {iterm} {
  return [dict exists $::trim_pins [trim_name $iterm]]
}

proc trim_arrival {iterm} {
  return [get_property [dict get $::trim_pins [trim_name $iterm]] arrival_max_rise]
}

proc trim_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# every register of the clock, slow corner, late arrival
set all_arrivals {}
foreach inst [$trim_block getInsts] {
  if {[trim_is_register $inst] && [trim_clocked [$inst findITerm CLK]]} {
    lappend all_arrivals [trim_arrival [$inst findITerm CLK]]
  }
}
if {[llength $all_arrivals] == 0} {
  error "clock trim: no register has a clock arrival"
}
set mean_all [trim_mean $all_arrivals]

set trimmed 0
set lags {}
foreach gate [$trim_block getInsts] {
  if {![trim_is_gate $gate]} {
    continue
  }
  set sinks {}
  foreach sink [trim_branch_sinks $gate] {
    if {[trim_clocked $sink]} {
      lappend sinks $sink
    }
  }
  if {[llength $sinks] < 8} {
    continue
  }
  set branch_mean [trim_mean [lmap sink $sinks {trim_arrival $sink}]]
  set lag [expr {$mean_all - $branch_mean}]
  lappend lags [list $lag [$gate getName] [llength $sinks]]
  if {$lag <= $trim_early} {
    continue
  }
  # a delay cell between the gate's clock pin and its driver, beside the gate: of the cells, the one that
  # brings the branch's mean nearest the mean of all, or none if no cell comes nearer than the branch is now
  set clock_pin [$gate findITerm CLK]
  set feed_net [$clock_pin getNet]
  set box [$gate getBBox]
  set name "clock_trim_[regsub -all {[^A-Za-z0-9_]} [$gate getName] _]"
  set new_net [odb::dbNet_create $trim_block ${name}_net]
  $new_net setSigType CLOCK
  set delay_inst [odb::dbInst_create $trim_block [[ord::get_db] findMaster [lindex $trim_cells 0]] $name]
  $delay_inst setLocation [$box xMin] [$box yMin]
  $delay_inst setPlacementStatus PLACED
  $clock_pin disconnect
  [$delay_inst findITerm A] connect $feed_net
  [$delay_inst findITerm Y] connect $new_net
  $clock_pin connect $new_net
  set best_cell {}
  set best_miss [expr {abs($lag)}]
  foreach cell $trim_cells {
    $delay_inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics $::clock_trim_estimate
    set miss [expr {$mean_all - [trim_mean [lmap sink $sinks {trim_arrival $sink}]]}]
    if {abs($miss) < $best_miss} {
      set best_miss [expr {abs($miss)}]
      set best_cell $cell
      set best_lag $miss
    }
  }
  if {$best_cell == {}} {
    $clock_pin disconnect
    odb::dbInst_destroy $delay_inst
    odb::dbNet_destroy $new_net
    $clock_pin connect $feed_net
    estimate_parasitics $::clock_trim_estimate
    utl::info FLW 919 [format "clock trim: %s, %d registers %.1f ps early, left as it is" \
      [$gate getName] [llength $sinks] $lag]
    continue
  }
  $delay_inst swapMaster [[ord::get_db] findMaster $best_cell]
  estimate_parasitics $::clock_trim_estimate
  incr trimmed
  utl::info FLW 916 [format "clock trim: %s, %d registers %.1f ps early, now %.1f ps with %s" \
    [$gate getName] [llength $sinks] $lag $best_lag $best_cell]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $lags] 0 4] {
  utl::info FLW 918 [format "clock trim: branch %s, %d registers, %.1f ps below the mean before trimming" \
    [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
utl::info FLW 917 [format "clock trim: %d of the gated branches trimmed, register mean %.1f ps" $trimmed $mean_all]
