# Tool invocations live in tools/tools.mk, and tools/README.rst says which tool runs each step.

SHELL := /bin/bash
CONFIG := signoff/pfu.toml
SIGNOFF_OUT := build/signoff

.PHONY: help ci bench mutants lock early signoff model place floorplan-check FORCE
help:
	@echo "targets: synth equivalence bench mutants model place early floorplan-check ci signoff"

include tools/tools.mk
-include model/model.mk
-include flow/flow.mk

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

lock:
	signoff lock

# EARLY TIMING CHECK
# On the placed layout once there is one, else on the synthesized netlist.
EARLY_INPUT ?= $(SYNTH_DIR)/pfu.v
early: $(EARLY_INPUT)
	signoff run $(CONFIG) --early $(EARLY_INPUT) --out $(SIGNOFF_OUT)/early

# WHOLE SIGN-OFF
signoff:
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/pfu

# LAYOUT ALIASES
place: flow-place
floorplan-check: flow-check

# CONTINUOUS INTEGRATION
CI_STEPS ?= bench synth equivalence early
ci:
	scripts/run_steps.sh $(CI_STEPS)
