# Top, before the tree: estimates as the tools' settings give them (ESTIMATES_TCL), then the shared tree step
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(ESTIMATES_TCL)]} {
  source $::env(ESTIMATES_TCL)
}
source $flow_dir/clock_tree.tcl
