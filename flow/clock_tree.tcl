# Clock tree: the tree is routed on M5 and above, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layer M5

# The memories' clock gates leave the clock net while the tree is built, since the tree builder would give
# them a tree of their own; after it they hang on the register tree (memory_clocks.tcl).
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set gate {}
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate == {}} {
    error "no clock gate in front of [$inst getName]"
  }
  set iterm [$gate findITerm CLK]
  lappend ::memory_clock_pins [list $iterm [[$iterm getNet] getName] $inst]
  $iterm disconnect
}
puts "memory clock gates taken off the clock net: [llength $::memory_clock_pins]"
