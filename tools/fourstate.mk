# Four-state reset check of both levels in Poppy, and its self-test

FOURSTATE_OUT = $(BUILD)/fourstate

.PHONY: fourstate-reset fourstate-reset-selftest

fourstate-reset:
	tools/fourstate-reset.sh --out $(FOURSTATE_OUT) attnpool attnpool_slice

# The check must fail a slice whose result counter is left out of the reset, and name the output.
fourstate-reset-selftest:
	@mkdir -p $(FOURSTATE_OUT)/selftest
	@if tools/fourstate-reset.sh --out $(FOURSTATE_OUT)/selftest --seeds 1 \
	    --replace rtl/result_buffer.sv=tests/cases/fourstate/result_buffer_no_finish_reset.sv \
	    attnpool_slice > $(FOURSTATE_OUT)/selftest/check.log; then \
	  cat $(FOURSTATE_OUT)/selftest/check.log; echo "the reset-state check passed a slice without a counter reset"; exit 1; \
	fi
	grep "^attnpool_slice unknown: FAIL" $(FOURSTATE_OUT)/selftest/check.log
	grep "^ERROR: .*st_results is unknown at clk cycle 1 after the reset" $(FOURSTATE_OUT)/selftest/attnpool_slice.unknown.log

# Final netlists of both levels, the top with the slice netlist inside, base and ECO revisions
FOURSTATE_NETLIST_OUT = $(BUILD)/fourstate_netlists
FOURSTATE_ECO_OUT = $(BUILD)/fourstate_eco
FOURSTATE_NETLIST_CASE := tests/cases/fourstate/slice_netlist_undriven_counter.txt
fourstate_netlists = --netlist attnpool_slice=$(1) --netlist attnpool=$(2)

.PHONY: fourstate-reset-netlists fourstate-reset-eco fourstate-reset-fix770 fourstate-reset-fix fourstate-reset-fix-rtl \
	fourstate-reset-netlist-selftest

fourstate-reset-netlists:
	tools/fourstate-reset.sh --out $(FOURSTATE_NETLIST_OUT) \
	  $(call fourstate_netlists,$(SLICE_FINAL)/attnpool_slice.v,$(TOP_BUILD)/final/attnpool.v) attnpool attnpool_slice

fourstate-reset-eco:
	tools/fourstate-reset.sh --out $(FOURSTATE_ECO_OUT) \
	  $(call fourstate_netlists,$(ECO_SLICE_NETLIST),$(ECO_TOP_NETLIST)) attnpool attnpool_slice

# The fixed revisions: their RTL, with the patched register block, and each final top netlist with its own
# slice's. The RTL and the 800 MHz netlist both run, so that a failure of the first does not hide the second.
FOURSTATE_FIX_OUT = $(BUILD)/fourstate_fix

fourstate-reset-fix-rtl: $(FIX_RTL_COPY)
	tools/fourstate-reset.sh --out $(FOURSTATE_FIX_OUT)/rtl --replace rtl/ahb_regs.sv=$(FIX_RTL_COPY) attnpool

fourstate-reset-fix: $(FIX_RTL_COPY)
	@status=0; \
	$(MAKE) --no-print-directory fourstate-reset-fix-rtl || status=1; \
	tools/fourstate-reset.sh --out $(FOURSTATE_FIX_OUT)/netlist \
	  $(call fourstate_netlists,$(ECO_SLICE_NETLIST),$(BUILD)/attnpool_fix/final/attnpool.v) attnpool || status=1; \
	exit $$status

fourstate-reset-fix770:
	tools/fourstate-reset.sh --out $(FOURSTATE_FIX_OUT)/netlist770 \
	  $(call fourstate_netlists,$(SLICE_FINAL)/attnpool_slice.v,$(BUILD)/attnpool_fix770/final/attnpool.v) attnpool

# The check must fail the base slice netlist with the case's flops on an undriven D, and name the output.
# The edit must reach exactly the flops that the case counts, or the self-test cannot run.
fourstate-reset-netlist-selftest:
	@mkdir -p $(FOURSTATE_NETLIST_OUT)/selftest
	@register=$$(awk '$$1 == "register" {print $$2}' $(FOURSTATE_NETLIST_CASE)); \
	flops=$$(awk '$$1 == "flops" {print $$2}' $(FOURSTATE_NETLIST_CASE)); \
	edited=$$(REGISTER=$$register perl -0pe \
	  '$$count += s/(\\\Q$$ENV{REGISTER}\E\[\d+\]\S* +\([^;]*?\.D\()[^)]*\)/$${1}undriven_d)/g; END { print STDERR $$count }' \
	  $(SLICE_FINAL)/attnpool_slice.v 2>&1 > $(FOURSTATE_NETLIST_OUT)/selftest/attnpool_slice.v); \
	if [ -z "$$register" ] || [ "$$edited" != "$$flops" ]; then \
	  echo "the case's register $$register has $${edited:-no} flops in the netlist, not $$flops"; exit 1; \
	fi
	@if tools/fourstate-reset.sh --out $(FOURSTATE_NETLIST_OUT)/selftest --seeds 1 \
	    --netlist attnpool_slice=$(FOURSTATE_NETLIST_OUT)/selftest/attnpool_slice.v attnpool_slice \
	    > $(FOURSTATE_NETLIST_OUT)/selftest/check.log; then \
	  cat $(FOURSTATE_NETLIST_OUT)/selftest/check.log; echo "the reset-state check passed a netlist with an unknown counter"; \
	  exit 1; \
	fi
	grep "^attnpool_slice unknown: FAIL" $(FOURSTATE_NETLIST_OUT)/selftest/check.log
	grep "^ERROR: .*st_results is unknown at clk cycle 1 after the reset" \
	  $(FOURSTATE_NETLIST_OUT)/selftest/attnpool_slice.unknown.log
