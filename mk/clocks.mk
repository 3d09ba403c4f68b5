# Clock insertion delay and skew of each level, on a saved stage's database

CLOCK_STAGE ?= 6_final
CLOCK_THREADS := 2
SLICE_REPORTS := $(SLICE_BUILD)/reports/asap7/attnpool_slice/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/attnpool/base

.PHONY: slice-clocks top-clocks

slice-clocks: $(SLICE_REPORTS)/clocks_$(CLOCK_STAGE).rpt

$(SLICE_REPORTS)/clocks_$(CLOCK_STAGE).rpt: $(SLICE_RESULTS)/$(CLOCK_STAGE).odb $(call stamp,report_clocks,flow/report_clocks.tcl)
	$(SLICE_ORFS) run NUM_CORES=$(CLOCK_THREADS) RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl \
	  RUN_LOG_NAME_STEM=$(CLOCK_STAGE)_report_clocks REPORT_STAGE=$(CLOCK_STAGE)

# The top's stages before 4_cts have ideal clocks, so CLOCK_STAGE names 4_cts or a later one there.
top-clocks: $(TOP_REPORTS)/clocks_$(CLOCK_STAGE).rpt

$(TOP_REPORTS)/clocks_$(CLOCK_STAGE).rpt: $(TOP_RESULTS)/$(CLOCK_STAGE).odb $(call stamp,report_clocks,flow/report_clocks.tcl)
	$(TOP_ORFS) run NUM_CORES=$(CLOCK_THREADS) RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl \
	  RUN_LOG_NAME_STEM=$(CLOCK_STAGE)_report_clocks REPORT_STAGE=$(CLOCK_STAGE)
