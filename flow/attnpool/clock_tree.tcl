# Top clock tree: the memories' clock pins leave the clock net while the tree is built, since the tree
# builder would give them a tree of their own; after it they hang on the register tree.
set_wire_rc -clock -layer M5

set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128"} {
    set iterm [$inst findITerm clk]
    lappend ::memory_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "memory clock pins taken off the clock net: [llength $::memory_clock_pins]"
