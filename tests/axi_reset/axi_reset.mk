# AXI RESET HOLD-OFF
# The AXI readies must be low at the first axi_clk edge after axi_rst_n falls.
# The run with +holdoff_model takes the readies as held off by the
# synchronizer's output and must pass, so that a failure on the design is the
# design's and not the bench's.
AXI_RESET_DIR ?= build/verif/axi_reset
AXI_RESET_FILES := rtl/pfu_reset_sync.sv rtl/pfu_axi_slave.sv tests/axi_reset/pfu_axi_reset_tb.sv

.PHONY: axi-reset-holdoff
axi-reset-holdoff:
	@mkdir -p $(AXI_RESET_DIR)
	@$(SIM) sim $(SIM_FLAGS) --top pfu_axi_reset_tb $(AXI_RESET_FILES) +holdoff_model > $(AXI_RESET_DIR)/model.log 2>&1; \
	    tail -n 1 $(AXI_RESET_DIR)/model.log | grep -q "^BENCH PASS" \
	    || { echo "axi reset: the check fails on the held-off model"; tail -n 5 $(AXI_RESET_DIR)/model.log; exit 1; }
	@echo "axi reset: the held-off model passes"
	@$(SIM) sim $(SIM_FLAGS) --top pfu_axi_reset_tb $(AXI_RESET_FILES) > $(AXI_RESET_DIR)/design.log 2>&1; \
	    grep -h "^axi reset:\|BENCH FAIL" $(AXI_RESET_DIR)/design.log; \
	    tail -n 1 $(AXI_RESET_DIR)/design.log | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $(AXI_RESET_DIR)/design.log
