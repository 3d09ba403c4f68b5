# Power of the sign-off runs by group of cells, from each run's instance table and activity

POWER_SIGNOFF ?= build/signoff
POWER_OUT := build/power

# $(call power_breakdown,CONFIG,MORE_OPTIONS)
define power_breakdown
if [ ! -d $(POWER_SIGNOFF)/$(1) ]; then echo "FAIL power breakdown $(1): no run folder $(POWER_SIGNOFF)/$(1)"; false; \
elif python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/$(1) signoff/$(1).limits.toml $(2) > $(POWER_OUT)/$(1).rst.new; \
then mv $(POWER_OUT)/$(1).rst.new $(POWER_OUT)/$(1).rst; echo "power breakdown $(1): $(POWER_OUT)/$(1).rst"; \
else rm -f $(POWER_OUT)/$(1).rst.new; false; fi
endef

.PHONY: power-breakdown power-breakdown-selftest

# Every configuration runs, so that one failure does not hide the next. A top counts each slice at the power
# of the slice's own run of the same revision.
power-breakdown:
	@mkdir -p $(POWER_OUT); failed=0; \
	$(call power_breakdown,attnpool_slice) || failed=1; \
	$(call power_breakdown,attnpool,--block attnpool_slice=$(POWER_SIGNOFF)/attnpool_slice) || failed=1; \
	$(call power_breakdown,attnpool_slice_eco) || failed=1; \
	$(call power_breakdown,attnpool_eco,--block attnpool_slice=$(POWER_SIGNOFF)/attnpool_slice_eco) || failed=1; \
	[ $$failed -eq 0 ]

POWER_CASE := tests/cases/power_breakdown
POWER_SELFTEST := $(POWER_OUT)/selftest

# The good case must add up, with its spare flop and tie cell counted apart. A truncated instance table, a total
# that the groups miss by 2% and a missing run folder must each fail.
power-breakdown-selftest:
	@mkdir -p $(POWER_SELFTEST)
	python3 scripts/power_breakdown.py $(POWER_CASE)/good $(POWER_CASE)/limits.toml > $(POWER_SELFTEST)/good.rst
	grep -q "power_mw 3.631, the groups add up to 3.631" $(POWER_SELFTEST)/good.rst
	grep -A 1 -- "- spare cells$$" $(POWER_SELFTEST)/good.rst | grep -q -- "- 2$$"
	@for case in truncated unbalanced missing; do \
	  if python3 scripts/power_breakdown.py $(POWER_CASE)/$$case $(POWER_CASE)/limits.toml \
	      > $(POWER_SELFTEST)/$$case.rst 2> $(POWER_SELFTEST)/$$case.log; then \
	    echo "the power breakdown passed the bad case $$case"; exit 1; \
	  fi; \
	  cat $(POWER_SELFTEST)/$$case.log; \
	done
	grep -q "truncated/power/instances.tsv:7: cannot parse" $(POWER_SELFTEST)/truncated.log
	grep -q "the groups add up to 3.6309 mW against power_mw 3.7000 mW" $(POWER_SELFTEST)/unbalanced.log
	grep -q "cannot read $(POWER_CASE)/missing/report.json" $(POWER_SELFTEST)/missing.log
