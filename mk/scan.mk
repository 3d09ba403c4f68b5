# Scan shift through every chain of the final netlists

SCAN_OUT := $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(SLICE_FINAL)/attnpool_slice.v
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/final/attnpool.v
SCAN_THREADS := 4
SCAN_SHIFT := python3 scripts/scan_shift.py --models models --jobs $(SCAN_THREADS)
SCAN_SLICE_SETTINGS := --top attnpool_slice --clock clk --hold scan_en=1 --hold rst_n=1
SCAN_TOP_SETTINGS := --top attnpool --clock clk --clock hclk --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 \
	--hold ahb_hresetn=1
SCAN_ECO_OUT := $(BUILD)/scan_eco
SCAN_ECO_SLICE_NETLIST ?= $(slice_ECO_FINAL)/attnpool_slice.v
SCAN_ECO_TOP_NETLIST ?= $(top_ECO_FINAL)/attnpool.v
SCAN_FIX770_OUT := $(BUILD)/scan_fix770
SCAN_FIX770_TOP_NETLIST ?= $(fix770_ECO_FINAL)/attnpool.v
SCAN_FIX_OUT := $(BUILD)/scan_fix
SCAN_FIX_TOP_NETLIST ?= $(fix_ECO_FINAL)/attnpool.v
SCAN_BROKEN_CASE := tests/cases/scan_shift/slice_bypass.txt
SCAN_BROKEN_CHAIN = $(shell awk '$$1 == "chain" {print $$2}' $(SCAN_BROKEN_CASE))

.PHONY: scan-shift scan-shift-eco scan-shift-fix770 scan-shift-fix scan-shift-slice scan-shift-top scan-shift-selftest

# Both levels run one after the other, each on its own threads, and a failure of the first does not hide the second.
scan-shift:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-slice || status=1; \
	$(MAKE) --no-print-directory scan-shift-top || status=1; \
	exit $$status

# the ECO revision's netlists through the same steps, in a folder of their own
scan-shift-eco:
	@$(MAKE) --no-print-directory scan-shift SCAN_OUT=$(SCAN_ECO_OUT) SCAN_SLICE_NETLIST=$(SCAN_ECO_SLICE_NETLIST) \
	  SCAN_TOP_NETLIST=$(SCAN_ECO_TOP_NETLIST)

# the fixed 770 MHz revision: the base slice and the base top after the metal-only round
scan-shift-fix770:
	@$(MAKE) --no-print-directory scan-shift SCAN_OUT=$(SCAN_FIX770_OUT) SCAN_TOP_NETLIST=$(SCAN_FIX770_TOP_NETLIST)

# the fixed 800 MHz revision: the ECO slice and the ECO top after the metal-only round
scan-shift-fix:
	@$(MAKE) --no-print-directory scan-shift SCAN_OUT=$(SCAN_FIX_OUT) SCAN_SLICE_NETLIST=$(SCAN_ECO_SLICE_NETLIST) \
	  SCAN_TOP_NETLIST=$(SCAN_FIX_TOP_NETLIST)

scan-shift-slice:
	@mkdir -p $(SCAN_OUT)
	set -o pipefail; $(SCAN_SHIFT) $(SCAN_SLICE_SETTINGS) --netlist $(SCAN_SLICE_NETLIST) --out $(SCAN_OUT)/attnpool_slice \
	  | tee $(SCAN_OUT)/attnpool_slice.log

# The top's netlist holds the slice as a block, so the slice's own netlist gives its contents.
scan-shift-top:
	@mkdir -p $(SCAN_OUT)
	set -o pipefail; $(SCAN_SHIFT) $(SCAN_TOP_SETTINGS) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) \
	  --out $(SCAN_OUT)/attnpool | tee $(SCAN_OUT)/attnpool.log

# The check must fail the slice with one flop bypassed, on that chain alone and for its length.
scan-shift-selftest:
	@mkdir -p $(SCAN_OUT)
	@if $(SCAN_SHIFT) $(SCAN_SLICE_SETTINGS) --netlist $(SCAN_SLICE_NETLIST) --break $(SCAN_BROKEN_CASE) \
	    --out $(SCAN_OUT)/selftest > $(SCAN_OUT)/selftest.log; then \
	  cat $(SCAN_OUT)/selftest.log; echo "the scan shift check passed a broken chain"; exit 1; \
	fi
	grep "^FAIL chain $(SCAN_BROKEN_CHAIN): .*shifts in [0-9]* cycles, but [0-9]* scan flops" $(SCAN_OUT)/selftest.log
	@if [ "$$(grep -c '^FAIL' $(SCAN_OUT)/selftest.log)" != 1 ]; then \
	  cat $(SCAN_OUT)/selftest.log; echo "the scan shift check failed more than the broken chain"; exit 1; \
	fi
