# Girvan-AttnPool: synthesis, layout and checks of the slice partition and the top

SHELL := /bin/bash
BUILD := $(CURDIR)/build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tools/fourstate.mk
include tools/flat.mk

# A stage waits on a stamp of its scripts and settings, which changes only with their content, so that a
# checkout that only moves dates redoes nothing.
stamp = $(shell scripts/stamp.sh $(BUILD)/stamps/$(1) $(2))

# sources in dependency order, as the design descriptions list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Flops without a scan twin, the platform's cells that crowd the tracks, and clock inverters, which repair
# had put into a scan chain. The layout keeps the platform's list of narrow cells but for the HB delay cells,
# which serve hold repair: one of them takes the place of two or three buffers.
SCAN_DONT_USE := DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQNx1*
NARROW_CELLS := *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7*
PLATFORM_DONT_USE := $(NARROW_CELLS) SDF* ICG* CKINVDC*
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* CKINVDC* $(SCAN_DONT_USE)

# slice partition
SLICE_BUILD := $(BUILD)/attnpool_slice
SLICE_RTL ?= $(call design_files,designs/attnpool_slice.json)
SLICE_SDC ?= constraints/attnpool_slice_func.sdc
SLICE_NETLIST := $(SLICE_BUILD)/synth/attnpool_slice.v
SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/attnpool_slice/base
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOLS) \
	DESIGN_CONFIG=$(CURDIR)/flow/attnpool_slice/config.mk WORK_HOME=$(SLICE_BUILD) NUM_CORES=$(TOOL_THREADS) \
	SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(abspath $(SLICE_SDC)) \
	DONT_USE_CELLS="$(PLATFORM_DONT_USE) $(SCAN_DONT_USE)" \
	-o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: slice-synth slice-counts slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-views \
	slice-equivalence slice-image

slice-synth: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(call stamp,slice_synth,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl)
	mkdir -p $(@D)
	$(call synthesize,attnpool_slice,$(@D),$(SLICE_SDC),$(SYNTH_DONT_USE),$(SLICE_RTL))

# cells per unit of the netlist
slice-counts: $(SLICE_NETLIST)
	python3 flow/unit_counts.py $<

# The flow is told that these copies are old, or it would run its own synthesis. A copy is only replaced
# when its content changes, and then the first database goes, to restart the layout from it.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@; rm -f $(@D)/1_synth.odb; }

# The layout leaves scan_en free, so that hold is repaired on the shift paths too; sign-off holds it by mode.
$(SLICE_RESULTS)/1_2_yosys.sdc: $(call stamp,slice_sdc,$(SLICE_SDC))
	mkdir -p $(@D)
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $(SLICE_SDC) > $@.new
	cmp -s $@.new $@ && rm $@.new || { mv $@.new $@; rm -f $(@D)/1_synth.odb; }

# Layout stages. Each saves its database and runs again when the stage before it or one of its own scripts
# has changed; removing the stage's first database makes the flow redo the whole stage.
SLICE_LOGS := $(SLICE_BUILD)/logs/asap7/attnpool_slice/base
SLICE_FLOORPLAN_SCRIPTS := $(addprefix flow/,attnpool_slice/config.mk attnpool_slice/outline.tcl attnpool_slice/macros.tcl \
	attnpool_slice/pins.tcl attnpool_slice/pdn.tcl attnpool_slice/channel_straps.tcl attnpool_slice/after_grid.tcl \
	spare_cells.tcl scan_swap.tcl)
