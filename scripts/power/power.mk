# POWER, IR AND GATING CHECKS
# With POWER_SPEF empty the parasitics are estimated from placement, which also
# serves a placed stage given as POWER_DEF (build/flow/9_groute.def, say).
POWER_DIR       ?= build/power
POWER_DEF       ?= build/flow/pfu_final.def
POWER_SPEF      ?= build/flow/pfu.spef
POWER_SDC       ?= constraints/pfu_func.sdc
GATING_NETLIST  ?= $(POWER_DEF)
POWER_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
POWER_OPENROAD  ?= openroad
POWER_VERILATOR ?= verilator
POWER_YOSYS     ?= yosys
POWER_THREADS   := 4
POWER_BENCH_LIST ?= tb/pfu_tb.f
POWER_SIGNOFF_REPORT ?= build/signoff/pfu/report.json
POWER_SOURCES   ?= signoff/pfu.toml
# The requirements' SRAM estimates for IR, each a macro's whole power at an
# access every cycle; "liberty" takes the macros' Liberty power instead.
IR_MACRO_MW     ?= fakeregfile_64x64 1.1 fakeram7_64x21 0.4

# LIMITS
GATED_MIN_PCT   := 95
SLVT_MAX_PCT    := 28
IDLE_MAX_PCT    := 15
PARTIAL_MAX_PCT := 35
IR_MAX_PCT      := 3
IR_SCALE        := 1.25
ANNOTATED_MIN_PCT := 95

# Supply of the typical corner, at which power is taken
POWER_SUPPLY_V  := 0.70

# Each run's window, by the names of the figures that the bench prints.
POWER_RUNS := workload idle partial
power_window_workload := full_load_start_ns full_load_end_ns
power_window_idle     := idle_start_ns idle_end_ns
power_window_partial  := partial_start_ns partial_end_ns

POWER_ENV = FLOW_PLATFORM=$(POWER_PLATFORM) POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) POWER_SCOPE=pfu_tb/dut
POWER_RUN_OPENROAD = $(POWER_OPENROAD) -no_init -exit -threads $(POWER_THREADS)
POWER_SCRIPTS := scripts/power/common.tcl scripts/power/parasitics.tcl

.PHONY: gating-share power-ratios power-breakdown power-estimate ir-map power-activity power-bad-inputs power-clean

# GATING AND VT SHARE
gating-share:
	@mkdir -p $(POWER_DIR)/gating
	@$(POWER_ENV) POWER_NETLIST=$(GATING_NETLIST) POWER_CLOCK_PORTS="clk axi_clk" \
	    POWER_GATED_MIN_PCT=$(GATED_MIN_PCT) POWER_SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	    POWER_REPORT=$(POWER_DIR)/gating/ungated.txt \
	    $(POWER_RUN_OPENROAD) -log $(POWER_DIR)/gating/gating.log scripts/power/gating_share.tcl > /dev/null 2>&1; \
	    status=$$?; grep -h "^gating:\|^vt:\|FAIL\|PASS\|POWER-ERROR\|^Error" $(POWER_DIR)/gating/gating.log; exit $$status

# GATE-LEVEL BENCH
# The layout's netlist with cell models made from the typical Liberty and the
# bench's macro models, built once for all three runs.
$(POWER_DIR)/netlist/pfu.v: $(POWER_DEF) scripts/power/netlist.tcl $(POWER_SCRIPTS)
	@mkdir -p $(@D)
	@$(POWER_ENV) POWER_DEF=$(POWER_DEF) POWER_NETLIST=$@ \
	    $(POWER_RUN_OPENROAD) -log $(@D)/netlist.log scripts/power/netlist.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(@D)/netlist.log; exit 1; }

$(POWER_DIR)/cells/cells.v: scripts/power/cell_models.tcl scripts/power/common.tcl
	@mkdir -p $(@D)
	@TMPDIR=/tmp $(POWER_ENV) POWER_CELL_MODELS=$@ \
	    $(POWER_YOSYS) -q -l $(@D)/cells.log -c scripts/power/cell_models.tcl > /dev/null \
	    || { tail -n 20 $(@D)/cells.log; exit 1; }

POWER_BENCH_FILES = $(filter-out rtl/% %_ASAP7_75t_L.sv %_ASAP7_75t_SL.sv,$(shell cat $(POWER_BENCH_LIST)))

$(POWER_DIR)/bench/bench: $(POWER_DIR)/netlist/pfu.v $(POWER_DIR)/cells/cells.v scripts/power/saif_window.cpp \
                          $(POWER_BENCH_LIST) $(POWER_BENCH_FILES)
	@mkdir -p $(@D)
	@echo "power: building the gate-level bench (about 30 minutes)"
	@$(POWER_VERILATOR) --cc --exe --build --timing -Wno-fatal -Wno-lint -Wno-style \
	    --trace-saif --trace-underscore --x-assign unique --x-initial unique \
	    --top-module pfu_tb --prefix Vbench -j $(POWER_THREADS) --output-split 30000 \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --Mdir $(@D)/obj -o ../bench \
	    $(POWER_BENCH_FILES) $(POWER_DIR)/netlist/pfu.v $(POWER_DIR)/cells/cells.v scripts/power/saif_window.cpp \
	    > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# ACTIVITY AND POWER
$(POWER_DIR)/runs/%.saif: $(POWER_DIR)/bench/bench scripts/power/activity.tcl
	@mkdir -p $(@D)
	@test -n "$(power_window_$*)" || { echo "POWER-ERROR: no window for run $*"; exit 1; }
	@tclsh scripts/power/activity.tcl $< $* $(power_window_$*) pfu_tb.dut $@

