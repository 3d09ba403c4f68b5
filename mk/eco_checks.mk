# Counts of the timing ECO at each level against the frozen base: touched instances, displacement, SLVT share

ECO_COUNTS_OUT := build/eco_counts
ECO_SLICE_BASE_DEF ?= $(SLICE_BUILD)/final/attnpool_slice.def
ECO_SLICE_DEF ?= $(BUILD)/attnpool_slice_eco/final/attnpool_slice.def
ECO_TOP_BASE_DEF ?= $(TOP_BUILD)/final/attnpool.def
ECO_TOP_DEF ?= $(BUILD)/attnpool_eco/final/attnpool.def
ECO_COUNTS_LEFS := $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeram_256x128.lef

# $(call eco_counts,LEVEL,BASE_DEF,ECO_DEF,OUT_DIR,MORE_LEFS)
eco_counts = python3 scripts/eco_counts.py --level $(1) --base $(2) --eco $(3) $(addprefix --lef ,$(ECO_COUNTS_LEFS) $(5)) --out $(4)

.PHONY: eco-counts eco-counts-base eco-counts-fix770 eco-counts-fix eco-counts-selftest

# Both levels run, so that a failure at one does not hide the other.
eco-counts:
	@$(call eco_counts,attnpool_slice,$(ECO_SLICE_BASE_DEF),$(ECO_SLICE_DEF),$(ECO_COUNTS_OUT)); slice=$$?; \
	$(call eco_counts,attnpool,$(ECO_TOP_BASE_DEF),$(ECO_TOP_DEF),$(ECO_COUNTS_OUT),$(SLICE_VIEWS)/attnpool_slice.lef); top=$$?; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ]

# the base against itself touches nothing
eco-counts-base:
	@$(MAKE) --no-print-directory eco-counts ECO_SLICE_DEF=$(ECO_SLICE_BASE_DEF) ECO_TOP_DEF=$(ECO_TOP_BASE_DEF) \
	  ECO_COUNTS_OUT=$(ECO_COUNTS_OUT)/base

# The metal-only fix against the top it was made on: nothing may be added, removed, resized or moved.
ECO_FIX770_DEF ?= $(BUILD)/attnpool_fix770/final/attnpool.def
ECO_FIX_DEF ?= $(BUILD)/attnpool_fix/final/attnpool.def

eco-counts-fix770:
	@mkdir -p $(ECO_COUNTS_OUT)
	@$(call eco_counts,attnpool,$(ECO_TOP_BASE_DEF),$(ECO_FIX770_DEF),$(ECO_COUNTS_OUT)/fix770,$(SLICE_VIEWS)/attnpool_slice.lef) \
	  | tee $(ECO_COUNTS_OUT)/fix770.log; [ $${PIPESTATUS[0]} -eq 0 ]
	grep -q "touched  *0 " $(ECO_COUNTS_OUT)/fix770.log

eco-counts-fix:
	@mkdir -p $(ECO_COUNTS_OUT)
	@$(call eco_counts,attnpool,$(ECO_TOP_DEF),$(ECO_FIX_DEF),$(ECO_COUNTS_OUT)/fix,$(BUILD)/attnpool_slice_eco/views/attnpool_slice.lef) \
	  | tee $(ECO_COUNTS_OUT)/fix.log; [ $${PIPESTATUS[0]} -eq 0 ]
	grep -q "touched  *0 " $(ECO_COUNTS_OUT)/fix.log

# The good case must pass at exactly its limits, and each bad case must fail for its own reason alone.
ECO_COUNTS_CASE := tests/cases/eco_counts
ECO_COUNTS_SELFTEST := $(ECO_COUNTS_OUT)/selftest

eco-counts-selftest:
	@mkdir -p $(ECO_COUNTS_SELFTEST)
	$(call eco_counts,good,$(ECO_COUNTS_CASE)/base.def,$(ECO_COUNTS_CASE)/eco_good.def,$(ECO_COUNTS_SELFTEST)) \
	  > $(ECO_COUNTS_SELFTEST)/good.log
	@for row in "resized  *2 " "Vt swapped  *2 " "moved  *2 " "added  *1 " "removed  *1 " "touched  *7 (2.92%)" \
	    "largest displacement  *4.500 um" "eco counts good: PASS"; do \
	  grep -q "$$row" $(ECO_COUNTS_SELFTEST)/good.log || { cat $(ECO_COUNTS_SELFTEST)/good.log; echo "no row '$$row'"; exit 1; }; \
	done
	@for case in touched moved slvt function macro malformed missing; do \
	  if $(call eco_counts,$$case,$(ECO_COUNTS_CASE)/base.def,$(ECO_COUNTS_CASE)/eco_$$case.def,$(ECO_COUNTS_SELFTEST)) \
	      > $(ECO_COUNTS_SELFTEST)/$$case.log 2>&1; then \
	    cat $(ECO_COUNTS_SELFTEST)/$$case.log; echo "the ECO count check passed the bad case $$case"; exit 1; \
	  fi; \
	  [ $$(grep -c '^FAIL' $(ECO_COUNTS_SELFTEST)/$$case.log) -eq 1 ] || { cat $(ECO_COUNTS_SELFTEST)/$$case.log; exit 1; }; \
	done
	grep "FAIL eco counts touched: touched 8 of 240 (3.33%)" $(ECO_COUNTS_SELFTEST)/touched.log
	grep "FAIL eco counts moved: u_logic.cell_005 moved 5.160 um" $(ECO_COUNTS_SELFTEST)/moved.log
	grep "FAIL eco counts slvt: SLVT share 25.52% (61 of 239 cells)" $(ECO_COUNTS_SELFTEST)/slvt.log
	grep "FAIL eco counts function: 1 instances changed function" $(ECO_COUNTS_SELFTEST)/function.log
	grep "FAIL eco counts macro: 1 macros or blocks changed, which the floorplan freezes: u_memory.u_macro (moved)" \
	  $(ECO_COUNTS_SELFTEST)/macro.log
	grep "FAIL eco counts malformed: the check could not run: .*eco_malformed.def:20: cannot read the placement of component u_logic.cell_010" \
	  $(ECO_COUNTS_SELFTEST)/malformed.log
	grep "FAIL eco counts missing: the check could not run: .*eco_missing.def" $(ECO_COUNTS_SELFTEST)/missing.log
