# Top ECO, round 1: hold margin at the top, with the ECO slice's views
source $::env(ECO_DIR)/common.tcl
report_round "before round 1"

# The top meets 1250 ps without a change: its worst setup paths, from res_tready into the output stage,
# keep 40 ps at sign-off, and no threshold swap or size gains there. Its thinnest hold slacks are 2 to 4 ps.
# Each endpoint under 4 ps gets one delay cell ahead of its pin; the router's own hold repair would pad
# hundreds of ends that meet.
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max 4 -group_path_count 1000 -endpoint_path_count 1] {
  lappend hold_ends [get_full_name [get_property $path endpoint]]
}
set hold_ends [lsort -unique $hold_ends]
puts "hold endpoints under 4 ps: [llength $hold_ends]"

set before [cell_snapshot]
begin_edits
foreach pin $hold_ends {
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
}
finish_edits $before
report_round "after round 1"

save_round
