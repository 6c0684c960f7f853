# LAYOUT FLOW
# PNR comes from the tools include.
FLOW_RESULTS     ?= build/flow
FLOW_NETLIST     ?= build/synth/pfu.v
FLOW_SDC         ?= constraints/pfu_func.sdc
FLOW_CONSTRAINTS ?= $(FLOW_SDC) $(wildcard constraints/*.tcl)
FLOW_PLATFORM    ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS     := 4
OPENROAD         ?= openroad

FLOW_STAGES := 1_floorplan 2_pins 3_macros 4_taps 5_grid 6_scan 7_place 8_detail 9_cts 10_groute \
               11_route 12_eco 13_final
FLOW_COMMON := flow/settings.tcl flow/common.tcl

flow_script_1_floorplan := flow/floorplan.tcl
flow_script_2_pins      := flow/pins.tcl
flow_script_3_macros    := flow/macros.tcl
flow_script_4_taps      := flow/taps.tcl
flow_script_5_grid      := flow/grid.tcl
flow_script_6_scan      := flow/scan_swap.tcl
flow_script_7_place     := flow/place.tcl
flow_script_8_detail    := flow/detail.tcl
flow_script_9_cts       := flow/cts.tcl
flow_script_10_groute   := flow/groute.tcl
flow_script_11_route    := flow/route.tcl
flow_script_12_eco      := flow/eco.tcl
flow_script_13_final    := flow/final.tcl

flow_inputs_1_floorplan := $(FLOW_NETLIST)
flow_inputs_2_pins      := flow/pfu.pins
flow_inputs_5_grid      := flow/channel_straps.tcl
flow_inputs_6_scan      := flow/scan_common.tcl
flow_inputs_7_place     := $(FLOW_CONSTRAINTS) flow/scan_stitch.tcl flow/scan_common.tcl
flow_inputs_8_detail    := $(FLOW_CONSTRAINTS)
flow_inputs_9_cts       := $(FLOW_CONSTRAINTS) flow/scan_common.tcl flow/scan_order.tcl
flow_inputs_10_groute   := $(FLOW_CONSTRAINTS)
flow_inputs_11_route    := $(FLOW_CONSTRAINTS)
flow_inputs_12_eco      := $(FLOW_CONSTRAINTS)
flow_inputs_13_final    := $(FLOW_CONSTRAINTS) flow/spares.tcl flow/spares.plan

flow_last :=
$(foreach stage,$(FLOW_STAGES),$(eval flow_before_$(stage) := $(flow_last))$(eval flow_last := $(stage)))

FLOW_ENV = FLOW_RESULTS=$(FLOW_RESULTS) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
           FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS)
FLOW_RUN = $(FLOW_ENV) $(PNR) -no_init -exit -threads $(FLOW_THREADS)

# The log keeps the whole output; a failing step shows its last lines. Each
# step's wall time goes to times.txt.
flow_run = @echo "flow: $1"; start=$$(date +%s); \
	$(FLOW_RUN) -log $(FLOW_RESULTS)/$1.log $2 > /dev/null 2>&1 || { tail -n 20 $(FLOW_RESULTS)/$1.log; exit 1; }; \
	echo "$1 $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_RESULTS)/times.txt

.PHONY: flow-sources-check flow-slack flow-bist-select flow-floorplan flow-place flow-cts flow-groute flow-route flow-eco flow-final flow-gds flow-views \
        flow-picture flow-sources flow-check flow-clean flow-force

flow-floorplan: $(FLOW_RESULTS)/5_grid.odb
flow-place: $(FLOW_RESULTS)/8_detail.odb
flow-cts: $(FLOW_RESULTS)/9_cts.odb
flow-groute: $(FLOW_RESULTS)/10_groute.odb
flow-route: $(FLOW_RESULTS)/11_route.odb
flow-eco: $(FLOW_RESULTS)/12_eco.odb
flow-final: $(FLOW_RESULTS)/13_final.odb
flow-gds: $(FLOW_RESULTS)/pfu.gds
flow-picture: $(FLOW_RESULTS)/pfu_placed.png $(FLOW_RESULTS)/pfu_routed.png $(FLOW_RESULTS)/pfu_floorplan.png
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

# The netlist is built by synthesis first, when the RTL has changed.
$(FLOW_RESULTS)/1_floorplan.sum: $(FLOW_NETLIST)

# OUTPUTS
$(FLOW_RESULTS)/power_sources.toml: $(FLOW_RESULTS)/5_grid.odb flow/bumps.tcl $(FLOW_COMMON)
	$(call flow_run,bumps,flow/bumps.tcl)

$(FLOW_RESULTS)/pfu_placed.png: $(FLOW_RESULTS)/8_detail.odb flow/picture.tcl flow/settings.tcl
	@echo "flow: picture"
	@QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_PICTURE_DEF=$(FLOW_RESULTS)/8_detail.def \
	    FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=1000 FLOW_PICTURE_HIDDEN="M1 M2 M3 M4 V1 V2 V3 V4 V5 V6 V7 V8 V9" \
	    $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/picture.log flow/picture.tcl > /dev/null

$(FLOW_RESULTS)/pfu_routed.png: $(FLOW_RESULTS)/pfu_final.def flow/picture.tcl flow/settings.tcl
	@echo "flow: routed picture"
	@QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_PICTURE_DEF=$(FLOW_RESULTS)/pfu_final.def \
	    FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=640 FLOW_PICTURE_HIDDEN="M1 V1 M8 V8 M9" \
	    $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/picture_routed.log flow/picture.tcl > /dev/null

# The floorplan picture needs the GUI's highlights, so it runs with -gui. It is
# drawn from the DEF written beside the final database.
$(FLOW_RESULTS)/pfu_floorplan.png: $(FLOW_RESULTS)/13_final.odb $(FLOW_RESULTS)/pfu_final.def \
                                   flow/floorplan_picture.tcl flow/settings.tcl
	@echo "flow: floorplan picture"
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_PICTURE_DEF=$(FLOW_RESULTS)/pfu_final.def \
	    FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=800 \
	    $(OPENROAD) -gui -no_init -exit -threads $(FLOW_THREADS) -log $(FLOW_RESULTS)/picture_floorplan.log \
	    flow/floorplan_picture.tcl > /dev/null 2>&1 || { tail -n 20 $(FLOW_RESULTS)/picture_floorplan.log; exit 1; }
	@test -s $@
	@grep "^picture:" $(FLOW_RESULTS)/picture_floorplan.log

# FINAL DEF
$(FLOW_RESULTS)/pfu_final.def $(FLOW_RESULTS)/pfu.spef: $(FLOW_RESULTS)/13_final.odb
	@test -f $@

# GDS
# The SRAM abstracts have no drawn layout and stay empty in the stream.
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef \
            $(FLOW_PLATFORM)/lef/fakeram7_64x21.lef
FLOW_CELL_GDS = $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
FLOW_GDS_ALLOW_EMPTY ?= ^fake
KLAYOUT ?= klayout

# flow_gds streams DEF $1 to GDS $2 in folder $3.
flow_gds = @echo "flow: gds $2"; start=$$(date +%s); \
	FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_GDS_DEF=$1 FLOW_GDS=$2 FLOW_GDS_LEFS="$(FLOW_LEFS)" \
	    FLOW_GDS_CELLS="$(FLOW_CELL_GDS)" FLOW_GDS_ALLOW_EMPTY='$(FLOW_GDS_ALLOW_EMPTY)' \
	    $(KLAYOUT) -zz -r flow/gds.py > $3/gds.log 2>&1 || { tail -n 20 $3/gds.log; rm -f $2; exit 1; }; \
	test -s $2 || { echo "flow: no GDS written"; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee -a $3/times.txt

$(FLOW_RESULTS)/pfu.gds: $(FLOW_RESULTS)/pfu_final.def flow/gds.py
	$(call flow_gds,$<,$@,$(FLOW_RESULTS))

# HAND-OFF VIEWS
# The database, DEF, GDS, abstract LEF, netlists for simulation and for LVS,
# SPEF, one SDC a mode, Liberty for each corner and the pin-order file. The
# platform's extraction rules hold one corner, so one SPEF serves all three.
# Each timing model is written in a session with its corner alone.
FLOW_VIEWS := $(FLOW_RESULTS)/views
FLOW_VIEW_CORNERS := slow typical fast
FLOW_VIEW_MODES := func shift mbist
FLOW_VIEW_FILES := $(addprefix $(FLOW_VIEWS)/,pfu.odb pfu.def pfu.gds pfu.lef pfu.v pfu_lvs.v pfu.spef pfu.pins) \
                   $(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_VIEWS)/pfu_$(corner).lib) \
                   $(foreach mode,$(FLOW_VIEW_MODES),$(FLOW_VIEWS)/pfu_$(mode).sdc)
flow-views: $(FLOW_VIEW_FILES)
	@ls $(FLOW_VIEWS)

flow_view = @mkdir -p $(FLOW_VIEWS); echo "flow: view $1 $2$3"; \
	FLOW_VIEW=$1 FLOW_VIEW_CORNER=$2 FLOW_VIEW_MODE=$3 $(FLOW_RUN) -log $(FLOW_VIEWS)/$1$2$3.log flow/views.tcl > /dev/null 2>&1 \
	|| { tail -n 20 $(FLOW_VIEWS)/$1$2$3.log; exit 1; }
flow_view_copy = @mkdir -p $(FLOW_VIEWS); cp $< $@

$(FLOW_VIEWS)/pfu.odb: $(FLOW_RESULTS)/13_final.odb
	$(flow_view_copy)

$(FLOW_VIEWS)/pfu.def: $(FLOW_RESULTS)/pfu_final.def
	$(flow_view_copy)

$(FLOW_VIEWS)/pfu.gds: $(FLOW_RESULTS)/pfu.gds
	$(flow_view_copy)

$(FLOW_VIEWS)/pfu.spef: $(FLOW_RESULTS)/pfu.spef
	$(flow_view_copy)

$(FLOW_VIEWS)/pfu.pins: flow/pfu.pins
	$(flow_view_copy)

$(FLOW_VIEWS)/pfu.lef: $(FLOW_RESULTS)/13_final.odb flow/views.tcl
	$(call flow_view,abstract)

$(FLOW_VIEWS)/pfu.v $(FLOW_VIEWS)/pfu_lvs.v &: $(FLOW_RESULTS)/13_final.odb flow/views.tcl
	$(call flow_view,netlist)

$(FLOW_VIEWS)/pfu_%.sdc: $(FLOW_RESULTS)/13_final.odb $(FLOW_RESULTS)/pfu.spef flow/views.tcl \
                         $(wildcard constraints/*.sdc constraints/*.tcl)
	$(call flow_view,sdc,,$*)

# The timing models read copies of the constraints without set_driving_cell.
$(FLOW_VIEWS)/constraints.stamp: $(FLOW_CONSTRAINTS)
	@mkdir -p $(FLOW_VIEWS)/constraints
	@for file in $(FLOW_CONSTRAINTS); do grep -v '^[[:space:]]*set_driving_cell' $$file > $(FLOW_VIEWS)/$$file; done
	@touch $@

$(FLOW_VIEWS)/pfu_%.lib: $(FLOW_RESULTS)/13_final.odb $(FLOW_RESULTS)/pfu.spef $(FLOW_VIEWS)/constraints.stamp flow/views.tcl
	$(call flow_view,liberty,$*)

# VIEW CHECKS
# Each view is read back as the chip team will read it, and each check must
# also fail on its bad input in tests/cases/views_*.
STA ?= sta
YOSYS ?= yosys
VIEWS_CHECK_DIR ?= $(FLOW_RESULTS)/views_check
.PHONY: views-check
views-check: $(FLOW_VIEW_FILES)
	@PNR=$(PNR) OPENROAD=$(OPENROAD) STA=$(STA) KLAYOUT=$(KLAYOUT) YOSYS=$(YOSYS) FLOW_PLATFORM=$(FLOW_PLATFORM) \
	    scripts/views/check.sh $(FLOW_VIEWS) $(VIEWS_CHECK_DIR) $(RTL_FILES)

# GLOBAL ROUTE TRIAL
# Routes the saved 10_groute design again with one change to the router's
# capacity (flow/groute_trial.tcl names the variables), for trials that leave
# the flow's results alone: make flow-groute-trial TRIAL=NAME TRIAL_RESERVES="M6 0.0"
TRIAL ?= trial
TRIAL_VARS := $(foreach v,TRIAL_RESERVES TRIAL_MACRO_REGION TRIAL_M6_STRIPES TRIAL_ROUNDS,$(if $($(v)),$(v)="$($(v))"))
.PHONY: flow-groute-trial
flow-groute-trial: $(FLOW_RESULTS)/10_groute.odb
	@mkdir -p $(FLOW_RESULTS)/trials/$(TRIAL)
	@$(TRIAL_VARS) TRIAL_OUT=$(FLOW_RESULTS)/trials/$(TRIAL) $(FLOW_RUN) -log $(FLOW_RESULTS)/trials/$(TRIAL)/groute.log \
	    flow/groute_trial.tcl > /dev/null 2>&1 || { tail -n 20 $(FLOW_RESULTS)/trials/$(TRIAL)/groute.log; exit 1; }
	@grep -h "^trial:\|Overflow: \|^Total " $(FLOW_RESULTS)/trials/$(TRIAL)/groute.log | tail -n 4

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

# FEED POINTS
# The sign-off configuration carries a copy of the feed points that
# flow/bumps.tcl writes for the present grid, and must match it. The fault
# case, with one point moved, must fail.
FLOW_SOURCES_CONFIG ?= signoff/pfu.toml
flow-sources-check: $(FLOW_RESULTS)/power_sources.toml
	flow/sources.sh $< $(FLOW_SOURCES_CONFIG)
	@if flow/sources.sh $< tests/cases/power_sources_moved.toml > /dev/null; then \
	    echo "sources: the moved-point case passed"; exit 1; else echo "sources: the moved-point case fails as it must"; fi

# SLACK GATE
# The final stage's setup and hold must not be negative unless sign-off's
# pending list carries slack; the fault case must fail.
flow-slack: $(FLOW_RESULTS)/13_final.odb
	flow/slack.sh $(FLOW_RESULTS)/13_final.timing.rpt
	@if flow/slack.sh tests/cases/slack_negative.rpt /dev/null > /dev/null; then \
	    echo "slack: the negative case passed"; exit 1; else echo "slack: the negative case fails as it must"; fi

# BIST SELECT TIMING
# In the mbist mode every macro must be timed from its port's select flop,
# whose rise meets the first March write, with no negative slack at either
# corner. The mode as it was with the select held constant must fail.
BIST_SELECT_RUN = $(FLOW_ENV) FLOW_SDC=constraints/pfu_mbist.sdc $(PNR) -no_init -exit -threads $(FLOW_THREADS)
flow-bist-select: $(FLOW_RESULTS)/13_final.odb
	@$(BIST_SELECT_RUN) -log $(FLOW_RESULTS)/bist_select.log flow/bist_select.tcl > /dev/null 2>&1; \
	    status=$$?; grep -h "^setup\|^hold\|^bist select\|FLOW-ERROR" $(FLOW_RESULTS)/bist_select.log; [ $$status -eq 0 ] || exit 1
	@if BIST_SELECT_EXTRA_SDC=tests/cases/bist_select_held.sdc $(BIST_SELECT_RUN) -log $(FLOW_RESULTS)/bist_select_held.log flow/bist_select.tcl > /dev/null 2>&1; then \
	    echo "bist select: the held-select case passed"; exit 1; else echo "bist select: the held-select case fails as it must"; fi

# SPARE CELLS
# The spares at the final DEF against flow/spares.plan and against the places
# and pins that the final stage wrote when it placed them. The bad copy has
# one spare removed, one moved, one taken into use and one input left on no
# net, and must fail on all four.
SPARES_CHECK = python3 scripts/spares_check.py flow/spares.plan
SPARES_BAD = -e '/^    - spare_n1_06_xor2 /d' \
             -e 's/^\(    - spare_s2_12_flop SDFHx1_ASAP7_75t_L + FIXED ( \)[0-9]*/\1108/' \
             -e 's/^\(    - _000002_ \)/\1( spare_s0_00_inv Y ) /' \
             -e 's/( spare_csr_1_buf2 A ) //'
.PHONY: flow-spares
flow-spares: $(FLOW_RESULTS)/13_final.odb
	$(SPARES_CHECK) $(FLOW_RESULTS)/pfu_final.def $(FLOW_RESULTS)/spares_placed.txt --table $(FLOW_RESULTS)/spares_counts.txt
	@sed $(SPARES_BAD) $(FLOW_RESULTS)/pfu_final.def > $(FLOW_RESULTS)/spares_bad.def
	@if $(SPARES_CHECK) $(FLOW_RESULTS)/spares_bad.def $(FLOW_RESULTS)/spares_placed.txt > $(FLOW_RESULTS)/spares_bad.log; then \
	    echo "spares: the bad copy passed"; exit 1; fi; \
	faults=$$(grep -c "^SPARES FAIL" $(FLOW_RESULTS)/spares_bad.log); \
	if [ "$$faults" -ne 4 ]; then echo "spares: the bad copy gave $$faults faults, not 4"; cat $(FLOW_RESULTS)/spares_bad.log; exit 1; fi; \
	grep "^SPARES FAIL" $(FLOW_RESULTS)/spares_bad.log; echo "spares: the bad copy fails on all four faults as it must"; \
	rm -f $(FLOW_RESULTS)/spares_bad.def

# METAL-ONLY ECO
# make flow-eco ECO=NAME applies flow/eco/NAME.patch to the final database
# (flow/eco_patch.tcl) and writes $(FLOW_RESULTS)/eco/NAME: 14_patch.odb,
# pfu_final.def, pfu.spef, pfu.gds and the reports, beside a copy of the base's
# final DEF. flow-eco-check then holds the result to the plan (the patch's
# spares in use, the rest as placed) and lists the layers that changed;
# flow-eco-signoff runs sign-off on it with a scratch configuration that adds
# [frozen] against the base.
ECO ?= rehearsal
ECO_PATCH = flow/eco/$(ECO).patch
ECO_RESULTS = $(FLOW_RESULTS)/eco/$(ECO)
ECO_CHECKS ?= frozen,equiv,lvs,drc,routing,antenna,slack,electrical,structure,placement
ECO_SIGNOFF_JOBS ?= 4
.PHONY: flow-eco flow-eco-check flow-eco-signoff
flow-eco: $(ECO_RESULTS)/pfu.gds

$(ECO_RESULTS)/14_patch.odb: $(FLOW_RESULTS)/13_final.odb $(FLOW_RESULTS)/pfu_final.def $(ECO_PATCH) flow/eco_patch.tcl $(FLOW_COMMON)
	@rm -rf $(ECO_RESULTS); mkdir -p $(ECO_RESULTS)
	@cp $(FLOW_RESULTS)/pfu_final.def $(ECO_RESULTS)/base_final.def
	@cp $(FLOW_RESULTS)/spares_placed.txt $(ECO_RESULTS)/base_spares_placed.txt
	@echo "flow: eco $(ECO)"; start=$$(date +%s); \
	FLOW_RESULTS=$(ECO_RESULTS) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_PLATFORM=$(FLOW_PLATFORM) \
	    FLOW_THREADS=$(FLOW_THREADS) ECO_BASE=$(FLOW_RESULTS)/13_final.odb ECO_PATCH=$(ECO_PATCH) \
	    $(PNR) -no_init -exit -threads $(FLOW_THREADS) -log $(ECO_RESULTS)/14_patch.log flow/eco_patch.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(ECO_RESULTS)/14_patch.log; exit 1; }; \
	echo "14_patch $$(( $$(date +%s) - start )) s" | tee -a $(ECO_RESULTS)/times.txt
	@grep "^eco: " $(ECO_RESULTS)/14_patch.log

