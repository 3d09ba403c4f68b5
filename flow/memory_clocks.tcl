# Each memory's clock pin hangs on the register tree at its nearest leaf, so that the memory is clocked
# with the flops that take its outputs. Only nets reached from the clock port through buffers and an even
# number of inverters, and driving flops, are leaves; nets behind clock gates are not.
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
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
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

# Each memory gets a buffer of its own beside its clock pin, fed from the nearest leaf net or a net above
# it, so that the leaf's flops keep their load. Tap and size are those whose arrival at the slow corner
# comes nearest the mean arrival at the leaf's flops less MEMORY_CLOCK_LEAD. The memories need 50 ps of
# hold on every input and have hundreds of picoseconds of setup to spare, so clocking them early saves
# the hold buffers that a late clock would need on each input.
set_propagated_clock [all_clocks]
set sizes {BUFx4f BUFx6f BUFx8 BUFx12f}

proc slow_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

foreach entry $::memory_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found x y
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
    error "no register leaf net for [[$iterm getInst] getName]"
  }
  lassign $best leaf_driver leaf_net

  set memory [$iterm getInst]
  set name "memory_clock_[regsub -all {[^A-Za-z0-9]+} [$memory getName] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sizes 0]_ASAP7_75t_R] $name]
  set feed [odb::dbNet_create $block ${name}_net]
  $feed setSigType CLOCK
  [$buffer findITerm Y] connect $feed
  $iterm connect $feed

  # beside the pin, just off the memory's halo
  set halo 2500
  set box [$memory getBBox]
  if {$x <= [$box xMin] + 1} {
    set bx [expr {[$box xMin] - $halo - [[$buffer getMaster] getWidth]}]
  } else {
    set bx [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $bx [expr {int($y)}]
  $buffer setPlacementStatus PLACED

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
    if {!$inverted} {
      lappend taps $above
    }
    set driver {}
    foreach pin [$above getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
  }

  set total 0.0
  set count 0
  foreach pin [$leaf_net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isSequential]} {
      set total [expr {$total + [slow_arrival [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]]}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set aim [expr {$mean - $::env(MEMORY_CLOCK_LEAD)}]

  set choice {}
  set choice_error 1e9
  foreach tap $taps {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    foreach size $sizes {
      $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
      estimate_parasitics -placement
      set arrival [slow_arrival [get_pins "[$memory getName]/clk"]]
      if {abs($arrival - $aim) < $choice_error} {
        set choice_error [expr {abs($arrival - $aim)}]
        set choice [list $tap $size $arrival]
      }
    }
  }
  lassign $choice tap size arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap
  $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
  puts [format "%s/clk from %s on %s: %.1f ps, aim %.1f ps, %.1f ps at the leaf's %d flops" \
    [$memory getName] $size [$tap getName] $arrival $aim $mean $count]
}
global_connect
estimate_parasitics -placement
