# Top ECO, round 1: faster threshold voltages, then the repair's other moves, on the thinnest paths at 1250
# ps, with the ECO slice's views. Resized cells move 5 um at most and only their nets are routed again.
source $::env(ECO_DIR)/common.tcl
report_round "before round 1"

# The thinnest paths run from res_tready through its port buffer into the result output's clock gate, which
# sits high in the tree, and into its valid flags. Flat timing reads them up to 14 ps below the flow, so the
# round keeps 30 ps in hand. The port buffers, held in the base, may take a faster threshold voltage here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
set before [cell_snapshot]
begin_edits
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp -setup_margin 30
repair_timing -setup -skip_last_gasp -setup_margin 30
finish_edits $before
report_round "after round 1"

save_round
