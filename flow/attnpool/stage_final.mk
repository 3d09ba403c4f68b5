# final stage: the slices' layout goes into the top's GDS, and the mesh layers get a resistance
export ADDITIONAL_GDS = $(SLICE_GDS)
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/attnpool/final_report.tcl
