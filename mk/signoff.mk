# Sign-off of both levels of the four revisions: the sign-off command's whole run on each configuration, then
# the project's own checks on the final layouts. Every step runs, so that one failure does not hide the
# next; a step that cannot run fails.

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 4
# steps of make signoff that run side by side; each sign-off run takes SIGNOFF_JOBS cores, and a top's run
# up to 14 GB
SIGNOFF_PARALLEL ?= 4
# --record writes each run's figures to runs/signoff.csv, --release applies the release bars; the command takes
# the two in runs of their own
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS := signoff-slice signoff-top signoff-slice-eco signoff-top-eco signoff-fix770 signoff-fix
SIGNOFF_CHECKS := flat-timing flat-timing-eco flat-timing-fix770 flat-timing-fix scan-shift scan-shift-eco scan-shift-fix770 \
	scan-shift-fix fourstate-reset fourstate-reset-netlists fourstate-reset-eco fourstate-reset-fix770 fourstate-reset-fix \
	eco-counts eco-counts-fix770 eco-counts-fix slice-eco-equivalence top-eco-equivalence check-targets slice-clocks top-clocks \
	defect-cases
SIGNOFF_SELFTESTS := flat-timing-selftest scan-shift-selftest fourstate-reset-selftest fourstate-reset-netlist-selftest \
	check-targets-selftest eco-counts-selftest eco-equivalence-selftest power-breakdown-selftest defect-cases-selftest
# the sign-off runs first, since they take hours and the project's checks minutes
SIGNOFF_STEPS := $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS) $(SIGNOFF_SELFTESTS)
SIGNOFF_STATUS := $(BUILD)/signoff_steps

.PHONY: signoff layout $(SIGNOFF_RUNS)

# every result that sign-off reads, from committed files: the base, the ECO rounds on it, the fix on the base
# top and on the ECO top, and the fixed RTL's netlist
layout: slice-final slice-views top-final slice-eco slice-eco-views top-eco fix770-layout fix-layout fix-synth

# Each step runs whatever the others give, so that one failure does not hide the next, and leaves its
# verdict in SIGNOFF_STATUS. A top's run reads its slice's run, so it waits for it.
signoff: layout
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(addprefix signoff-step-,$(SIGNOFF_STEPS)) || true
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f $(SIGNOFF_STATUS)/$$step.passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-step-signoff-top: signoff-step-signoff-slice
signoff-step-signoff-top-eco: signoff-step-signoff-slice-eco
# A top's run takes up to 14 GB, so no more than two run at once on a 47 GB machine: each fixed revision's run
# waits for the top that it was made from.
signoff-step-signoff-fix770: signoff-step-signoff-slice signoff-step-signoff-top
signoff-step-signoff-fix: signoff-step-signoff-slice-eco signoff-step-signoff-top-eco

# checks that share an output folder, one after the other
signoff-step-flat-timing-eco: signoff-step-flat-timing
signoff-step-flat-timing-fix770: signoff-step-flat-timing-eco
signoff-step-flat-timing-fix: signoff-step-flat-timing-fix770
signoff-step-flat-timing-selftest: signoff-step-flat-timing-fix
signoff-step-scan-shift-eco: signoff-step-scan-shift
signoff-step-scan-shift-fix770: signoff-step-scan-shift-eco
signoff-step-scan-shift-fix: signoff-step-scan-shift-fix770
signoff-step-scan-shift-selftest: signoff-step-scan-shift-fix
signoff-step-fourstate-reset-selftest: signoff-step-fourstate-reset
signoff-step-fourstate-reset-netlist-selftest: signoff-step-fourstate-reset-netlists
signoff-step-check-targets-selftest: signoff-step-check-targets
signoff-step-eco-counts-fix770: signoff-step-eco-counts
signoff-step-eco-counts-fix: signoff-step-eco-counts-fix770
signoff-step-eco-counts-selftest: signoff-step-eco-counts-fix
signoff-step-top-eco-equivalence: signoff-step-slice-eco-equivalence
signoff-step-eco-equivalence-selftest: signoff-step-top-eco-equivalence
signoff-step-defect-cases-selftest: signoff-step-defect-cases

signoff-step-%:
	@echo "== $* started"; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(SIGNOFF_STATUS)/$*.log 2>&1; then \
	  touch $(SIGNOFF_STATUS)/$*.passed; echo "== $* passed in $$(($$(date +%s) - start)) s"; \
	else \
	  echo "== $* FAILED after $$(($$(date +%s) - start)) s, log in $(SIGNOFF_STATUS)/$*.log"; \
	fi

# Only SIGNOFF PASS passes; an open verdict names the pending items and fails here.
# $(call signoff_run,CONFIG)
define signoff_run
	@mkdir -p $(SIGNOFF_OUT)
	set -o pipefail; signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) \
	  | tee $(SIGNOFF_OUT)/$(1).log
	tail -1 $(SIGNOFF_OUT)/$(1).log | grep -q "^SIGNOFF PASS"
endef

signoff-slice:
	$(call signoff_run,attnpool_slice)

signoff-top:
	$(call signoff_run,attnpool)

signoff-slice-eco:
	$(call signoff_run,attnpool_slice_eco)

signoff-top-eco:
	$(call signoff_run,attnpool_eco)

signoff-fix770:
	$(call signoff_run,attnpool_fix770)

signoff-fix:
	$(call signoff_run,attnpool_fix)
