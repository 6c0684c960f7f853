# MODEL CHECKING

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_BUILD := build/model

# RUNS
# Each run is a model file with some constants set. The fault runs are known
# bad variants, and pass only when the checker stops on the expected error.

MODEL_RUNS := message_ingress message_egress pipeline

model_file_message_ingress := model/pfu_message.m
model_set_message_ingress := RUN=0

model_file_message_egress := model/pfu_message.m
model_set_message_egress := RUN=1

model_file_pipeline := model/pfu_pipeline.m
model_set_pipeline :=

MODEL_FAULTS := message_fault1 message_fault2 message_fault3 message_fault4 \
                message_fault5 message_fault6 message_fault7 \
                pipeline_fault1 pipeline_fault2 pipeline_fault3 pipeline_fault4

model_file_message_fault1 := model/pfu_message.m
model_set_message_fault1 := RUN=0 FAULT=1
model_expect_message_fault1 := invariant "credits conserved" failed

model_file_message_fault2 := model/pfu_message.m
model_set_message_fault2 := RUN=0 FAULT=2
model_expect_message_fault2 := invariant "outstanding and occupied within the partition" failed

model_file_message_fault3 := model/pfu_message.m
model_set_message_fault3 := RUN=0 FAULT=3
model_expect_message_fault3 := : buffer data

model_file_message_fault4 := model/pfu_message.m
model_set_message_fault4 := RUN=1 FAULT=4
model_expect_message_fault4 := deadlock

model_file_message_fault5 := model/pfu_message.m
model_set_message_fault5 := RUN=1 FAULT=5
model_expect_message_fault5 := : message starved at the egress

model_file_message_fault6 := model/pfu_message.m
model_set_message_fault6 := RUN=1 FAULT=6
model_expect_message_fault6 := : message starved at the egress

model_file_message_fault7 := model/pfu_message.m
model_set_message_fault7 := RUN=1 FAULT=7
model_expect_message_fault7 := deadlock

model_file_pipeline_fault1 := model/pfu_pipeline.m
model_set_pipeline_fault1 := FAULT=1
model_expect_pipeline_fault1 := : request for a message in the buffer

model_file_pipeline_fault2 := model/pfu_pipeline.m
model_set_pipeline_fault2 := FAULT=2
model_expect_pipeline_fault2 := : one-beat messages granted back to back

# At four pool entries a three-beat message is never granted without its
# link credits, so this fault shows only with a larger pool.
model_file_pipeline_fault3 := model/pfu_pipeline.m
model_set_pipeline_fault3 := FAULT=3 POOL=6
model_expect_pipeline_fault3 := : tx beat without link credit

model_file_pipeline_fault4 := model/pfu_pipeline.m
model_set_pipeline_fault4 := FAULT=4
model_expect_pipeline_fault4 := invariant "pool entries accounted" failed

# RULES

.PHONY: model model-faults

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD):
	mkdir -p $@

# Each NAME=VALUE replaces the value of a constant, and a name that is not
# found stops the build.
define model_source
$(MODEL_BUILD)/$(1).m: $$(model_file_$(1)) model/model.mk | $(MODEL_BUILD)
	cp $$< $$@.tmp
	for setting in $$(model_set_$(1)); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name: " $$@.tmp || { echo "$$@: no constant $$$$name"; exit 1; }; \
	  sed -i "s/^  $$$$name: [^;]*;/  $$$$name: $$$$value;/" $$@.tmp; \
	done
	mv $$@.tmp $$@
endef

$(foreach run,$(MODEL_RUNS) $(MODEL_FAULTS),$(eval $(call model_source,$(run))))

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A clean run must end with no error inside the time limit.
$(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass): $(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.checker
	@rm -f $@
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(MODEL_BUILD)/$*.time; \
	tail -n 4 $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: time limit of $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A 3 "error trace\|violated\|not hit" $(MODEL_BUILD)/$*.log | head -n 12; \
	  echo "$*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; fi
	@echo "$*: pass in $$(cat $(MODEL_BUILD)/$*.time) s"
	@touch $@

# A fault run must stop on its own error, not on another one or the clock.
$(MODEL_FAULTS:%=$(MODEL_BUILD)/%.pass): $(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.checker
	@rm -f $@
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "$*: exit status $$status, expected 1"; exit 1; fi; \
	grep -A 2 "error trace\|violated" $(MODEL_BUILD)/$*.log | grep -F -q -- '$(model_expect_$*)' || \
	  { echo '$*: did not stop on $(model_expect_$*), see $(MODEL_BUILD)/$*.log'; exit 1; }
	@echo '$*: stopped on $(model_expect_$*) as expected'
	@touch $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker
