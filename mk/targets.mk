# Targets of the specification that sign-off does not measure, on each level's final layout

TARGETS_OUT := build/targets
TARGETS_SLICE_DEF ?= $(SLICE_BUILD)/final/attnpool_slice.def
TARGETS_TOP_DEF ?= $(TOP_BUILD)/final/attnpool.def
TARGETS_SLICE_LEF ?= $(SLICE_VIEWS)/attnpool_slice.lef
TARGETS_TOP_NETLIST ?= $(TOP_NETLIST)
TARGETS_LEFS := $(addprefix --lef ,$(CELL_LEFS))

TARGETS_SLICE = python3 scripts/check_targets.py --level attnpool_slice --def $(TARGETS_SLICE_DEF) \
	--config flow/attnpool_slice/config.mk $(TARGETS_LEFS) --lef $(PLATFORM_LEF)/fakeram7_64x256.lef \
	--limits signoff/attnpool_slice.limits.toml --netlist $(SLICE_NETLIST)
TARGETS_TOP = python3 scripts/check_targets.py --level attnpool --def $(TARGETS_TOP_DEF) \
	--config flow/attnpool/config.mk $(TARGETS_LEFS) --lef $(PLATFORM_LEF)/fakeram_256x128.lef \
	--lef $(TARGETS_SLICE_LEF) --limits signoff/attnpool.limits.toml --netlist $(TARGETS_TOP_NETLIST)

.PHONY: check-targets check-targets-selftest

# Both levels run, so that a failure at one does not hide the other.
check-targets:
	@mkdir -p $(TARGETS_OUT)
	@$(TARGETS_SLICE) | tee $(TARGETS_OUT)/attnpool_slice.log; slice=$${PIPESTATUS[0]}; \
	$(TARGETS_TOP) | tee $(TARGETS_OUT)/attnpool.log; top=$${PIPESTATUS[0]}; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ]

# The check must fail a top with a 14 um channel, 40% SLVT and a 1.7:1 outline, and a DEF that is not there.
TARGETS_CASE := tests/cases/targets

check-targets-selftest:
	@mkdir -p $(TARGETS_OUT)
	@if $(MAKE) --no-print-directory check-targets TARGETS_SLICE_DEF=$(TARGETS_CASE)/missing.def \
	    TARGETS_TOP_DEF=$(TARGETS_CASE)/top_bad.def TARGETS_SLICE_LEF=$(TARGETS_CASE)/slice_outline.lef \
	    TARGETS_TOP_NETLIST=$(TARGETS_CASE)/top_bad.v \
	    > $(TARGETS_OUT)/selftest.log 2>&1; then \
	  cat $(TARGETS_OUT)/selftest.log; echo "the target check passed a bad layout"; exit 1; \
	fi
	grep "FAIL run: the check could not run: .*missing.def" $(TARGETS_OUT)/selftest.log
	grep "FAIL slvt: 40.0% (2 SLVT of 5 cells" $(TARGETS_OUT)/selftest.log
	grep "FAIL slices/channels: .*over it: 14.000 um east of u_slice2$$" $(TARGETS_OUT)/selftest.log
	grep "FAIL outline/aspect: die 560.00 x 330.00 um, 1.697:1" $(TARGETS_OUT)/selftest.log
	grep "targets attnpool: 3 passed, 3 failed" $(TARGETS_OUT)/selftest.log
