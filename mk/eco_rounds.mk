# Timing ECO at 800 MHz: rounds of scripts in eco/ on each level's frozen routed database. The base's own
# stages stay as they are; each round reads the database of the round before and saves its own.

ECO_PERIOD := 1250

# $(call eco_orfs,DESIGN,CONFIG_DIR,ECO_BUILD,MORE) runs a flow step in an ECO's folder
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOLS) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(3) NUM_CORES=$(TOOL_THREADS) \
	DONT_USE_CELLS="$(PLATFORM_DONT_USE) $(SCAN_DONT_USE)" \
	-o $(3)/results/asap7/$(1)/base/1_2_yosys.v -o $(3)/results/asap7/$(1)/base/1_2_yosys.sdc $(4)

# One round: $(call eco_round,PREFIX,N,SCRIPTS) runs eco/SCRIPTS_roundN.tcl in level PREFIX's folder. Round N
# reads round N-1.
define eco_round
$$($(1)_ECO_RESULTS)/eco_$(2).odb: $$($(1)_ECO_RESULTS)/eco_$(shell echo $$(($(2) - 1))).odb \
	$$(call stamp,$(1)_eco_$(2),eco/$(3)_round$(2).tcl eco/common.tcl)
	$$($(1)_ECO_ORFS) run RUN_SCRIPT=$$(CURDIR)/eco/$(3)_round$(2).tcl RUN_LOG_NAME_STEM=eco_round$(2) \
	  ECO_FROM=eco_$(shell echo $$(($(2) - 1))) ECO_TO=eco_$(2) ECO_DIR=$$(CURDIR)/eco
endef

# A level's ECO: $(call eco_level,PREFIX,DESIGN,BASE_RESULTS[,SCRIPTS[,PERIOD]]). The start is the frozen
# base's routed database with its flow constraints at PERIOD (the ECO period unless given); the rounds are
# eco/SCRIPTS_round*.tcl (SCRIPTS is PREFIX unless given). The last round's database becomes the final one,
# with its report, DEF, netlist, parasitics and GDS.
define eco_level
$(1)_ECO_RESULTS := $$($(1)_ECO_BUILD)/results/asap7/$(2)/base
$(1)_ECO_SCRIPTS := $(if $(4),$(4),$(1))
$(1)_ECO_PERIOD := $(if $(5),$(5),$(ECO_PERIOD))
$(1)_ECO_ROUNDS := $$(sort $$(wildcard eco/$$($(1)_ECO_SCRIPTS)_round*.tcl))
$(1)_ECO_LAST := $$($(1)_ECO_RESULTS)/eco_$$(words $$($(1)_ECO_ROUNDS)).odb
$(1)_ECO_FINAL := $$($(1)_ECO_BUILD)/final
$(1)_ECO_FINAL_FILES := $$(foreach type,odb def gds v spef sdc,$$($(1)_ECO_FINAL)/$(2).$$(type))

$$($(1)_ECO_RESULTS)/eco_0.odb: $(3)/6_final.odb $(3)/1_2_yosys.sdc
	mkdir -p $$(@D)
	cp $(3)/6_final.odb $$@
	cp $(3)/1_2_yosys.v $(3)/1_2_yosys.sdc $$(@D)/
	{ echo "set core_clock_period $$($(1)_ECO_PERIOD)"; cat $(3)/1_2_yosys.sdc; } > $$(@D)/eco.sdc

$$(foreach round,$$(patsubst eco/$$($(1)_ECO_SCRIPTS)_round%.tcl,%,$$($(1)_ECO_ROUNDS)),$$(eval $$(call eco_round,$(1),$$(round),$$($(1)_ECO_SCRIPTS))))

$$($(1)_ECO_FINAL_FILES) &: $$($(1)_ECO_LAST)
	cp $$< $$($(1)_ECO_RESULTS)/6_1_fill.odb
	cp $$(<:.odb=.sdc) $$($(1)_ECO_RESULTS)/6_1_fill.sdc
	cp $$(<:.odb=.sdc) $$($(1)_ECO_RESULTS)/6_final.sdc
	rm -f $$($(1)_ECO_BUILD)/logs/asap7/$(2)/base/6_report.log
	$$($(1)_ECO_ORFS) do-6_report do-gds
	mkdir -p $$($(1)_ECO_FINAL)
	$$(foreach type,odb def gds v spef sdc,cp $$($(1)_ECO_RESULTS)/6_final.$$(type) $$($(1)_ECO_FINAL)/$(2).$$(type);)
endef

