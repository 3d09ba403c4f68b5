# Clock tree: the tree is routed on M5 and above, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layer M5

# The memories' clock pins leave the clock net while the tree is built, since the tree builder would give
# them a tree of their own; after it they hang on the register tree (memory_clocks.tcl).
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend ::memory_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "memory clock pins taken off the clock net: [llength $::memory_clock_pins]"
