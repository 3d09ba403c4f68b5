# Status fix, metal only: the core's event counts and the first mark are cleared only while the fabric is in
# reset too. Spare flops register ahb_hresetn on hclk and synchronize it into the core clock, and a spare
# NAND and AND give the counts' clear in both polarities. No cell is added, removed, moved or resized, and fillers stay in place.
source $::env(ECO_DIR)/common.tcl
report_round "before the fix"

set block [ord::get_db_block]
set changes [open $::env(REPORTS_DIR)/fix_changes.rpt w]

proc fail {message} {
  puts "FAIL $message"
  error $message
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    fail "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB[0-9])} $master]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} $master]
}

# Nets that carry a signal through buffers and inverters: name -> 0 for the signal, 1 for its complement
proc copies_of {net parity} {
  set found [dict create [$net getName] $parity]
  set queue [list $net $parity]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current polarity]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $master]} {
        set next $polarity
      } elseif {[is_inverter $master]} {
        set next [expr {1 - $polarity}]
      } else {
        continue
      }
      set out [pin_net $inst Y]
      if {$out ne "NULL" && ![dict exists $found [$out getName]]} {
        dict set found [$out getName] $next
        lappend queue $out $next
      }
    }
  }
  return $found
}

# registers whose clear changes; the database keeps the bus brackets escaped
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ahb_regs\.((overflow|order|partial|nan)_count\\?\[[0-3]\\?\]|core_done_count\\?\[[0-7]\\?\]|first_pending)\$} \
      [$inst getName]]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 25} {
  fail "found [llength $registers] count registers and first marks, not 25"
}

# the synchronized core reset and its copies
set core_reset [$block findInst {core_rst_n$_DFF_P_}]
if {$core_reset eq "NULL"} {
  fail "no core reset register"
}
set reset_nets [copies_of [pin_net $core_reset QN] 1]

# the fabric reset from its port, through its buffers
set fabric_port [$block findBTerm ahb_hresetn]
set fabric_nets [copies_of [$fabric_port getNet] 0]

# Each register's clear enters the gate in front of its D, behind any hold buffers. That gate must feed
# this register alone, or the fix would reach other logic.
set clear_pins {}
foreach register $registers {
  set net [pin_net $register D]
  set driver [output_iterm $net]
  while {$driver ne "" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
    if {[llength [$net getITerms]] != 2} {
      fail "buffer net [$net getName] in front of [$register getName] has other loads"
    }
    set net [pin_net [$driver getInst] A]
    set driver [output_iterm $net]
  }
  if {$driver eq ""} {
    fail "no gate in front of [$register getName]"
  }
  if {[llength [$net getITerms]] != 2} {
    fail "gate net [$net getName] in front of [$register getName] has other loads"
  }
  set gate [$driver getInst]
  set found 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getNet] getName]
    if {[dict exists $reset_nets $name]} {
      lappend clear_pins $iterm [dict get $reset_nets $name]
      incr found
    }
  }
  if {$found == 0} {
    fail "the clear of [$register getName] does not enter [$gate getName]"
  }
}
puts "clear pins: [expr {[llength $clear_pins] / 2}] on [llength $registers] registers"

# spares from the clusters nearest the registers: three flops, two inverters, a NAND and an AND
set middle {0 0}
foreach register $registers {
  set middle [list [expr {[lindex $middle 0] + [lindex [centre $register] 0]}] \
    [expr {[lindex $middle 1] + [lindex [centre $register] 1]}]]
}
set middle [list [expr {[lindex $middle 0] / 25}] [expr {[lindex $middle 1] / 25}]]
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_tiehi$} [$inst getName] -> cluster]} {
    lappend clusters [list [distance [centre $inst] $middle] $cluster]
  }
}
set needed {dff 3 inv 2 nand2 1 and2 1}
set spares [dict create]
proc taken {kind} {
  global spares
  return [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}]
}
foreach entry [lsort -integer -index 0 $clusters] {
  lassign $entry gap cluster
  dict for {kind count} $needed {
    foreach role {0 1 {}} {
      set inst [$block findInst spare_${cluster}_$kind$role]
      if {$inst ne "NULL" && [llength [taken $kind]] < $count} {
        dict lappend spares $kind $inst
      }
    }
  }
}
dict for {kind count} $needed {
  if {[llength [taken $kind]] < $count} {
    fail "the spare clusters hold fewer than $count of $kind"
  }
}
set units [[$block getTech] getDbUnitsPerMicron]
lassign [dict get $spares dff] fabric_flop first_flop second_flop
lassign [dict get $spares inv] first_inverter second_inverter
set nand_gate [dict get $spares nand2]
set and_gate [dict get $spares and2]

