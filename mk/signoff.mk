# Sign-off of both levels of both revisions: the sign-off command's whole run on each configuration, then
# the project's own checks on the final layouts. Every step runs, so that one failure does not hide the
# next; a step that cannot run fails.

SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 4
# --record writes each run's figures to runs/signoff.csv, --release applies the release bars; the command takes
# the two in runs of their own
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS := signoff-slice signoff-top signoff-slice-eco signoff-top-eco
SIGNOFF_CHECKS := flat-timing flat-timing-eco scan-shift scan-shift-eco fourstate-reset fourstate-reset-netlists \
	fourstate-reset-eco eco-counts slice-eco-equivalence top-eco-equivalence check-targets slice-clocks top-clocks
SIGNOFF_SELFTESTS := flat-timing-selftest scan-shift-selftest fourstate-reset-selftest fourstate-reset-netlist-selftest \
	check-targets-selftest eco-counts-selftest eco-equivalence-selftest
# the project's checks first, since they take minutes and the sign-off runs hours
SIGNOFF_STEPS := $(SIGNOFF_CHECKS) $(SIGNOFF_SELFTESTS) $(SIGNOFF_RUNS)

.PHONY: signoff layout $(SIGNOFF_RUNS)

# every result that sign-off reads, from committed files: the base, then the ECO rounds on it
layout: slice-final slice-views top-final slice-eco slice-eco-views top-eco

signoff: layout
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "== $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "== $$step FAILED after $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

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
