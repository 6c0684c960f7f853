# LAYOUT FLOW
# PNR comes from the tools include.
FLOW_RESULTS     ?= build/flow
FLOW_NETLIST     ?= build/synth/pfu.v
FLOW_SDC         ?= constraints/pfu_func.sdc
FLOW_CONSTRAINTS ?= $(FLOW_SDC) $(wildcard constraints/*.tcl)
FLOW_PLATFORM    ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS     := 4
OPENROAD         ?= openroad

FLOW_STAGES := 1_floorplan 2_pins 3_macros 4_taps 5_grid 6_scan 7_place 8_detail 9_groute
FLOW_COMMON := flow/settings.tcl flow/common.tcl

flow_script_1_floorplan := flow/floorplan.tcl
flow_script_2_pins      := flow/pins.tcl
flow_script_3_macros    := flow/macros.tcl
flow_script_4_taps      := flow/taps.tcl
flow_script_5_grid      := flow/grid.tcl
flow_script_6_scan      := flow/scan_swap.tcl
flow_script_7_place     := flow/place.tcl
flow_script_8_detail    := flow/detail.tcl
flow_script_9_groute    := flow/groute.tcl

flow_inputs_1_floorplan := $(FLOW_NETLIST)
flow_inputs_2_pins      := flow/pfu.pins
flow_inputs_6_scan      := flow/scan_common.tcl
flow_inputs_7_place     := $(FLOW_CONSTRAINTS) flow/scan_stitch.tcl flow/scan_common.tcl
flow_inputs_8_detail    := $(FLOW_CONSTRAINTS)
flow_inputs_9_groute    := $(FLOW_CONSTRAINTS)

flow_last :=
$(foreach stage,$(FLOW_STAGES),$(eval flow_before_$(stage) := $(flow_last))$(eval flow_last := $(stage)))

FLOW_ENV = FLOW_RESULTS=$(FLOW_RESULTS) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
           FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS)
FLOW_RUN = $(FLOW_ENV) $(PNR) -no_init -exit -threads $(FLOW_THREADS)

# The log keeps the whole output; a failing step shows its last lines.
flow_run = @echo "flow: $1"; $(FLOW_RUN) -log $(FLOW_RESULTS)/$1.log $2 > /dev/null 2>&1 \
	|| { tail -n 20 $(FLOW_RESULTS)/$1.log; exit 1; }

.PHONY: flow-floorplan flow-place flow-groute flow-picture flow-sources flow-check flow-clean flow-force

flow-floorplan: $(FLOW_RESULTS)/5_grid.odb
flow-place: $(FLOW_RESULTS)/8_detail.odb
flow-groute: $(FLOW_RESULTS)/9_groute.odb
flow-picture: $(FLOW_RESULTS)/pfu_placed.png
flow-sources: $(FLOW_RESULTS)/power_sources.toml

# STAGE INPUTS
# A stage runs again when the content of its inputs changes, not their dates:
# the .sum file is rewritten only when a hash in it differs.
$(FLOW_RESULTS)/%.sum: flow-force
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools make file"; exit 1; }
	@mkdir -p $(FLOW_RESULTS)
	@sha256sum $(FLOW_COMMON) $(flow_script_$*) $(flow_inputs_$*) \
	    $(if $(flow_before_$*),$(FLOW_RESULTS)/$(flow_before_$*).odb) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define flow_stage_rule
$(FLOW_RESULTS)/$1.sum: $(if $(flow_before_$1),$(FLOW_RESULTS)/$(flow_before_$1).odb)
$(FLOW_RESULTS)/$1.odb: $(FLOW_RESULTS)/$1.sum
	$$(call flow_run,$1,$(flow_script_$1))
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage_rule,$(stage))))

# OUTPUTS
$(FLOW_RESULTS)/power_sources.toml: $(FLOW_RESULTS)/5_grid.odb flow/bumps.tcl $(FLOW_COMMON)
	$(call flow_run,bumps,flow/bumps.tcl)

$(FLOW_RESULTS)/pfu_placed.png: $(FLOW_RESULTS)/8_detail.odb flow/picture.tcl flow/settings.tcl
	@echo "flow: picture"
	@QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_PICTURE_DEF=$(FLOW_RESULTS)/8_detail.def \
	    FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=1000 \
	    $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/picture.log flow/picture.tcl > /dev/null

# FLOORPLAN AND SCAN CHECK
# Holds the settings, the floorplan and the placed design to the targets.
FLOW_CHECKED ?= 8_detail
FLOW_CHECKED_DEF ?= $(FLOW_RESULTS)/$(FLOW_CHECKED).def
flow-check: $(FLOW_RESULTS)/$(FLOW_CHECKED).odb
	@FLOW_CHECK=floorplan FLOW_CHECK_DEF=$(FLOW_RESULTS)/1_floorplan.def \
	    $(FLOW_RUN) -log $(FLOW_RESULTS)/check_floorplan.log flow/check.tcl > /dev/null 2>&1; \
	    status=$$?; grep "^check\|^CHECK\|^Error" $(FLOW_RESULTS)/check_floorplan.log; exit $$status
	@FLOW_CHECK=placed FLOW_CHECK_DEF=$(FLOW_CHECKED_DEF) \
	    $(FLOW_RUN) -log $(FLOW_RESULTS)/check_placed.log flow/check.tcl > /dev/null 2>&1; \
	    status=$$?; grep "^check\|^CHECK\|^Error" $(FLOW_RESULTS)/check_placed.log; exit $$status

flow-force: ;

flow-clean:
	rm -rf $(FLOW_RESULTS)