# nearest copies of the two resets, and the clocks of the nearest registers of each domain
proc nearest_net {nets polarity point} {
  set best ""
  dict for {name net_polarity} $nets {
    if {$net_polarity != $polarity} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
      set gap [distance [centre [$iterm getInst]] $point]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  return $best
}

proc nearest_clock {pattern point} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set gap [distance [centre $inst] $point]
      if {$best eq "" || $gap < $best_gap} {
        set best $inst
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    fail "no register matches $pattern"
  }
  return [pin_net $best CLK]
}

set place [centre $nand_gate]
set reset_complement [nearest_net $reset_nets 1 $place]
set fabric_true [nearest_net $fabric_nets 0 [centre $fabric_flop]]
if {$reset_complement eq "" || $fabric_true eq ""} {
  fail "no copy of the core or fabric reset near the spares"
}
set core_clock [nearest_clock {^u_ahb_regs\.(overflow|core_done)_count} [centre $first_flop]]
set fabric_clock [nearest_clock {^u_ahb_regs\.(error|done_count|status)\\?\[} [centre $fabric_flop]]

# Spares and their tie nets are held against the flow's repair, so the hold is lifted for the edit.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    dict set touched [$net getName] $net
  }
}

proc rewire {inst pin net} {
  global changes
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  touch $net
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
  puts $changes "[$inst getName]/$pin: $from -> [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

# The flops keep the RTL's values and the inverters restore them from the flops' inverted outputs, so that
# each flop matches its register in the fixed netlist.
set fabric_active_n [new_net u_ahb_regs.fabric_active_n]
set fabric_active [new_net u_ahb_regs.fabric_active]
set first_stage_n [new_net u_ahb_regs.u_fabric_reset_sync.first_stage_n]
set first_stage [new_net u_ahb_regs.u_fabric_reset_sync.first_stage]
set running_n [new_net u_ahb_regs.fabric_running_n]
set kept_net [new_net u_ahb_regs.counts_kept]
set cleared_net [new_net u_ahb_regs.counts_cleared]

# fabric reset, registered on hclk
rewire $fabric_flop D $fabric_true
rewire $fabric_flop CLK $fabric_clock
rewire $fabric_flop QN $fabric_active_n
rewire $first_inverter A $fabric_active_n
rewire $first_inverter Y $fabric_active

# synchronizer on clk
rewire $first_flop D $fabric_active
rewire $first_flop CLK $core_clock
rewire $first_flop QN $first_stage_n
rewire $second_inverter A $first_stage_n
rewire $second_inverter Y $first_stage
rewire $second_flop D $first_stage
rewire $second_flop CLK $core_clock
rewire $second_flop QN $running_n

# clear in both polarities, from the complement of the core reset
rewire $nand_gate A $reset_complement
rewire $nand_gate B $running_n
rewire $nand_gate Y $kept_net
rewire $and_gate A $reset_complement
rewire $and_gate B $running_n
rewire $and_gate Y $cleared_net

# each register's clear from the new nets
foreach {iterm polarity} $clear_pins {
  rewire [$iterm getInst] [[$iterm getMTerm] getName] [expr {$polarity == 0 ? $kept_net : $cleared_net}]
}

foreach inst [list $fabric_flop $first_flop $second_flop $first_inverter $second_inverter $nand_gate $and_gate] {
  lassign [$inst getLocation] x y
  puts $changes "used [$inst getName] [[$inst getMaster] getName] at ([format %.3f [expr {double($x) / $units}]],\
    [format %.3f [expr {double($y) / $units}]]) um, [format %.1f [expr {double([distance [centre $inst] $middle]) / $units}]]\
    um from the registers' centre"
}

# Every net that gained or lost a pin is routed again. Fillers, taps and every cell stay where they are.
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $changes "nets routed again: [join [lsort [dict keys $touched]] {, }]"
close $changes
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_TO)_drc.rpt -verbose 1
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_round "after the fix"

save_round
