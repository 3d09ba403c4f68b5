# After the grid: straps cut back from the pin channel, then the spare clusters
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/attnpool_slice/channel_straps.tcl
source $flow_dir/spare_cells.tcl
