# Slice ECO, round 1: faster threshold voltages on the cells of the paths that miss 1250 ps. The swapped
# cells keep their footprint, so placement and wires stay as they are.
source $::env(ECO_DIR)/common.tcl
report_round "before round 1"

# 20 ps in hand at the slice, for the top's flat timing
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp -setup_margin 20
report_round "after round 1"

save_round
