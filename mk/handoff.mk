# Hand-off views of the four revisions, each level into build/handoff/REVISION/LEVEL

HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := attnpool_slice attnpool
HANDOFF_MEMORY_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# core clock period of each revision in ps; the ECO reads the same constraints with the shorter period
HANDOFF_PERIOD_base := 1298.7
HANDOFF_PERIOD_eco := 1250
HANDOFF_PERIOD_fix := 1250
HANDOFF_PERIOD_fix770 := 1298.7

# final files and routed database of each level
HANDOFF_FINAL_base_attnpool_slice := $(SLICE_FINAL)
HANDOFF_FINAL_base_attnpool := $(TOP_FINAL)
HANDOFF_DB_base_attnpool_slice := $(SLICE_RESULTS)/6_final.odb
HANDOFF_DB_base_attnpool := $(TOP_RESULTS)/6_final.odb
HANDOFF_FINAL_eco_attnpool_slice := $(BUILD)/attnpool_slice_eco/final
HANDOFF_FINAL_eco_attnpool := $(BUILD)/attnpool_eco/final
HANDOFF_DB_eco_attnpool_slice := $(HANDOFF_FINAL_eco_attnpool_slice)/attnpool_slice.odb
HANDOFF_DB_eco_attnpool := $(HANDOFF_FINAL_eco_attnpool)/attnpool.odb
# the fixed revision holds the ECO slice as it is
HANDOFF_FINAL_fix_attnpool_slice := $(HANDOFF_FINAL_eco_attnpool_slice)
HANDOFF_FINAL_fix_attnpool := $(BUILD)/attnpool_fix/final
HANDOFF_DB_fix_attnpool_slice := $(HANDOFF_DB_eco_attnpool_slice)
HANDOFF_DB_fix_attnpool := $(HANDOFF_FINAL_fix_attnpool)/attnpool.odb
# the fixed 770 MHz revision holds the base slice as it is
HANDOFF_FINAL_fix770_attnpool_slice := $(HANDOFF_FINAL_base_attnpool_slice)
HANDOFF_FINAL_fix770_attnpool := $(BUILD)/attnpool_fix770/final
HANDOFF_DB_fix770_attnpool_slice := $(HANDOFF_DB_base_attnpool_slice)
HANDOFF_DB_fix770_attnpool := $(HANDOFF_FINAL_fix770_attnpool)/attnpool.odb

# The top is timed with the slice views that its own layout was built with.
HANDOFF_SLICE_VIEWS_base := $(SLICE_VIEWS)
HANDOFF_SLICE_VIEWS_eco := $(BUILD)/attnpool_slice_eco/views
HANDOFF_SLICE_VIEWS_fix := $(HANDOFF_SLICE_VIEWS_eco)
HANDOFF_SLICE_VIEWS_fix770 := $(HANDOFF_SLICE_VIEWS_base)

# macro views of a level at one corner: $(call handoff_macro_libs,REVISION,LEVEL,CORNER)
handoff_macro_libs = $(if $(filter attnpool_slice,$(2)),$(HANDOFF_MEMORY_LIBS)/fakeram7_64x256.lib,\
	$(HANDOFF_MEMORY_LIBS)/fakeram_256x128.lib $(HANDOFF_SLICE_VIEWS_$(1))/attnpool_slice_$(3).lib)

# files of one level: $(call handoff_views,REVISION,LEVEL) and so on
handoff_dir = $(HANDOFF)/$(1)/$(2)
handoff_work = $(HANDOFF)/work/$(1)/$(2)
handoff_views = $(call handoff_dir,$(1),$(2))/$(2).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(call handoff_dir,$(1),$(2))/$(2)_$(corner),.lib .spef))
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(call handoff_dir,$(1),$(2))/$(2)_$(mode).sdc)
handoff_files = $(addprefix $(call handoff_dir,$(1),$(2))/$(2),.gds .v) $(call handoff_views,$(1),$(2)) \
	$(call handoff_sdcs,$(1),$(2))

# one session of the router on a level's final database: $(call handoff_session,REVISION,LEVEL,SCRIPT,LOG)
handoff_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOLS) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(call handoff_work,$(1),$(2)) NUM_CORES=$(HANDOFF_THREADS) \
	HANDOFF_DIR=$(call handoff_dir,$(1),$(2)) HANDOFF_DB=$(HANDOFF_DB_$(1)_$(2)) HANDOFF_PERIOD=$(HANDOFF_PERIOD_$(1)) \
	run RUN_SCRIPT=$(CURDIR)/flow/$(3) RUN_LOG_NAME_STEM=$(4)

