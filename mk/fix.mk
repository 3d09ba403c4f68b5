# The status fix's RTL: the patch in eco/ applied to a copy of the register block, and the synthesized netlist
# of the fixed RTL, which sign-off compares with the fixed layout

FIX_PATCH := eco/status_across_core_reset.patch
FIX_BUILD := $(BUILD)/attnpool_fix
FIX_RTL_COPY := $(FIX_BUILD)/rtl/ahb_regs.sv
FIX_NETLIST := $(FIX_BUILD)/synth/attnpool.v
FIX_SOURCES := $(filter-out rtl/ahb_regs.sv,$(TOP_RTL)) rtl/ahb_regs.sv $(FIX_PATCH)

.PHONY: fix-rtl fix-synth

fix-rtl: $(FIX_RTL_COPY)

$(FIX_RTL_COPY): $(call stamp,fix_rtl,rtl/ahb_regs.sv $(FIX_PATCH))
	mkdir -p $(@D)
	patch -s -p1 -o $@ rtl/ahb_regs.sv $(FIX_PATCH)

fix-synth: $(FIX_NETLIST)

$(FIX_NETLIST): $(call stamp,fix_synth,$(FIX_SOURCES) $(TOP_SDC) tools/synth.tcl) $(FIX_RTL_COPY) \
	$(SLICE_VIEWS)/attnpool_slice_slow.lib
	mkdir -p $(@D)
	SYNTH_BLOCK_VIEWS=$(SLICE_VIEWS)/attnpool_slice_slow.lib SYNTH_BLOCKS=attnpool_slice \
	$(call synthesize,attnpool,$(@D),$(TOP_SDC),$(filter-out DFFASRHQNx1*,$(SYNTH_DONT_USE)),$(call design_files,designs/attnpool_fix.json))

# Tables for the fix's run records, from the round's list of changes, both layouts and both sign-off runs:
# make fix-record for the 800 MHz revision and make fix770-record for the 770 MHz revision
.PHONY: fix-record fix770-record

# $(call fix_record,FIX_BUILD,TIMING_REVISION,FIXED_REVISION)
fix_record = python3 scripts/fix_record.py --changes $(1)/reports/asap7/attnpool/base/fix_changes.rpt \
	--before-def $(BUILD)/$(2)/final/attnpool.def --after-def $(1)/final/attnpool.def \
	--before-signoff $(SIGNOFF_OUT)/$(2) --after-signoff $(SIGNOFF_OUT)/$(3) | tee $(1)/fix_record.txt

fix-record:
	$(call fix_record,$(FIX_BUILD),attnpool_eco,attnpool_fix)

fix770-record:
	$(call fix_record,$(BUILD)/attnpool_fix770,attnpool,attnpool_fix770)
