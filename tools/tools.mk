# Team tools and the commands that each step runs

TOOL_THREADS := 8

# a missing team tool stops every target at once
$(foreach tool,gatesyn laypnr eqcheck,$(if $(shell command -v $(tool)),,$(error $(tool) is not on PATH)))

# every layout step of the flow, our hooks included, runs on the router
ROUTER := $(or $(shell command -v laypnr),$(error laypnr is not on PATH))
ORFS_TOOLS := OPENROAD_EXE=$(ROUTER)

# synthesis of one level: $(call synthesize,TOP,OUT_DIR,SDC,DONT_USE,FILES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" $(5) > $(2)/synthesis.log 2>&1 \
	|| { tail -20 $(2)/synthesis.log; exit 1; }

# equivalence of a layout netlist with the RTL: $(call equivalence_check,TOP,CHECK_DIR,NETLIST,STAGES_DIR,FILES)
equivalence_check = tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5)

include tools/eco.mk

# top only: no crosstalk buffering on nets into and over the slices (see noise_cures_off.tcl), and a
# bound on the tree's skew, which the tree builder otherwise spends on timing (194 ps in release 1.0)
TOP_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 40
TOP_TOOL_HOOKS := PRE_GLOBAL_PLACE_TCL=$(CURDIR)/tools/noise_cures_off.tcl 'CTS_ARGS=$(TOP_CTS_ARGS)'
TOP_TOOL_HOOK_FILES := tools/noise_cures_off.tcl
# top, from the tree on: estimates by the extraction rules (see estimates_by_rules.tcl); placement keeps the
# platform's values, with which it met timing by more
TOP_TOOL_HOOKS += ESTIMATES_TCL=$(CURDIR)/tools/estimates_by_rules.tcl PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/estimates_by_rules.tcl
TOP_TOOL_CTS_FILES := tools/estimates_by_rules.tcl
