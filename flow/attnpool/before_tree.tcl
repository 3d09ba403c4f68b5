# Top, before the tree: estimates as the tools' settings give them (ESTIMATES_TCL), then the shared tree step
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(ESTIMATES_TCL)]} {
  source $::env(ESTIMATES_TCL)
}
source $flow_dir/clock_tree.tcl

# The slices' clock pins leave the clock net while the tree is built, and hang on the register tree after
# it (slice_clocks.tcl).
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "no clock net at [$inst getName]/clk"
  }
  lappend ::slice_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "slice clock pins taken off the clock net: [llength $::slice_clock_pins]"
