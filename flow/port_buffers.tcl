# Port buffers: the kit's buffer family, sized for the pins they drive, and held against later resizing,
# which would otherwise take the smallest buffer, an HB delay cell
set block [ord::get_db_block]
set sized 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set sinks [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
  }
  if {$sinks <= 4} {
    set size BUFx2
  } elseif {$sinks <= 8} {
    set size BUFx3
  } elseif {$sinks <= 16} {
    set size BUFx4
  } else {
    set size BUFx6f
  }
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
  $inst setDoNotTouch 1
  incr sized
}
puts "port buffers sized and held: $sized"