# Each corner's views come from a session of their own, with the constraints' port drivers taken out.
handoff_corner = $(call handoff_session,$(1),$(2),handoff_views.tcl,views_$(3)) HANDOFF_CORNER=$(3) \
	HANDOFF_VIEW_SDC=$(call handoff_work,$(1),$(2))/views.sdc HANDOFF_MACRO_LIBS="$(call handoff_macro_libs,$(1),$(2),$(3))"

handoff_mode = $(call handoff_session,$(1),$(2),handoff_sdc.tcl,sdc_$(3)) HANDOFF_MODE=$(3) \
	HANDOFF_SDC=constraints/$(2)_$(3).sdc HANDOFF_MACRO_LIBS_SLOW="$(call handoff_macro_libs,$(1),$(2),slow)" \
	HANDOFF_MACRO_LIBS_FAST="$(call handoff_macro_libs,$(1),$(2),fast)"

# A session that stops leaves its files out, and the check for them at the end fails the rule.
define handoff_level
$(call handoff_dir,$(1),$(2))/$(2).gds: $(HANDOFF_FINAL_$(1)_$(2))/$(2).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_dir,$(1),$(2))/$(2).v: $(HANDOFF_FINAL_$(1)_$(2))/$(2).v
	mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_views,$(1),$(2)) &: $(HANDOFF_DB_$(1)_$(2)) $(HANDOFF_FINAL_$(1)_$(2))/$(2).v \
		constraints/$(2)_func.sdc flow/handoff_views.tcl \
		$(sort $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_macro_libs,$(1),$(2),$(corner))))
	mkdir -p $(call handoff_dir,$(1),$(2)) $(call handoff_work,$(1),$(2))
	rm -f $(call handoff_views,$(1),$(2))
	grep -v set_driving_cell constraints/$(2)_func.sdc > $(call handoff_work,$(1),$(2))/views.sdc
	$(call handoff_corner,$(1),$(2),slow)
	$(call handoff_corner,$(1),$(2),typ)
	$(call handoff_corner,$(1),$(2),fast)
	ls $(call handoff_views,$(1),$(2)) > /dev/null

$(call handoff_sdcs,$(1),$(2)) &: $(call handoff_views,$(1),$(2)) \
		$(foreach mode,$(HANDOFF_MODES),constraints/$(2)_$(mode).sdc) flow/handoff_sdc.tcl
	rm -f $(call handoff_sdcs,$(1),$(2))
	$(call handoff_mode,$(1),$(2),func)
	$(call handoff_mode,$(1),$(2),shift)
	ls $(call handoff_sdcs,$(1),$(2)) > /dev/null
endef

$(foreach revision,base eco fix770 fix,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))

# manifest of a revision, with each file's size and checksum: $(call handoff_manifest,REVISION)
handoff_revision_files = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(1),$(level)))
handoff_manifest = cd $(HANDOFF)/$(1) && { \
	echo "\# Hand-off files of the $(1) revision, core clock period $(HANDOFF_PERIOD_$(1)) ps: generated by"; \
	echo "\# make handoff-$(1) at commit $$(git -C $(CURDIR) describe --always --dirty). Bytes, SHA-256, file."; \
	for file in $(patsubst $(HANDOFF)/$(1)/%,%,$(call handoff_revision_files,$(1))); do \
	  echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file"; \
	done; } > manifest.txt.new && mv manifest.txt.new manifest.txt

.PHONY: handoff handoff-base handoff-eco handoff-fix770 handoff-fix

handoff: handoff-base handoff-eco handoff-fix770 handoff-fix

handoff-base: $(HANDOFF)/base/manifest.txt

handoff-eco: $(HANDOFF)/eco/manifest.txt

$(HANDOFF)/base/manifest.txt: $(call handoff_revision_files,base)
	$(call handoff_manifest,base)

$(HANDOFF)/eco/manifest.txt: $(call handoff_revision_files,eco)
	$(call handoff_manifest,eco)

handoff-fix770: $(HANDOFF)/fix770/manifest.txt

$(HANDOFF)/fix770/manifest.txt: $(call handoff_revision_files,fix770)
	$(call handoff_manifest,fix770)

handoff-fix: $(HANDOFF)/fix/manifest.txt

$(HANDOFF)/fix/manifest.txt: $(call handoff_revision_files,fix)
	$(call handoff_manifest,fix)
