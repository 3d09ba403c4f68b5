# After the grid: sign-off's bump points, then the spare clusters
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/attnpool/bump_points.tcl
source $flow_dir/spare_cells.tcl
