kind = "block"
kit = "asap7"
cells = 57000                         # planned size at POOL_ENTRIES 7, corrected at trial synthesis
                                      # from the first estimate of 80,000

[limits]
ir_drop_pct = 2.4                     # 3% at 1.25 times full-load power, taken at 1.0 times

[routing]
top_layer = "M7"                      # M8 and M9 carry power only
top_supply_layer = "M9"

# No [power] macro_mw: sign-off adds it to each macro's Liberty power, which already
# counts about 7.2 mW a register file at full load. The specification's SRAM estimates
# (1.1 mW a register file, 0.4 mW a table macro) are each macro's whole power, so adding
# them would count the SRAMs twice. Sign-off's drop is therefore taken at the Liberty's
# SRAM power, above the estimates.

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 1.33334
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# PORT BUDGETS
[[timing.port]]
name = "l*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "fab_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "bench_line_rate_pct"        # FIGURE line_rate_pct of the workload run
min = 99.5

# OUTLINE
[[goal]]
figure = "die_area_um2"               # the outline at 56% starting utilization of the frozen netlist
max = 26700