# slice
slice_ECO_BUILD := $(BUILD)/attnpool_slice_eco
slice_ECO_ORFS = $(call eco_orfs,attnpool_slice,attnpool_slice,$(slice_ECO_BUILD),SLICE_NETLIST=$(SLICE_NETLIST) \
	SLICE_SDC=$(abspath $(SLICE_SDC)))
$(eval $(call eco_level,slice,attnpool_slice,$(SLICE_RESULTS)))

# the ECO slice's views, written as the base's are, from constraints at the ECO period
SLICE_ECO_VIEWS := $(slice_ECO_BUILD)/views
SLICE_ECO_VIEW_FILES := $(SLICE_ECO_VIEWS)/attnpool_slice.lef \
	$(foreach corner,slow typ fast,$(SLICE_ECO_VIEWS)/attnpool_slice_$(corner).lib)

$(SLICE_ECO_VIEW_FILES) &: $(slice_ECO_FINAL_FILES) $(call stamp,slice_eco_views,$(SLICE_SDC) flow/write_views.tcl)
	mkdir -p $(SLICE_ECO_VIEWS)
	{ echo "set core_clock_period $(ECO_PERIOD)"; grep -v set_driving_cell $(SLICE_SDC); } \
	  > $(SLICE_ECO_VIEWS)/attnpool_slice_views.sdc
	$(foreach corner,slow:WC typ:TC fast:BC,$(slice_ECO_ORFS) run CORNER=$(lastword $(subst :, ,$(corner))) \
	  VIEW_CORNER=$(firstword $(subst :, ,$(corner))) RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(firstword $(subst :, ,$(corner))) VIEW_SOURCE=6_final \
	  VIEW_SDC=$(SLICE_ECO_VIEWS)/attnpool_slice_views.sdc VIEW_DIR=$(SLICE_ECO_VIEWS);)

# top, with the ECO slice's views and GDS
top_ECO_BUILD := $(BUILD)/attnpool_eco
top_ECO_ORFS = $(call eco_orfs,attnpool,attnpool,$(top_ECO_BUILD),TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(abspath $(TOP_SDC)) \
	SLICE_VIEWS=$(SLICE_ECO_VIEWS) SLICE_GDS=$(slice_ECO_FINAL)/attnpool_slice.gds)
$(eval $(call eco_level,top,attnpool,$(TOP_RESULTS)))
$(top_ECO_RESULTS)/eco_1.odb: $(SLICE_ECO_VIEW_FILES)
$(top_ECO_FINAL_FILES): $(slice_ECO_FINAL)/attnpool_slice.gds

.PHONY: slice-eco slice-eco-views top-eco
slice-eco: $(slice_ECO_FINAL_FILES)
slice-eco-views: $(SLICE_ECO_VIEW_FILES)
top-eco: $(top_ECO_FINAL_FILES)

# The 800 MHz revision with the status fix: rounds eco/fix_round*.tcl on the ECO top's final database, which
# change only wires and the connections of spare cells. The slices are the ECO slice's.
$(top_ECO_RESULTS)/6_final.odb: $(top_ECO_FINAL_FILES) ;
$(top_ECO_RESULTS)/1_2_yosys.sdc: $(top_ECO_RESULTS)/eco_0.odb ;

fix_ECO_BUILD := $(BUILD)/attnpool_fix
fix_ECO_ORFS = $(call eco_orfs,attnpool,attnpool,$(fix_ECO_BUILD),TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(abspath $(TOP_SDC)) \
	SLICE_VIEWS=$(SLICE_ECO_VIEWS) SLICE_GDS=$(slice_ECO_FINAL)/attnpool_slice.gds)
$(eval $(call eco_level,fix,attnpool,$(top_ECO_RESULTS)))
$(fix_ECO_FINAL_FILES): $(slice_ECO_FINAL)/attnpool_slice.gds

.PHONY: fix-layout
fix-layout: $(fix_ECO_FINAL_FILES)

# The 770 MHz revision with the status fix: the same rounds on the base top's final database, at the base
# period. The slices are the base slice.
fix770_ECO_BUILD := $(BUILD)/attnpool_fix770
fix770_ECO_ORFS = $(call eco_orfs,attnpool,attnpool,$(fix770_ECO_BUILD),TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(abspath $(TOP_SDC)) \
	SLICE_VIEWS=$(SLICE_VIEWS) SLICE_GDS=$(SLICE_FINAL)/attnpool_slice.gds)
$(eval $(call eco_level,fix770,attnpool,$(TOP_RESULTS),fix,1298.7))
$(fix770_ECO_FINAL_FILES): $(SLICE_FINAL)/attnpool_slice.gds

.PHONY: fix770-layout
fix770-layout: $(fix770_ECO_FINAL_FILES)