SLICE_PLACE_SCRIPTS := flow/scan_stitch.tcl
SLICE_CTS_SCRIPTS := flow/attnpool_slice/stage_cts.mk flow/attnpool_slice/after_tree.tcl flow/clock_tree.tcl \
	flow/scan_reorder.tcl flow/memory_clocks.tcl flow/repair_after_tree.tcl

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc \
	$(call stamp,slice_floorplan,$(SLICE_FLOORPLAN_SCRIPTS))
	rm -f $(SLICE_RESULTS)/2_1_floorplan.odb
	$(SLICE_ORFS) floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(call stamp,slice_place,$(SLICE_PLACE_SCRIPTS))
	rm -f $(SLICE_RESULTS)/3_1_place_gp_skip_io.odb
	$(SLICE_ORFS) place

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(call stamp,slice_cts,$(SLICE_CTS_SCRIPTS))
	rm -f $(SLICE_RESULTS)/4_1_cts.odb
	$(SLICE_ORFS) cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb
	$(SLICE_ORFS) grt

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_ORFS) route

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_ORFS) finish

slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb

slice-cts: $(SLICE_RESULTS)/4_cts.odb

# Placement runs through global placement, repair and legalization; its report gives timing, congestion
# and utilization, and writes the placed DEF.
slice-place: $(SLICE_BUILD)/attnpool_slice_placed.def

$(SLICE_BUILD)/attnpool_slice_placed.def: $(SLICE_RESULTS)/3_place.odb $(call stamp,slice_report_place,flow/report_place.tcl flow/spare_reach.tcl)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place PLACED_DEF=$@

# Global route with repair at both corners. Detailed routing is judged on its report: overflow, slack and
# limits in functional operation.
slice-grt: $(SLICE_LOGS)/5_report_grt.log

slice-route: $(SLICE_LOGS)/5_report_route.log

$(SLICE_LOGS)/5_report_grt.log: $(SLICE_RESULTS)/5_1_grt.odb $(call stamp,report_stage,flow/report_stage.tcl flow/spare_reach.tcl)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=5_report_grt REPORT_STAGE=5_1_grt

$(SLICE_LOGS)/5_report_route.log: $(SLICE_RESULTS)/5_route.odb $(call stamp,report_stage,flow/report_stage.tcl flow/spare_reach.tcl)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=5_report_route REPORT_STAGE=5_route

$(SLICE_LOGS)/6_report_final.log: $(SLICE_RESULTS)/6_final.odb $(call stamp,report_stage,flow/report_stage.tcl flow/spare_reach.tcl)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=6_report_final REPORT_STAGE=6_final

# final DEF, GDS, netlist, parasitics and constraints, copied to the folder that sign-off and the top read
SLICE_FINAL := $(SLICE_BUILD)/final
SLICE_FINAL_FILES := $(foreach type,def gds v spef sdc,$(SLICE_FINAL)/attnpool_slice.$(type))

slice-final: $(SLICE_FINAL_FILES) $(SLICE_LOGS)/6_report_final.log

$(SLICE_FINAL_FILES) &: $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_FINAL)/attnpool_slice.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_FINAL)/attnpool_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_FINAL)/attnpool_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_FINAL)/attnpool_slice.spef
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_FINAL)/attnpool_slice.sdc

# placed netlist, scan stitched, against the RTL with scan shift off
slice-equivalence: $(SLICE_RESULTS)/3_place.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_check_netlist.tcl RUN_LOG_NAME_STEM=3_check_netlist \
	  CHECK_STAGE=3_place CHECK_NETLIST=$(SLICE_BUILD)/attnpool_slice_placed.v
	$(call equivalence_check,attnpool_slice,$(SLICE_BUILD)/equivalence,$(SLICE_BUILD)/attnpool_slice_placed.v,$(SLICE_BUILD)/synth/stages,$(SLICE_RTL))

# hardened slice from the routed database: one session a corner, from constraints without the port drivers
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_VIEW_SOURCE ?= 6_final
SLICE_VIEW_FILES := $(SLICE_VIEWS)/attnpool_slice.lef $(foreach corner,slow typ fast,$(SLICE_VIEWS)/attnpool_slice_$(corner).lib)

slice-views: $(SLICE_VIEW_FILES)

