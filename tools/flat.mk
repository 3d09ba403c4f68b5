# Flat timing of the top with every slice copy from the slice's own netlist and parasitics

FLAT_BUILD := $(BUILD)/flat
FLAT_THREADS := 4
FLAT_PATHS ?= 20
FLAT_UNANNOTATED_LIMIT ?= 10

# The final stage reads both levels' final netlists and parasitics. Before the top is routed, the
# development stage reads the top's placed netlist and leaves its own nets without parasitics.
FLAT_STAGE ?= final
FLAT_SLICE_NETLIST ?= $(BUILD)/attnpool_slice/final/attnpool_slice.v
FLAT_SLICE_SPEF ?= $(BUILD)/attnpool_slice/final/attnpool_slice.spef
ifeq ($(FLAT_STAGE),development)
FLAT_TOP_NETLIST ?= $(BUILD)/scratch/attnpool_placed.v
FLAT_TOP_SPEF ?=
else
FLAT_TOP_NETLIST ?= $(BUILD)/attnpool/final/attnpool.v
FLAT_TOP_SPEF ?= $(BUILD)/attnpool/final/attnpool.spef
endif

# modes with their constraints, and corners with their libraries; the memories have one view for both
FLAT_MODES ?= func:constraints/attnpool_func.sdc shift:constraints/attnpool_shift.sdc
FLAT_CORNERS ?= slow fast
FLAT_SDC_VARS ?=
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_cell_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
FLAT_MEMORY_LIBS := $(FLAT_LIB_DIR)/fakeram7_64x256.lib $(FLAT_LIB_DIR)/fakeram_256x128.lib
FLAT_SLOW_LIBS ?= $(call flat_cell_libs,SS) $(FLAT_MEMORY_LIBS)
FLAT_FAST_LIBS ?= $(call flat_cell_libs,FF) $(FLAT_MEMORY_LIBS)

FLAT_ENV = FLAT_STAGE=$(FLAT_STAGE) FLAT_TOP=attnpool FLAT_SLICE=attnpool_slice \
	FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(if $(FLAT_TOP_SPEF),$(abspath $(FLAT_TOP_SPEF))) \
	FLAT_SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) FLAT_SLICE_SPEF=$(abspath $(FLAT_SLICE_SPEF)) \
	FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_SDC_VARS="$(FLAT_SDC_VARS)" \
	FLAT_SLOW_LIBS="$(FLAT_SLOW_LIBS)" FLAT_FAST_LIBS="$(FLAT_FAST_LIBS)" FLAT_THREADS=$(FLAT_THREADS) \
	FLAT_PATHS=$(FLAT_PATHS) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT)

.PHONY: flat-timing flat-timing-eco flat-timing-fix770 flat-timing-fix flat-timing-selftest

flat-timing:
	@$(FLAT_ENV) FLAT_OUT=$(FLAT_BUILD) tools/flat-timing.sh

# the ECO revision: both ECO levels at 1250 ps, the shift mode's crossing bound with it
flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(BUILD)/flat_eco FLAT_SDC_VARS=core_clock_period=1250 \
	  FLAT_SLICE_NETLIST=$(BUILD)/attnpool_slice_eco/final/attnpool_slice.v \
	  FLAT_SLICE_SPEF=$(BUILD)/attnpool_slice_eco/final/attnpool_slice.spef \
	  FLAT_TOP_NETLIST=$(BUILD)/attnpool_eco/final/attnpool.v FLAT_TOP_SPEF=$(BUILD)/attnpool_eco/final/attnpool.spef

# the fixed 770 MHz revision: the base slices and the base top after the metal-only round
flat-timing-fix770:
	@$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(BUILD)/flat_fix770 \
	  FLAT_TOP_NETLIST=$(BUILD)/attnpool_fix770/final/attnpool.v FLAT_TOP_SPEF=$(BUILD)/attnpool_fix770/final/attnpool.spef

# the fixed 800 MHz revision: the ECO slices and the ECO top after the metal-only round, at 1250 ps
flat-timing-fix:
	@$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(BUILD)/flat_fix FLAT_SDC_VARS=core_clock_period=1250 \
	  FLAT_SLICE_NETLIST=$(BUILD)/attnpool_slice_eco/final/attnpool_slice.v \
	  FLAT_SLICE_SPEF=$(BUILD)/attnpool_slice_eco/final/attnpool_slice.spef \
	  FLAT_TOP_NETLIST=$(BUILD)/attnpool_fix/final/attnpool.v FLAT_TOP_SPEF=$(BUILD)/attnpool_fix/final/attnpool.spef

# The check must fail a core clock cut to 600 ps, a slice copy without parasitics, a slice netlist with a
# cell that no library holds and a slice SPEF cut short, each for its own reason. Each case times
# functional operation at the slow corner alone.
FLAT_SELFTEST := $(FLAT_BUILD)/selftest
flat_selftest = $(FLAT_ENV) FLAT_MODES=func:constraints/attnpool_func.sdc FLAT_CORNERS=slow \
	FLAT_OUT=$(FLAT_SELFTEST)/$(1) $(2) tools/flat-timing.sh > $(FLAT_SELFTEST)/$(1).log 2>&1

flat-timing-selftest:
	@mkdir -p $(FLAT_SELFTEST)
	@if $(call flat_selftest,period,FLAT_SDC_VARS=core_clock_period=600); then \
	  cat $(FLAT_SELFTEST)/period.log; echo "flat timing passed a 600 ps core clock"; exit 1; \
	fi
	grep -E "^FAIL func_slow: setup slack -[0-9.]+ ps" $(FLAT_SELFTEST)/period.log
	grep -E "^FAIL func_slow: top_to_slice_setup slack -[0-9.]+ ps" $(FLAT_SELFTEST)/period.log
	@if $(call flat_selftest,spef,FLAT_SLICE_SPEF=$(FLAT_SELFTEST)/missing.spef); then \
	  cat $(FLAT_SELFTEST)/spef.log; echo "flat timing passed without the slice's parasitics"; exit 1; \
	fi
	grep "^FAIL cannot read FLAT_SLICE_SPEF" $(FLAT_SELFTEST)/spef.log
	sed '0,/^ SDFHx1_ASAP7_75t_R /s// SDFHx9_ASAP7_75t_R /' $(FLAT_SLICE_NETLIST) > $(FLAT_SELFTEST)/unknown_cell.v
	@if $(call flat_selftest,link,FLAT_SLICE_NETLIST=$(FLAT_SELFTEST)/unknown_cell.v); then \
	  cat $(FLAT_SELFTEST)/link.log; echo "flat timing passed a slice netlist with an unknown cell"; exit 1; \
	fi
	grep -E "^FAIL func_slow: .*link of attnpool failed" $(FLAT_SELFTEST)/link.log
	awk '/^\*D_NET/ {nets++} nets <= 50000' $(FLAT_SLICE_SPEF) > $(FLAT_SELFTEST)/cut.spef
	@if $(call flat_selftest,annotation,FLAT_SLICE_SPEF=$(FLAT_SELFTEST)/cut.spef); then \
	  cat $(FLAT_SELFTEST)/annotation.log; echo "flat timing passed slices with nets unannotated"; exit 1; \
	fi
	grep -E "^FAIL func_slow: [0-9]+ loaded nets unannotated_slice" $(FLAT_SELFTEST)/annotation.log
	@echo "flat timing self-test passed: each bad input failed"
