# Buffers the layout added to the top, by the class of net they sit on and the repair that added them
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

proc added_buffer {inst} {
  return [regexp {^(hold|load_slew|rebuffer|max_length|wire|input|output|split)[0-9_]} [$inst getName]]
}

proc buffer_reason {name} {
  switch -regexp -- $name {
    {^hold} { return hold }
    {^load_slew} { return slew_capacitance }
    {^max_length} { return wire_length }
    {^rebuffer} { return setup }
    {^wire} { return block_edge }
    {^(input|output)} { return port }
    default { return other }
  }
}

proc is_iterm {term} {
  return [string match *ITerm* [$term getTypeName]]
}

# driver of a net: a port name or an instance pin
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# root net of a buffer tree, above every added buffer
proc root_net {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_iterm $driver]} { return $net }
    set inst [$driver getInst]
    if {![added_buffer $inst]} { return $net }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
  }
  return $net
}

# pins at the end of a buffer tree
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[added_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } else {
        lappend sinks "[[$inst getMaster] getName] [$inst getName] [[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks "PORT [$bterm getName] -" }
    }
  }
  return $sinks
}

proc net_class {net} {
  set driver [net_driver $net]
  set from [list PORT "" -]
  if {$driver ne ""} {
    if {![is_iterm $driver]} {
      set from [list PORT [$driver getName] -]
    } else {
      set inst [$driver getInst]
      set from [list [[$inst getMaster] getName] [$inst getName] [[$driver getMTerm] getName]]
    }
  }
  set sinks [tree_sinks $net]
  set ends [concat [list $from] $sinks]

  # memories, then scan, then the slices' ports, then the top's units by name
  if {[string match fakeram* [lindex $from 0]]} { return memory_outputs }
  foreach end $sinks {
    if {[string match fakeram* [lindex $end 0]]} { return memory_inputs }
  }
  set scan_sinks 0
  foreach end $sinks {
    lassign $end master name pin
    if {$pin eq "SE" || $name eq "scan_en"} { return scan_enable }
    if {$pin eq "SI" || [string match scan_* $pin] || ($master eq "PORT" && [string match scan_* $name])} { incr scan_sinks }
  }
  if {$scan_sinks > 0 && $scan_sinks == [llength $sinks]} { return scan_hops }
  foreach end $ends {
    lassign $end master name pin
    if {$master eq "attnpool_slice"} {
      switch -glob -- $pin {
        q_* { return query_bus }
        r_* { return readout_buses }
        bc_* { return broadcast_strip }
        cfg_* - st_* { return slice_control_status }
        default { return slice_other }
      }
    }
  }
  foreach end $ends {
    lassign $end master name pin
    switch -glob -- $name {
      u_hist_loader* - hist_* { return loader }
      u_ahb_regs* - ahb_* { return ahb }
      u_cand_dealer* - cand_* { return candidate }
      u_result_gather* - res_* { return result }
      u_sweep_ctrl* { return sweep_control }
      u_history_buffer* { return history_buffer }
      *rst* { return reset }
    }
  }

  # elsewhere: the driver's port or unit
  lassign $from master name pin
  if {$master eq "PORT" && $name ne ""} {
    return "port_[regsub {\[.*} $name {}]"
  }
  if {[string match u_* $name]} {
    return [lindex [split $name .] 0]
  }
  return other
}

set rows [dict create]
set classes [dict create]
foreach inst [$block getInsts] {
  if {![added_buffer $inst]} continue
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
  }
  if {$input eq ""} continue
  set root [root_net $input]
  set root_name [$root getName]
  if {![dict exists $classes $root_name]} { dict set classes $root_name [net_class $root] }
  dict incr rows "[$inst getName] [buffer_reason [$inst getName]] [dict get $classes $root_name]"
}

set out [open $::env(CENSUS_OUT) w]
puts $out "instance,reason,class"
foreach key [dict keys $rows] { puts $out [join $key ,] }
close $out