$(SLICE_VIEW_FILES) &: $(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).odb $(call stamp,slice_views,$(SLICE_SDC) flow/write_views.tcl)
	mkdir -p $(SLICE_VIEWS)
	grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_VIEWS)/attnpool_slice_views.sdc
	$(SLICE_ORFS) run CORNER=WC VIEW_CORNER=slow RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_slow \
	  VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_SDC=$(SLICE_VIEWS)/attnpool_slice_views.sdc VIEW_DIR=$(SLICE_VIEWS)
	$(SLICE_ORFS) run CORNER=TC VIEW_CORNER=typ RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_typ \
	  VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_SDC=$(SLICE_VIEWS)/attnpool_slice_views.sdc VIEW_DIR=$(SLICE_VIEWS)
	$(SLICE_ORFS) run CORNER=BC VIEW_CORNER=fast RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_fast \
	  VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_SDC=$(SLICE_VIEWS)/attnpool_slice_views.sdc VIEW_DIR=$(SLICE_VIEWS)

# top level, with the hardened slice
TOP_BUILD := $(BUILD)/attnpool
TOP_RTL ?= $(call design_files,designs/attnpool.json)
TOP_SDC ?= constraints/attnpool_func.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/attnpool.v
TOP_RESULTS := $(TOP_BUILD)/results/asap7/attnpool/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/attnpool/base
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOLS) \
	DESIGN_CONFIG=$(CURDIR)/flow/attnpool/config.mk WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOOL_THREADS) $(TOP_TOOL_HOOKS) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(SLICE_VIEWS) SLICE_GDS=$(SLICE_FINAL)/attnpool_slice.gds \
	DONT_USE_CELLS="$(PLATFORM_DONT_USE) $(SCAN_DONT_USE)" \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-bumps top-image

top-synth: $(TOP_NETLIST)

# the reset synchronizer keeps its asynchronous flops, which have no scan twin
$(TOP_NETLIST): $(call stamp,top_synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl) $(SLICE_VIEWS)/attnpool_slice_slow.lib
	mkdir -p $(@D)
	SYNTH_BLOCK_VIEWS=$(SLICE_VIEWS)/attnpool_slice_slow.lib SYNTH_BLOCKS=attnpool_slice \
	$(call synthesize,attnpool,$(@D),$(TOP_SDC),$(filter-out DFFASRHQNx1*,$(SYNTH_DONT_USE)),$(TOP_RTL))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@; rm -f $(@D)/1_synth.odb; }

$(TOP_RESULTS)/1_2_yosys.sdc: $(call stamp,top_sdc,$(TOP_SDC))
	mkdir -p $(@D)
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $(TOP_SDC) > $@.new
	cmp -s $@.new $@ && rm $@.new || { mv $@.new $@; rm -f $(@D)/1_synth.odb; }

# layout stages, restarted as the slice's are
TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/,attnpool/config.mk attnpool/outline.tcl attnpool/macros.tcl attnpool/pins.tcl \
	attnpool/pdn.tcl attnpool/bump_points.tcl attnpool/after_grid.tcl spare_cells.tcl scan_swap.tcl)
TOP_PLACE_SCRIPTS := flow/scan_stitch.tcl flow/attnpool/regions.tcl $(TOP_TOOL_HOOK_FILES)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(SLICE_VIEW_FILES) \
	$(call stamp,top_floorplan,$(TOP_FLOORPLAN_SCRIPTS))
	rm -f $(TOP_RESULTS)/2_1_floorplan.odb
	$(TOP_ORFS) floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(call stamp,top_place,$(TOP_PLACE_SCRIPTS))
	rm -f $(TOP_RESULTS)/3_1_place_gp_skip_io.odb
	$(TOP_ORFS) place

