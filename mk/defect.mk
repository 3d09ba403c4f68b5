# The status defect's runs on release 1.1's RTL, where each must fail, and on the fixed RTL, where each must pass

DEFECT_OUT := $(BUILD)/defect_cases
DEFECT_SELFTEST_OUT := $(BUILD)/defect_cases_selftest

.PHONY: defect-cases defect-cases-selftest

defect-cases: fix-rtl
	set -o pipefail; scripts/defect_cases.sh $(DEFECT_OUT) designs/attnpool.json designs/attnpool_fix.json \
	  | tee $(BUILD)/defect_cases.log

# With the fixed RTL in place of release 1.1's, every run passes on both sides, so the check must fail on the
# first side alone.
defect-cases-selftest: fix-rtl
	@mkdir -p $(DEFECT_SELFTEST_OUT)
	@if scripts/defect_cases.sh $(DEFECT_SELFTEST_OUT) designs/attnpool_fix.json designs/attnpool_fix.json \
	    > $(DEFECT_SELFTEST_OUT).log 2>&1; then \
	  cat $(DEFECT_SELFTEST_OUT).log; echo "the defect check passed with the fixed RTL in place of release 1.1's"; exit 1; \
	fi
	grep "^status_before_core_reset on 1.1: BENCH PASS, 0 FAIL lines, should fail$$" $(DEFECT_SELFTEST_OUT).log
	grep "^window_core_reset on 1.1: BENCH PASS, 0 FAIL lines, should fail$$" $(DEFECT_SELFTEST_OUT).log
	grep "^completion_before_core_reset on 1.1: BENCH PASS, 0 FAIL lines, should fail$$" $(DEFECT_SELFTEST_OUT).log
	grep "^nan_before_core_reset on 1.1: BENCH PASS, 0 FAIL lines, should fail$$" $(DEFECT_SELFTEST_OUT).log
	grep "^defect cases: 4 as required, 4 not$$" $(DEFECT_SELFTEST_OUT).log