$(ECO_RESULTS)/pfu_final.def: $(ECO_RESULTS)/14_patch.odb
	@test -f $@

$(ECO_RESULTS)/pfu.gds: $(ECO_RESULTS)/pfu_final.def flow/gds.py
	$(call flow_gds,$<,$@,$(ECO_RESULTS))

flow-eco-check: $(ECO_RESULTS)/pfu.gds
	$(SPARES_CHECK) $(ECO_RESULTS)/pfu_final.def $(ECO_RESULTS)/base_spares_placed.txt \
	    --in-use $$(grep -o '\bspare_[A-Za-z0-9_]*' $(ECO_PATCH) | grep -v '_\(hi\|lo\)$$' | sort -u) \
	    --table $(ECO_RESULTS)/spares_counts.txt
	python3 scripts/def_layer_diff.py $(ECO_RESULTS)/base_final.def $(ECO_RESULTS)/pfu_final.def --table $(ECO_RESULTS)/layers.txt
	@if python3 scripts/def_layer_diff.py $(FLOW_RESULTS)/12_eco.def $(ECO_RESULTS)/pfu_final.def > $(ECO_RESULTS)/layers_bad.log; then \
	    echo "eco: the layer comparison passed a layout without fill"; exit 1; fi; \
	grep -q "^DIFF FAIL: the components differ" $(ECO_RESULTS)/layers_bad.log || { cat $(ECO_RESULTS)/layers_bad.log; exit 1; }; \
	echo "eco: the layer comparison fails on the layout without fill as it must"
	@rm -rf $(ECO_RESULTS)/bad; mkdir -p $(ECO_RESULTS)/bad; \
	if FLOW_RESULTS=$(ECO_RESULTS)/bad FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_PLATFORM=$(FLOW_PLATFORM) \
	    FLOW_THREADS=$(FLOW_THREADS) ECO_BASE=$(FLOW_RESULTS)/13_final.odb ECO_PATCH=tests/cases/eco_bad.patch \
	    $(PNR) -no_init -exit -threads $(FLOW_THREADS) -log $(ECO_RESULTS)/bad/14_patch.log flow/eco_patch.tcl \
	    > $(ECO_RESULTS)/bad/14_patch.out 2>&1; then \
	    echo "eco: the stage took the bad patch"; exit 1; fi; \
	grep -q "FLOW-ERROR: tests/cases/eco_bad.patch line 4: no cell no_such_cell" $(ECO_RESULTS)/bad/14_patch.out \
	    || { tail -n 5 $(ECO_RESULTS)/bad/14_patch.out; exit 1; }; \
	test ! -e $(ECO_RESULTS)/bad/14_patch.odb || { echo "eco: the bad patch left a database"; exit 1; }; \
	echo "eco: the stage refuses the bad patch as it must"

$(ECO_RESULTS)/pfu_eco.toml: signoff/pfu.toml $(ECO_RESULTS)/14_patch.odb
	@sed -e 's|^def = .*|def = "$(ECO_RESULTS)/pfu_final.def"|' -e 's|^gds = .*|gds = "$(ECO_RESULTS)/pfu.gds"|' $< > $@
	@printf '\n# Metal-only patch $(ECO) against its base, written by flow/flow.mk\n[frozen]\nstart = "%s"\nkeep = ["base_layers", "pins", "pin_order", "outline"]\n' \
	    $(ECO_RESULTS)/base_final.def >> $@
	@grep -q '^def = "$(ECO_RESULTS)/pfu_final.def"' $@ && grep -q '^gds = "$(ECO_RESULTS)/pfu.gds"' $@ \
	    || { echo "flow: the scratch configuration does not name the patched layout"; exit 1; }

flow-eco-signoff: $(ECO_RESULTS)/pfu.gds $(ECO_RESULTS)/pfu_eco.toml
	signoff run $(ECO_RESULTS)/pfu_eco.toml -j $(ECO_SIGNOFF_JOBS) --only $(ECO_CHECKS) --out $(SIGNOFF_OUT)/eco_$(ECO)