TOP_CTS_SCRIPTS := $(addprefix flow/,attnpool/stage_cts.mk attnpool/before_tree.tcl clock_tree.tcl slice_clocks.tcl memory_clocks.tcl \
	attnpool/after_tree.tcl scan_reorder.tcl repair_after_tree.tcl attnpool/after_global_route.tcl clock_trim.tcl \
	repair_after_hold.tcl) $(TOP_TOOL_CTS_FILES)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call stamp,top_cts,$(TOP_CTS_SCRIPTS))
	rm -f $(TOP_RESULTS)/4_1_cts.odb
	$(TOP_ORFS) cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) route

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(SLICE_FINAL)/attnpool_slice.gds \
	$(call stamp,top_final,flow/attnpool/stage_final.mk flow/attnpool/final_report.tcl)
	rm -f $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) finish

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

top-cts: $(TOP_LOGS)/4_report_cts.log

top-grt: $(TOP_LOGS)/5_report_grt.log

top-route: $(TOP_LOGS)/5_report_route.log

$(TOP_LOGS)/4_report_cts.log: $(TOP_RESULTS)/4_cts.odb $(call stamp,report_stage,flow/report_stage.tcl flow/spare_reach.tcl)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=4_report_cts REPORT_STAGE=4_cts

$(TOP_LOGS)/5_report_grt.log: $(TOP_RESULTS)/5_1_grt.odb $(call stamp,report_stage,flow/report_stage.tcl flow/spare_reach.tcl)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=5_report_grt REPORT_STAGE=5_1_grt

$(TOP_LOGS)/5_report_route.log: $(TOP_RESULTS)/5_route.odb $(call stamp,report_stage,flow/report_stage.tcl flow/spare_reach.tcl)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=5_report_route REPORT_STAGE=5_route

$(TOP_LOGS)/6_report_final.log: $(TOP_RESULTS)/6_final.odb $(call stamp,report_stage,flow/report_stage.tcl flow/spare_reach.tcl)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=6_report_final REPORT_STAGE=6_final

# final DEF, GDS, netlist, parasitics and constraints of the top
TOP_FINAL := $(TOP_BUILD)/final
TOP_FINAL_FILES := $(foreach type,def gds v spef sdc,$(TOP_FINAL)/attnpool.$(type))

top-final: $(TOP_FINAL_FILES) $(TOP_LOGS)/6_report_final.log

$(TOP_FINAL_FILES) &: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_FINAL)
	$(foreach type,def gds v spef sdc,cp $(TOP_RESULTS)/6_final.$(type) $(TOP_FINAL)/attnpool.$(type);)

top-place: $(TOP_BUILD)/attnpool_placed.def

$(TOP_BUILD)/attnpool_placed.def: $(TOP_RESULTS)/3_place.odb $(call stamp,top_report_place,flow/report_place.tcl flow/spare_reach.tcl)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place PLACED_DEF=$@

# Sign-off's bump points come from the floorplan's grid script; the copy beside the configuration is committed.
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	{ echo "# Bump points of the top grid: generated by flow/attnpool/bump_points.tcl during make top-floorplan and copied"; \
	  echo "# here by make top-bumps. Bumps on M9, each rail on a 50 um pitch, the two rails half a pitch apart; points"; \
	  echo "# only where a strap runs."; grep -v '^#' $(TOP_RESULTS)/bumps.toml; } > signoff/attnpool.bumps.toml

# layout pictures of the placed levels
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

slice-image: $(SLICE_BUILD)/attnpool_slice_placed.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_64x256.lef" DEF_FILE=$< \
	  IMAGE_FILE=$(SLICE_BUILD)/attnpool_slice_placed.png IMAGE_WIDTH=1000 openroad -no_init -exit flow/save_image.tcl

top-image: $(TOP_BUILD)/attnpool_placed.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x128.lef $(SLICE_VIEWS)/attnpool_slice.lef" \
	  DEF_FILE=$< IMAGE_FILE=$(TOP_BUILD)/attnpool_placed.png IMAGE_WIDTH=4000 openroad -no_init -exit flow/save_image.tcl

include $(wildcard mk/*.mk)
