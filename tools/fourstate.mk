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
