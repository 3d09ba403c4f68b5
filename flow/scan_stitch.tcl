# Scan chains stitched by location after a first placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# All pins are fixed, so the flow skips its own first placement: place once here for the flop locations.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Returns the net on a port or an output pin, made if there is none.
proc pin_net {object name} {
  set net [$object getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $object connect $net
  }
  return $net
}

# Greedy tour through the flops {inst x y}, from x y on to the nearest flop left each time (Manhattan
# distance). Flops are kept in square buckets, which are searched in rings around the last flop.
proc nearest_tour {flops x y bucket} {
  set buckets [dict create]
  set index 0
  foreach item $flops {
    dict lappend buckets "[expr {[lindex $item 1] / $bucket}] [expr {[lindex $item 2] / $bucket}]" $index
    incr index
  }
  set reach [expr {1 + max([tcl::mathfunc::max {*}[lmap item $flops {lindex $item 1}]], \
                           [tcl::mathfunc::max {*}[lmap item $flops {lindex $item 2}]]) / $bucket}]
  set tour {}
  while {[llength $tour] < [llength $flops]} {
    set column [expr {$x / $bucket}]
    set row [expr {$y / $bucket}]
    set best {}
    for {set ring 0} {$ring <= $reach} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $buckets "$i $j"]} {
            continue
          }
          foreach candidate [dict get $buckets "$i $j"] {
            lassign [lindex $flops $candidate] inst flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best == {} || $distance < [lindex $best 1]} {
              set best [list $candidate $distance "$i $j"]
            }
          }
        }
      }
      # a flop in a farther ring lies at least this far away
      if {$best != {} && [lindex $best 1] <= $ring * $bucket} {
        break
      }
    }
    lassign $best candidate distance key
    set members [dict get $buckets $key]
    dict set buckets $key [lreplace $members [lsearch -exact $members $candidate] [lsearch -exact $members $candidate]]
    lappend tour [lindex $flops $candidate]
    set x [lindex $flops $candidate 1]
    set y [lindex $flops $candidate 2]
  }
  return $tour
}

# The greedy tour ends with a few long hops to flops that it passed by. Each hop a-b longer than the limit is
# paired with the hop c-d that gains most when both become a-c and b-d, the run between them reversed.
proc shorten_long_hops {tour limit} {
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < [llength $tour] - 1} {incr i} {
      lassign [lindex $tour $i] a ax ay
      lassign [lindex $tour [expr {$i + 1}]] b bx by
      set ab [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$ab <= $limit} {
        continue
      }
      set best_gain 0
      for {set j 0} {$j < [llength $tour] - 1} {incr j} {
        if {abs($j - $i) < 2} {
          continue
        }
        lassign [lindex $tour $j] c cx cy
        lassign [lindex $tour [expr {$j + 1}]] d dx dy
        set gain [expr {$ab + abs($dx - $cx) + abs($dy - $cy) - abs($cx - $ax) - abs($cy - $ay) \
                        - abs($dx - $bx) - abs($dy - $by)}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best_j $j
        }
      }
      if {$best_gain > 0} {
        set low [expr {min($i, $best_j) + 1}]
        set high [expr {max($i, $best_j)}]
        set tour [lreplace $tour $low $high {*}[lreverse [lrange $tour $low $high]]]
        set improved 1
      }
    }
  }
  return $tour
}

