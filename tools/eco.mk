# Equivalence of each level's ECO netlist with the frozen base netlist

ECO_EQUIVALENCE_OUT := $(BUILD)/eco_equivalence
ECO_SLICE_NETLIST ?= $(BUILD)/attnpool_slice_eco/final/attnpool_slice.v
ECO_TOP_NETLIST ?= $(BUILD)/attnpool_eco/final/attnpool.v
# the ECO top's slices are compared at their pins, which the ECO slice's view gives
ECO_SLICE_LIB ?= $(BUILD)/attnpool_slice_eco/views/attnpool_slice_slow.lib

.PHONY: slice-eco-equivalence top-eco-equivalence eco-equivalence-selftest

slice-eco-equivalence:
	tools/eco-equivalence.sh attnpool_slice $(ECO_EQUIVALENCE_OUT)/attnpool_slice $(SLICE_BUILD)/final/attnpool_slice.v \
	  $(ECO_SLICE_NETLIST) clk

top-eco-equivalence:
	tools/eco-equivalence.sh attnpool $(ECO_EQUIVALENCE_OUT)/attnpool $(TOP_BUILD)/final/attnpool.v \
	  $(ECO_TOP_NETLIST) clk,hclk $(ECO_SLICE_LIB)

# Copies of each base netlist with ECO-like edits must pass, and with one XOR made an XNOR must fail as not
# equivalent (exit 1), not by any other stop.
ECO_EQUIVALENCE_SELFTEST := $(ECO_EQUIVALENCE_OUT)/selftest

eco-equivalence-selftest:
	@mkdir -p $(ECO_EQUIVALENCE_SELFTEST)/cases
	@for level in attnpool_slice attnpool; do \
	  if [ $$level = attnpool ]; then clocks=clk,hclk; block=$(SLICE_VIEWS)/attnpool_slice_slow.lib; \
	  else clocks=clk; block=; fi; \
	  base=$(BUILD)/$$level/final/$$level.v; \
	  for kind in good bad; do \
	    python3 scripts/eco_netlist_case.py $$kind $$base $(ECO_EQUIVALENCE_SELFTEST)/cases/$${level}_$$kind.v || exit 1; \
	    status=0; \
	    tools/eco-equivalence.sh $$level $(ECO_EQUIVALENCE_SELFTEST)/$${level}_$$kind $$base \
	      $(ECO_EQUIVALENCE_SELFTEST)/cases/$${level}_$$kind.v $$clocks $$block \
	      > $(ECO_EQUIVALENCE_SELFTEST)/$${level}_$$kind.log 2>&1 || status=$$?; \
	    tail -1 $(ECO_EQUIVALENCE_SELFTEST)/$${level}_$$kind.log; \
	    if [ $$kind = good ] && [ $$status -ne 0 ]; then \
	      tail -20 $(ECO_EQUIVALENCE_SELFTEST)/$${level}_$$kind.log; echo "$$level: the ECO-like copy was not proved"; exit 1; \
	    fi; \
	    if [ $$kind = bad ] && { [ $$status -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT" $(ECO_EQUIVALENCE_SELFTEST)/$${level}_$$kind.log; }; then \
	      tail -20 $(ECO_EQUIVALENCE_SELFTEST)/$${level}_$$kind.log; echo "$$level: the changed gate was not found"; exit 1; \
	    fi; \
	  done; \
	done; \
	echo "ECO equivalence self-test passed on both levels"
