# Sign-off of both levels: the sign-off command's whole run on each, then the project's own checks on the
# final layouts. Every step runs, so that one failure does not hide the next; a step that cannot run fails.

SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_STEPS := signoff-slice signoff-top flat-timing scan-shift fourstate-reset check-targets slice-clocks top-clocks \
	flat-timing-selftest scan-shift-selftest fourstate-reset-selftest check-targets-selftest

.PHONY: signoff signoff-slice signoff-top layout

# every result that sign-off reads, from committed files
layout: slice-final slice-views top-final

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
signoff-slice:
	@mkdir -p $(SIGNOFF_OUT)
	set -o pipefail; signoff run signoff/attnpool_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/attnpool_slice \
	  | tee $(SIGNOFF_OUT)/attnpool_slice.log
	tail -1 $(SIGNOFF_OUT)/attnpool_slice.log | grep -q "^SIGNOFF PASS"

signoff-top:
	@mkdir -p $(SIGNOFF_OUT)
	set -o pipefail; signoff run signoff/attnpool.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/attnpool \
	  | tee $(SIGNOFF_OUT)/attnpool.log
	tail -1 $(SIGNOFF_OUT)/attnpool.log | grep -q "^SIGNOFF PASS"
