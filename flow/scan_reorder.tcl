# Scan chains reordered by clock leaf once the tree is built. A hop between flops of one leaf has almost no
# skew, so it needs no hold buffer; each chain keeps its flops, and only their order changes.
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}

# Scan inputs and the scan output port reached from a net through buffers and pairs of inverters, which
# repair may have put on a flop's output: {kind object pin-on-start-net}
proc scan_loads {net} {
  set found {}
  set pending [list [list $net {} 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net attach inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set here [expr {$attach == {} ? $iterm : $attach}]
      if {!$inverted && [[$iterm getMTerm] getName] == "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst $here]
      } elseif {[is_buffer $inst] && [output_net $inst] != {}} {
        lappend pending [list [output_net $inst] $here $inverted]
      } elseif {[is_inverter $inst] && [output_net $inst] != {}} {
        lappend pending [list [output_net $inst] $here [expr {!$inverted}]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {!$inverted && [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm [expr {$attach == {} ? $bterm : $attach}]]
      }
    }
  }
  return $found
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

set same_before 0
set same_after 0
set hop_count 0
foreach {clock first last} $::env(SCAN_DOMAINS) {
  for {set chain $first} {$chain <= $last} {incr chain} {
    set start_net [[$block findBTerm "scan_in\[$chain\]"] getNet]

    # the chain as stitched
    set flops {}
    set first_si_net {}
    set end_pin {}
    set net $start_net
    while {$end_pin == {}} {
      set next {}
      foreach load [scan_loads $net] {
        lassign $load kind object attach
        if {$kind == "flop" && [lsearch -exact $flops $object] < 0} {
          set next $object
        } elseif {$kind == "port" && [$object getName] == "scan_out\[$chain\]"} {
          set end_pin $attach
        }
      }
      if {$next == {} && $end_pin == {}} {
        error "scan chain $chain breaks after [llength $flops] flops"
      }
      if {$next != {}} {
        if {$end_pin != {}} {
          error "scan chain $chain forks at [[lindex $flops end] getName]"
        }
        if {$first_si_net == {}} {
          set first_si_net [[$next findITerm SI] getNet]
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
      }
    }

    # leaves in the order of their flops' mean position along the chain, flops in chain order within a leaf
    set positions [dict create]
    set index 0
    foreach inst $flops {
      dict lappend positions [leaf_of $inst] $index
      incr index
    }
    set leaves [lsort -real -index 1 [lmap {leaf members} $positions {
      list $leaf [expr {double([tcl::mathop::+ {*}$members]) / [llength $members]}]
    }]]
    set order {}
    foreach entry $leaves {
      foreach index [dict get $positions [lindex $entry 0]] {
        lappend order [lindex $flops $index]
      }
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

    for {set i 1} {$i < [llength $flops]} {incr i} {
      incr same_before [expr {[leaf_of [lindex $flops $i]] == [leaf_of [lindex $flops [expr {$i - 1}]]]}]
      incr same_after [expr {[leaf_of [lindex $order $i]] == [leaf_of [lindex $order [expr {$i - 1}]]]}]
      incr hop_count
    }

    # restitch: each scan input onto the output of the flop before it, the port onto the last
    foreach inst $order {
      [$inst findITerm SI] disconnect
    }
    set previous $first_si_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    # The pin that moves to the new last flop is the scan output port's own buffer input where that buffer
    # drives the port alone, else the port itself. A repair buffer between the old last flop and the port may
    # also feed that flop's functional loads, and moving it would hand them another flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set end_pin $port
    set port_driver {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set port_driver [$iterm getInst]
      }
    }
    if {$port_driver != {} && [is_buffer $port_driver] && [llength [$port_net getITerms]] == 1 \
        && [llength [$port_net getBTerms]] == 1} {
      foreach iterm [$port_driver getITerms] {
        if {[$iterm isInputSignal]} {
          set end_pin $iterm
        }
      }
    }
    # the scan output's port buffer is held against resizing, not against the new stitch
    set held 0
    if {[string match *ITerm* [$end_pin getTypeName]]} {
      set end_inst [$end_pin getInst]
      set held [$end_inst isDoNotTouch]
      $end_inst setDoNotTouch 0
    }
    $end_pin disconnect
    $end_pin connect $previous
    if {$held} {
      $end_inst setDoNotTouch 1
    }
  }
}

# Buffers that drove only a scan input before the change drive nothing now. Held buffers stay: the spare
# clusters' buffers drive nothing by design.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set net [output_net $inst]
    if {$net == {} || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net != {}} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}
utl::info FLW 915 [format "scan hops within one clock leaf: %d of %d before, %d after; %d idle buffers removed" \
  $same_before $hop_count $same_after $removed]
