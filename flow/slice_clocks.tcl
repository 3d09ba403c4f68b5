# Each hardened slice's clock pin leaves the clock net while the top's tree is built (before_tree.tcl): the
# tree builder otherwise balances every register of the top against the slices' insertion delay and the
# trunk's way to the slices' pins (run record "Release 1.1: the top's latency, the slices'
# clock pins and gated registers").
# After the tree each pin hangs on the register tree through a chain of one to three feed buffers, the
# first beside the tap's driver and the others spread along the way to the pin. Of the tree's nets whose
# arrival lies up to SLICE_CLOCK_WINDOW ps before the aim, the SLICE_CLOCK_TAPS nearest the pin are tried
# with each chain length and feed size, and the chain whose arrival at the pin comes nearest the aim is
# kept. The aim is the mean register arrival at the slow corner less the slice's insertion delay, which
# the slice's slow timing view gives (its latest clock tree path at 40 ps of input slew).
set slice_clock_block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# insertion delay of the slice: the max_clock_tree_path arc of pin clk in its slow view, rise and fall
# averaged at the table's fifth slew (40 ps)
proc slice_clock_insertion {view} {
  set text [read [open $view]]
  set at [string first {pin("clk")} $text]
  if {$at < 0} {
    error "slice clocks: no pin clk in $view"
  }
  set at [string first {max_clock_tree_path} $text $at]
  if {$at < 0} {
    error "slice clocks: no max_clock_tree_path on pin clk in $view"
  }
  set values {}
  foreach table {cell_rise cell_fall} {
    set start [string first $table $text $at]
    if {![regexp -start $start {values\("([^"]+)"\)} $text -> row]} {
      error "slice clocks: no $table values of the clock tree path in $view"
    }
    set row [split $row ,]
    if {[llength $row] < 5} {
      error "slice clocks: the clock tree path of $view has [llength $row] slews, not 8"
    }
    lappend values [lindex $row 4]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# mean late arrival at the slow corner of the clock's registers, hardened blocks left out
proc slice_clock_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $::env(CLOCK_TRIM_CLOCK)] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]]
    if {$inst != "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "slice clocks: no register of $::env(CLOCK_TRIM_CLOCK) has a clock arrival"
  }
  return [expr {$total / $count}]
}

# the tree's nets of even polarity below the root, each with its driver and the driver's output arrival
proc slice_clock_taps {root} {
  set taps {}
  set visited {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set driver {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set flip [regexp {INV} $master]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend pending [list [$out getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
    if {$driver != {} && !$inverted} {
      set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      lappend taps [list $net [$driver getInst] [get_property $pin arrival_max_rise]]
    }
  }
  return $taps
}

# a chain of feed buffers from a tap net to a slice's clock pin, and its removal
proc slice_clock_chain {base net driver iterm stages size} {
  set block [ord::get_db_block]
  lassign [$driver getLocation] x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set input $net
  for {set i 0} {$i < $stages} {incr i} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $size] ${base}_$i]
    set out [odb::dbNet_create $block ${base}_${i}_net]
    $out setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $out
    set share [expr {double($i) / $stages}]
    set x [expr {int($x0 + $share * ($x1 - $x0))}]
    set y [expr {int($y0 + $share * ($y1 - $y0))}]
    if {$i == 0} {
      set y [expr {$y0 + [[$cell getMaster] getHeight]}]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set input $out
  }
  $iterm disconnect
  $iterm connect $input
}

proc slice_clock_unchain {base iterm stages} {
  set block [ord::get_db_block]
  $iterm disconnect
  for {set i 0} {$i < $stages} {incr i} {
    odb::dbInst_destroy [$block findInst ${base}_$i]
    odb::dbNet_destroy [$block findNet ${base}_${i}_net]
  }
}

set insertion [slice_clock_insertion $::env(SLICE_CLOCK_VIEW)]
set window $::env(SLICE_CLOCK_WINDOW)
set tries $::env(SLICE_CLOCK_TAPS)
set sizes {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set mean [slice_clock_mean]
set aim [expr {$mean - $insertion}]
utl::info FLW 930 [format "slice clocks: register mean %.1f ps, insertion %.1f ps, aim at the pins %.1f ps" \
  $mean $insertion $aim]

foreach entry $::slice_clock_pins {
  lassign $entry iterm root_name
  set slice [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set candidates {}
  foreach tap [slice_clock_taps [$slice_clock_block findNet $root_name]] {
    lassign $tap net driver arrival
    if {$arrival > $aim || $arrival < $aim - $window || [string match slice_feed_* [$net getName]]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    lappend candidates [list [expr {abs($dx - $x) + abs($dy - $y)}] $net $driver]
  }
  set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$tries - 1}]]
  if {![llength $candidates]} {
    error "slice clocks: no tap within $window ps before $aim ps for [$slice getName]"
  }
  set base "slice_feed_[regsub -all {[^A-Za-z0-9]+} [$slice getName] _]"
  set best {}
  set best_error 1e9
  foreach candidate $candidates {
    lassign $candidate distance net driver
    foreach stages {1 2 3} {
      foreach size $sizes {
        slice_clock_chain $base $net $driver $iterm $stages $size
        estimate_parasitics -placement
        set arrival [get_property [get_pins "[$slice getName]/clk"] arrival_max_rise]
        if {abs($arrival - $aim) < $best_error} {
          set best_error [expr {abs($arrival - $aim)}]
          set best [list $net $driver $stages $size $arrival $distance]
        }
        slice_clock_unchain $base $iterm $stages
      }
    }
  }
  lassign $best net driver stages size arrival distance
  slice_clock_chain $base $net $driver $iterm $stages $size
  utl::info FLW 931 [format "slice clocks: %s/clk by %d x %s from %s, %.0f um away: %.1f ps, aim %.1f ps" \
    [$slice getName] $stages $size [$net getName] [expr {$distance / 1000.0}] $arrival $aim]
}
estimate_parasitics -placement