# Flops {inst x y} of one half of a petal, in bands by distance from x y, each band taken by angle and
# every other band backwards, outwards from x y or inwards to it.
proc petal_half {flops x y band outwards} {
  set banded [lmap item $flops {
    lassign $item inst flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    list $inst $flop_x $flop_y [expr {int($distance / $band)}] [expr {atan2($flop_y - $y, $flop_x - $x)}]
  }]
  set order {}
  set bands [lsort -integer -unique [lmap item $banded {lindex $item 3}]]
  if {!$outwards} {
    set bands [lreverse $bands]
  }
  set forward 1
  foreach number $bands {
    set members [lsearch -all -inline -index 3 -integer $banded $number]
    set members [lsort -real -index 4 $members]
    if {!$forward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set forward [expr {!$forward}]
  }
  return $order
}

# SCAN_DOMAINS: clock, first chain, last chain; each domain fills its own chains
set tie_cells {}
set chain_lengths {}
foreach {clock first last} $::env(SCAN_DOMAINS) {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set chains [expr {$last - $first + 1}]
  set total [llength $flops]

  # SCAN_ORDER stripes: chain c takes the c-th slice of the flops by x, up its west half and down its east
  # half, so that it starts and ends at its own pins on the south edge. nearest: one tour from the domain's
  # first scan input goes on to the nearest flop each time, and each chain takes an equal run of it, so that
  # every hop is short wherever the flops lie; only the ends of a run are far from its pins. petals: chain c
  # takes the c-th sector of the flops by angle around the domain's first scan input, out along one half and
  # back along the other, so that both ends lie near the pins where the pins stand together.
  set start [[$block findBTerm "scan_in\[$first\]"] getBBox]
  set start_x [expr {([$start xMin] + [$start xMax]) / 2}]
  set start_y [expr {([$start yMin] + [$start yMax]) / 2}]
  if {$::env(SCAN_ORDER) == "petals"} {
    set line [lsort -real -index 3 [lmap item $flops {
      lassign $item inst flop_x flop_y
      list $inst $flop_x $flop_y [expr {atan2($flop_y - $start_y, $flop_x - $start_x)}]
    }]]
  } elseif {$::env(SCAN_ORDER) == "nearest"} {
    set line [nearest_tour $flops $start_x $start_y [expr {int(5.0 * $dbu)}]]
    set line [shorten_long_hops $line [expr {int(20.0 * $dbu)}]]
  } else {
    set line [lsort -integer -index 1 $flops]
  }

  set hops {}
  for {set c 0} {$c < $chains} {incr c} {
    set part [lrange $line [expr {$c * $total / $chains}] [expr {($c + 1) * $total / $chains - 1}]]
    if {$::env(SCAN_ORDER) == "petals"} {
      set middle [expr {[llength $part] / 2}]
      set band [expr {int(8.0 * $dbu)}]
      set order [concat [petal_half [lrange $part 0 [expr {$middle - 1}]] $start_x $start_y $band 1] \
                        [petal_half [lrange $part $middle end] $start_x $start_y $band 0]]
      set order [lmap item $order {lindex $item 0}]
    } elseif {$::env(SCAN_ORDER) == "nearest"} {
      set order [lmap item $part {lindex $item 0}]
    } else {
      set middle [expr {[llength $part] / 2}]
      set order [concat [lsort -integer -index 2 [lrange $part 0 [expr {$middle - 1}]]] \
                        [lsort -integer -decreasing -index 2 [lrange $part $middle end]]]
      set order [lmap item $order {lindex $item 0}]
    }

    # a chain never ends on the first stage of a synchronizer
    if {[info exists ::env(SCAN_NOT_LAST)] && [llength $order] > 1} {
      foreach pattern $::env(SCAN_NOT_LAST) {
        if {[string match $pattern [[lindex $order end] getName]]} {
          set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
          break
        }
      }
    }

    # hops between flops, for the log
    for {set i 1} {$i < [llength $order]} {incr i} {
      set from [[lindex $order [expr {$i - 1}]] getBBox]
      set to [[lindex $order $i] getBBox]
      lappend hops [expr {(abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])) / double($dbu)}]
    }

    set chain [expr {$first + $c}]
    set previous [pin_net [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [pin_net [$inst findITerm QN] "[$inst getName]_scan"]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old != "NULL"} {
      $scan_out disconnect
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend tie_cells [$iterm getInst]
        }
      }
    }
    $scan_out connect $previous
    lappend chain_lengths $chain [llength $order]
  }
  if {[llength $hops] > 0} {
    set hops [lsort -real $hops]
    utl::info FLW 914 [format "%s: %d flops, hops %.1f um mean, %.1f um at the 99th percentile, %.1f um longest" \
      $clock $total [expr {[tcl::mathop::+ {*}$hops] / [llength $hops]}] \
      [lindex $hops [expr {int(0.99 * [llength $hops])}]] [lindex $hops end]]
  }
}

# the tie cells that held the scan outputs low in the netlist
foreach inst [lsort -unique $tie_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

utl::info FLW 912 "scan chains (chain flops): $chain_lengths"
