# Each memory's clock gate hangs on the register tree at its nearest leaf, so that the memory is clocked
# with the flops that take its outputs. Only nets reached from the clock port through buffers and an even
# number of inverters, and driving flops, are leaves; nets behind clock gates are not, and a hardened block's
# clock pin counts as no flop (at the top the slices' feed nets would otherwise be leaves).
set block [ord::get_db_block]
set root_net [lindex [lindex $::memory_clock_pins 0] 1]

set leaves {}
set visited {}
set pending [list [list [$block findNet $root_net] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1

  set driver {}
  set flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
      incr flops
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set flip [regexp {INV} $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  if {$driver != {} && $flops > 0 && !$inverted} {
    lappend leaves [list $driver $net $flops]
  }
}
puts "register leaf nets of $root_net: [llength $leaves]"

# Each memory's clock gate moves beside its clock pin and is fed from the nearest leaf net or a net above
# it, so that the leaf's flops keep their load. Tap and gate size are those whose arrival at the fast
# corner comes nearest the mean arrival at the leaf's flops less MEMORY_CLOCK_LEAD. The memories need 50
# ps of hold on every input and have hundreds of picoseconds of setup to spare, so clocking them early
# saves the hold buffers that a late clock would need on each input. The aim is set at the fast corner,
# where hold is timed, because the gate's delay scales from the slow corner unlike the tree's.
set_propagated_clock [all_clocks]
# ICGx1 to ICGx3 broke the slew limit at the history memories' clock pins
set sizes {ICGx4 ICGx5 ICGx8DC}

proc fast_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

# the feed buffer stands beside the tap's driver, or beside the gate when the port drives the tap
proc place_feed {feed_buffer tap gate} {
  if {$feed_buffer == {}} {
    return
  }
  set at [$gate getLocation]
  foreach pin [$tap getITerms] {
    if {[$pin isOutputSignal]} {
      set at [[$pin getInst] getLocation]
    }
  }
  $feed_buffer setLocation [lindex $at 0] [expr {[lindex $at 1] + [[$feed_buffer getMaster] getHeight]}]
  $feed_buffer setPlacementStatus PLACED
}

foreach entry $::memory_clock_pins {
  lassign $entry iterm root_name memory
  lassign [[$memory findITerm clk] getAvgXY] found x y
  set best {}
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf driver net
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best == {}} {
    error "no register leaf net for [$memory getName]"
  }
  lassign $best leaf_driver leaf_net

  # beside the pin, just off the memory's halo
  set gate [$iterm getInst]
  set halo 2500
  set box [$memory getBBox]
  if {$x <= [$box xMin] + 1} {
    set gx [expr {[$box xMin] - $halo - [[$gate getMaster] getWidth]}]
  } else {
    set gx [expr {[$box xMax] + $halo}]
  }
  $gate setLocation $gx [expr {int($y)}]
  $gate setPlacementStatus PLACED

  # nets above the leaf, nearest first, of the leaf's polarity
  set taps [list $leaf_net]
  set driver $leaf_driver
  set inverted 0
  for {set level 0} {$level < 8 && $driver != {}} {incr level} {
    set above {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] != "NULL"} {
        set above [$pin getNet]
      }
    }
    if {$above == {}} {
      break
    }
    set inverted [expr {$inverted ^ [regexp {INV} [[$driver getMaster] getName]]}]
    set driver {}
    foreach pin [$above getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    # The clock port's own net is no tap: its driver is outside, and a long wire there broke the slew limit.
    if {!$inverted && $driver != {}} {
      lappend taps $above
    }
  }

  set total 0.0
  set count 0
  foreach pin [$leaf_net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isSequential] && ![[[$pin getInst] getMaster] isBlock]} {
      set total [expr {$total + [fast_arrival [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]]}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set aim [expr {$mean - $::env(MEMORY_CLOCK_LEAD)}]

  # With MEMORY_CLOCK_FEED a buffer beside the tap's driver takes the long wire to the gate, so that the
  # tap net carries a short stub and its other registers keep their arrival.
  set feed_buffer {}
  set gate_input $iterm
  if {[info exists ::env(MEMORY_CLOCK_FEED)] && $::env(MEMORY_CLOCK_FEED)} {
    set name "memory_feed_[regsub -all {[^A-Za-z0-9]+} [$memory getName] _]"
    set feed_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] $name]
    set feed_net [odb::dbNet_create $block ${name}_net]
    $feed_net setSigType CLOCK
    [$feed_buffer findITerm Y] connect $feed_net
    $iterm connect $feed_net
    set gate_input [$feed_buffer findITerm A]
  }

  set choice {}
  set choice_error 1e9
  foreach tap $taps {
    $gate_input disconnect
    $gate_input connect $tap
    place_feed $feed_buffer $tap $gate
    foreach size $sizes {
      $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
      estimate_parasitics -placement
      set arrival [fast_arrival [get_pins "[$memory getName]/clk"]]
      if {abs($arrival - $aim) < $choice_error} {
        set choice_error [expr {abs($arrival - $aim)}]
        set choice [list $tap $size $arrival]
      }
    }
  }
  lassign $choice tap size arrival
  $gate_input disconnect
  $gate_input connect $tap
  place_feed $feed_buffer $tap $gate
  $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
  puts [format "%s/clk from %s on %s: %.1f ps, aim %.1f ps, %.1f ps at the leaf's %d flops" \
    [$memory getName] $size [$tap getName] $arrival $aim $mean $count]
}
global_connect
estimate_parasitics -placement
