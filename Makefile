# Tool invocations live in tools/tools.mk, and tools/README.rst says which tool runs each step.

SHELL := /bin/bash
CONFIG := signoff/pfu.toml
SIGNOFF_OUT := build/signoff

.PHONY: help ci bench coverage mutants lock early early-synth signoff model place floorplan-check route gds views flow-check-routed own-checks scan-final FORCE
help:
	@echo "targets: synth equivalence bench coverage mutants model place early floorplan-check scan-check scan-shift xcheck ci signoff"

include tools/tools.mk
-include model/model.mk
-include flow/flow.mk
-include tests/scan/scan.mk
-include tests/axi_reset/axi_reset.mk
-include scripts/xcheck/xcheck.mk
-include scripts/power/power.mk

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) -j $(TOOL_THREADS) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(CONFIG) -j $(TOOL_THREADS) --only coverage --out $(SIGNOFF_OUT)/coverage

lock:
	signoff lock

# EARLY TIMING CHECK
# On the placed layout; early-synth runs it on the synthesized netlist.
EARLY_INPUT ?= $(FLOW_RESULTS)/8_detail.def
early: flow-place
	signoff run $(CONFIG) --early $(EARLY_INPUT) --out $(SIGNOFF_OUT)/early

early-synth: $(SYNTH_DIR)/pfu.v
	signoff run $(CONFIG) --early $(SYNTH_DIR)/pfu.v --out $(SIGNOFF_OUT)/early_synth

# WHOLE SIGN-OFF
# Rebuilds the layout to GDS and the hand-off views, runs the sign-off command
# whole, then the project's own checks, whose open misses stand in signoff/pending.
# SIGNOFF_JOBS caps the sign-off command's parallel tools, each of which
# takes about 2 GB; two whole runs side by side at the default ran out of
# memory.
OWN_CHECKS ?= xcheck xcheck-bad xcheck-gates axi-reset-holdoff scan-final flow-spares flow-bist-select equivalence-final views-check gating-share power-ratios ir-map
SIGNOFF_JOBS ?=
signoff: flow-gds flow-views
	status=0; \
	signoff run $(CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --record --out $(SIGNOFF_OUT)/pfu || status=1; \
	scripts/own_checks.sh $(OWN_CHECKS) || status=1; \
	exit $$status

own-checks:
	scripts/own_checks.sh $(OWN_CHECKS)

# Both scan checks on the final layout.
scan-final: flow-final
	$(MAKE) --no-print-directory scan-check scan-shift SCAN_STAGE=13_final SCAN_DIR=build/scan_final

# LAYOUT ALIASES
place: flow-place
floorplan-check: flow-check
route: flow-final
gds: flow-gds
views: flow-views

# The floorplan and scan check on the routed layout, which adds the routing layers.
flow-check-routed: flow-final
	$(MAKE) --no-print-directory flow-check FLOW_CHECKED=13_final

# CONTINUOUS INTEGRATION
CI_STEPS ?= bench coverage mutants xcheck xcheck-bad synth equivalence flow-final flow-spares flow-slack flow-bist-select flow-sources-check equivalence-final flow-check flow-check-routed scan-check scan-shift early
ci:
	scripts/run_steps.sh $(CI_STEPS)