$(POWER_DIR)/runs/%.power: $(POWER_DIR)/runs/%.saif $(POWER_DEF) $(POWER_SPEF) scripts/power/power_run.tcl $(POWER_SCRIPTS)
	@$(POWER_ENV) POWER_DEF=$(POWER_DEF) POWER_RUN=$* POWER_SAIF=$< POWER_FIGURES=$@ \
	    POWER_ANNOTATED_MIN_PCT=$(ANNOTATED_MIN_PCT) \
	    $(POWER_RUN_OPENROAD) -log $(@D)/$*.power.log scripts/power/power_run.tcl > /dev/null 2>&1 \
	    || { grep -h "POWER-ERROR\|^Error" $(@D)/$*.power.log; rm -f $@; exit 1; }
	@grep -h "^power:" $(@D)/$*.power.log

.PRECIOUS: $(POWER_DIR)/runs/%.saif $(POWER_DIR)/runs/%.power

power-activity: $(addprefix $(POWER_DIR)/runs/,$(addsuffix .saif,$(POWER_RUNS)))

power-ratios: $(addprefix $(POWER_DIR)/runs/,$(addsuffix .power,$(POWER_RUNS)))
	@tclsh scripts/power/power_ratios.tcl $(POWER_DIR)/runs $(IDLE_MAX_PCT) $(PARTIAL_MAX_PCT) $(POWER_SIGNOFF_REPORT)

# BREAKDOWN BY UNIT AND CLASS
# Reads the SAIF files that power-activity wrote and does not make them, so a
# missing run fails here instead of starting the gate-level bench.
POWER_BREAKDOWN_RUNS ?= $(POWER_RUNS)
POWER_SAIF_DIR      ?= $(POWER_DIR)/runs
POWER_BREAKDOWN_DIR ?= $(POWER_DIR)/breakdown
power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	@$(POWER_ENV) POWER_DEF=$(POWER_DEF) POWER_RUNS="$(POWER_BREAKDOWN_RUNS)" POWER_SAIF_DIR=$(POWER_SAIF_DIR) \
	    POWER_BREAKDOWN=$(POWER_BREAKDOWN_DIR)/breakdown.tsv \
	    $(POWER_RUN_OPENROAD) -log $(POWER_BREAKDOWN_DIR)/breakdown.log scripts/power/power_breakdown.tcl \
	    > $(POWER_BREAKDOWN_DIR)/breakdown.out 2>&1; \
	    status=$$?; grep -h "^breakdown:\|POWER-ERROR\|^Error" $(POWER_BREAKDOWN_DIR)/breakdown.out; \
	    if [ $$status -eq 0 ]; then grep -v '^#' $(POWER_BREAKDOWN_DIR)/breakdown.tsv | column -t -s "$$(printf '\t')"; fi; \
	    exit $$status

# ESTIMATE
# A layout read with the activity of another run on the same netlist, which
# ranks layout trials without a bench run of their own.
POWER_ESTIMATE_SAIF ?= $(POWER_DIR)/runs/workload.saif
power-estimate:
	@mkdir -p $(POWER_DIR)
	@$(POWER_ENV) POWER_DEF=$(POWER_DEF) POWER_SAIF=$(POWER_ESTIMATE_SAIF) \
	    $(POWER_RUN_OPENROAD) -log $(POWER_DIR)/estimate.log scripts/power/power_estimate.tcl > /dev/null 2>&1; \
	    status=$$?; grep -h "^estimate:\|POWER-ERROR\|^Error" $(POWER_DIR)/estimate.log; exit $$status

# IR DROP
ir-map: $(POWER_DIR)/runs/workload.saif $(POWER_DEF) $(POWER_SOURCES)
	@mkdir -p $(POWER_DIR)/ir
	@$(POWER_ENV) POWER_DEF=$(POWER_DEF) POWER_SAIF=$< POWER_IR_DIR=$(POWER_DIR)/ir \
	    POWER_IR_SCALE=$(IR_SCALE) POWER_IR_MAX_PCT=$(IR_MAX_PCT) POWER_SUPPLY_V=$(POWER_SUPPLY_V) \
	    POWER_SOURCES=$(POWER_SOURCES) POWER_MACRO_MW="$(IR_MACRO_MW)" \
	    $(POWER_RUN_OPENROAD) -log $(POWER_DIR)/ir/ir.log scripts/power/ir_map.tcl > /dev/null 2>&1; \
	    status=$$?; grep -h "^ir:\|FAIL\|PASS\|POWER-ERROR\|^Error" $(POWER_DIR)/ir/ir.log; \
	    if [ -f $(POWER_DIR)/ir/ir_map.svg ]; then \
	        magick $(POWER_DIR)/ir/ir_map.svg -colors 64 $(POWER_DIR)/ir/pfu_ir_map.png || exit 1; \
	        echo "ir: map in $(POWER_DIR)/ir/pfu_ir_map.png"; \
	    fi; exit $$status

# BAD INPUTS
# Every check must be seen to fail: each case in tests/cases/power_bad_inputs.tcl
# runs a script on a fixture and passes only if it fails with the expected words.
power-bad-inputs:
	@mkdir -p $(POWER_DIR)/bad_inputs
	@$(POWER_ENV) POWER_DEF=$(POWER_DEF) POWER_RUN_OPENROAD="$(POWER_RUN_OPENROAD)" \
	    POWER_CASE_DIR=$(POWER_DIR)/bad_inputs tclsh scripts/power/expect_failure.tcl tests/cases/power_bad_inputs.tcl

power-clean:
	rm -rf $(POWER_DIR)
