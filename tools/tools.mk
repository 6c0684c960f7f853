# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS := 4

# DESIGN
POOL_ENTRIES ?= 7
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINT_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)
SYNTH_DIR ?= build/synth

# SYNTHESIS
# The parameter is written to a file that changes only with its value, so that a new value alone starts a new run.
.PHONY: synth FORCE
synth: $(SYNTH_DIR)/pfu.v

$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "POOL_ENTRIES=$(POOL_ENTRIES)" | cmp -s - $@ || echo "POOL_ENTRIES=$(POOL_ENTRIES)" > $@

$(SYNTH_DIR)/pfu.v: tools/synth.tcl $(RTL_FILES) $(CONSTRAINT_FILES) $(SYNTH_DIR)/parameters
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(POOL_ENTRIES) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -n 30 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

# EQUIVALENCE
# The checker refuses a path through a link (build/ is one) and inputs in its own folder,
# so it runs in the real folder above the outputs.
.PHONY: equivalence
equivalence: $(SYNTH_DIR)/pfu.v
	cd -P $(SYNTH_DIR)/.. && $(EQCHECK) --config $(notdir $(SYNTH_DIR))/eqcheck.yaml

# SIMULATION
# sim-NAME runs the bench on the RTL with +test=NAME. gatesim-NAME runs it on the synthesized netlist,
# with the bench's file list less the RTL and with the cell models that synthesis writes.
BENCH_TOP ?= pfu_tb
BENCH_LIST ?= tb/pfu_tb.f
GATE_NETLIST ?= $(SYNTH_DIR)/pfu.v
SEED ?= 1
SIM_FLAGS ?= --threads $(TOOL_THREADS) --seed $(SEED)

sim-%: FORCE
	$(SIM) sim $(SIM_FLAGS) --top $(BENCH_TOP) -f $(BENCH_LIST) +test=$*

gatesim-%: $(GATE_NETLIST) FORCE
	grep -v '^rtl/' $(BENCH_LIST) > $(SYNTH_DIR)/gatesim.f
	$(SIM) sim $(SIM_FLAGS) -nospecify --top $(BENCH_TOP) $(SYNTH_DIR)/cells.v $(GATE_NETLIST) -f $(SYNTH_DIR)/gatesim.f +test=$*

# PLACE AND ROUTE
# The flow runs on the router in place of openroad, from the synthesized netlist.
PNR_EXE := $(shell command -v $(PNR))
PNR_FLAGS ?= -threads $(TOOL_THREADS) -exit
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/pfu.v)
