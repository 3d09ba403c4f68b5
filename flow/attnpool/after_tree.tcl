# After the top's tree: the slices' clock pins onto the register tree, scan chains reordered by clock leaf,
# memories onto the register tree, then repair against the tree's budgets
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice_clocks.tcl
source $flow_dir/scan_reorder.tcl
source $flow_dir/memory_clocks.tcl
source $flow_dir/repair_after_tree.tcl
