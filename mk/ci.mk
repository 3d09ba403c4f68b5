# Continuous integration and the floorplan check

CI_OUT = build/ci
CI_JOBS ?= 4
CI_SLICE_DEF ?= build/attnpool_slice/attnpool_slice_placed.def
CI_TOP_NETLIST ?= build/attnpool/synth/attnpool.v
CI_SLICE_VIEW_SOURCE ?= 3_place
CI_STEPS := ci-slice-function ci-top-function ci-fix-function fourstate-reset fourstate-reset-fix-rtl fourstate-reset-selftest slice-place slice-equivalence \
	ci-slice-early ci-top-synth ci-top-early check-floorplan check-floorplan-selftest check-targets-selftest

.PHONY: ci ci-slice-function ci-top-function ci-fix-function ci-slice-early ci-top-synth ci-top-early check-floorplan check-floorplan-selftest

# Every step runs, so that one failure does not hide the next; a step that cannot run counts as failed.
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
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

# sign-off on the RTL: lock, design description, testbench and mutants
ci-slice-function:
	signoff run signoff/attnpool_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/attnpool_slice

ci-top-function:
	signoff run signoff/attnpool.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/attnpool

# The fixed revision's RTL is the patched copy, so it is made first. Its coverage and mutants run in make signoff.
ci-fix-function: fix-rtl
	signoff run signoff/attnpool_fix.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/attnpool_fix

# constraints of each level, on the placed slice and the synthesized top
ci-slice-early:
	signoff run signoff/attnpool_slice.toml --early $(CI_SLICE_DEF) -j $(CI_JOBS) --out $(CI_OUT)/attnpool_slice.early

# The top's constraints need only the slice's ports and arcs, so views of the placed slice serve.
ci-top-synth:
	$(MAKE) --no-print-directory top-synth SLICE_VIEW_SOURCE=$(CI_SLICE_VIEW_SOURCE)

ci-top-early:
	signoff run signoff/attnpool.toml --early $(CI_TOP_NETLIST) -j $(CI_JOBS) --out $(CI_OUT)/attnpool.early

# floorplan and scan targets of the placed slice
check-floorplan:
	python3 scripts/check_floorplan.py --level attnpool_slice --def $(CI_SLICE_DEF) --config flow/attnpool_slice/config.mk

# The check must fail a floorplan with a turned memory, a port on the wrong edge, a forked chain and a spare
# cluster without its buffer, with a driven output and too near the edge.
check-floorplan-selftest:
	@mkdir -p $(CI_OUT)
	@if python3 scripts/check_floorplan.py --level attnpool_slice --def tests/cases/floorplan/slice_bad.def \
	    --config tests/cases/floorplan/slice_bad.mk > $(CI_OUT)/floorplan_selftest.log; then \
	  cat $(CI_OUT)/floorplan_selftest.log; echo "the floorplan check passed a bad floorplan"; exit 1; \
	fi
	grep "FAIL memories/orientation: .*u_query.memory_low R90" $(CI_OUT)/floorplan_selftest.log
	grep "FAIL pins/sides: .*q_valid on the south edge" $(CI_OUT)/floorplan_selftest.log
	grep "FAIL scan/chains: chain 1: after 1 flops the chain reaches 2" $(CI_OUT)/floorplan_selftest.log
	grep "FAIL spares/clusters: spare_0 has no buf; spare_0_dff0/QN drives spare_0_state" $(CI_OUT)/floorplan_selftest.log
	grep "FAIL spares/edges: spare_0 1.08 um from the die's edge" $(CI_OUT)/floorplan_selftest.log
