include = "signoff/pfu.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

# The constraint audit traces from each of the 2,786 ports twice, before and after the exceptions, at about
# 1.5 s a search on the routed layout, so it needs about 140 minutes against the 60 that a tool gets by default.
patience = 4

[files]
synth = "build/synth/pfu.v"
def = "build/flow/pfu_final.def"
gds = "build/flow/pfu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfu_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pfu_mbist.sdc"]

# OTHER PORTS
# Clock, reset and test pins, and in shift every functional port, which carries nothing while
# scan_en is 1 and takes the tester's share of the period as the scan pins do.
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by location after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage_q"]
reason = "core reset synchronizer: asynchronous assertion, release after two clk edges"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.stage_q"]
reason = "AXI reset synchronizer: asynchronous assertion, release after two axi_clk edges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the core synchronizer clears asynchronously, and its test-mode bypass, which the layout keeps as synthesis built it, passes rst_n to the registers that take the synchronized reset directly (the reset pipeline, link credit capture, rx valid, slice gate enables) under the functional case analysis; they load their reset values within the reset, which lasts 16 clk cycles or more, and release is synchronous"

[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
reason = "the AXI synchronizer clears asynchronously, and its output holds the five AXI ready and valid outputs low at once; it also reaches the AXI slave's accept, request and response registers, which take it as a synchronous reset and load their reset values at the next axi_clk edge, within the reset of 8 axi_clk cycles or more; release is synchronous"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "responses are only OKAY or SLVERR, and no register has a field above bit 24"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from axi_clk flops to clk flops; it drives only a scan input"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register has a field above bit 20"

# POWER
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
# Feed points on the M9 straps under each bump's 16 um pad, as flow/bumps.tcl writes them for the
# present grid (build/flow/power_sources.toml); make flow-sources-check fails when the two differ.
sources.VDD = [["M9", 29.688, 18.000], ["M9", 29.688, 20.000], ["M9", 29.688, 22.000], ["M9", 29.688, 24.000], ["M9", 29.688, 26.000], ["M9", 29.688, 28.000], ["M9", 29.688, 30.000], ["M9", 29.688, 32.000], ["M9", 23.438, 18.000], ["M9", 23.438, 20.000], ["M9", 23.438, 22.000], ["M9", 23.438, 24.000], ["M9", 23.438, 26.000], ["M9", 23.438, 28.000], ["M9", 23.438, 30.000], ["M9", 23.438, 32.000], ["M9", 79.688, 68.000], ["M9", 79.688, 70.000], ["M9", 79.688, 72.000], ["M9", 79.688, 74.000], ["M9", 79.688, 76.000], ["M9", 79.688, 78.000], ["M9", 79.688, 80.000], ["M9", 79.688, 82.000], ["M9", 73.438, 68.000], ["M9", 73.438, 70.000], ["M9", 73.438, 72.000], ["M9", 73.438, 74.000], ["M9", 73.438, 76.000], ["M9", 73.438, 78.000], ["M9", 73.438, 80.000], ["M9", 73.438, 82.000], ["M9", 129.688, 18.000], ["M9", 129.688, 20.000], ["M9", 129.688, 22.000], ["M9", 129.688, 24.000], ["M9", 129.688, 26.000], ["M9", 129.688, 28.000], ["M9", 129.688, 30.000], ["M9", 129.688, 32.000], ["M9", 123.438, 18.000], ["M9", 123.438, 20.000], ["M9", 123.438, 22.000], ["M9", 123.438, 24.000], ["M9", 123.438, 26.000], ["M9", 123.438, 28.000], ["M9", 123.438, 30.000], ["M9", 123.438, 32.000], ["M9", 179.688, 68.000], ["M9", 179.688, 70.000], ["M9", 179.688, 72.000], ["M9", 179.688, 74.000], ["M9", 179.688, 76.000], ["M9", 179.688, 78.000], ["M9", 179.688, 80.000], ["M9", 179.688, 82.000], ["M9", 173.438, 68.000], ["M9", 173.438, 70.000], ["M9", 173.438, 72.000], ["M9", 173.438, 74.000], ["M9", 173.438, 76.000], ["M9", 173.438, 78.000], ["M9", 173.438, 80.000], ["M9", 173.438, 82.000], ["M9", 229.688, 18.000], ["M9", 229.688, 20.000], ["M9", 229.688, 22.000], ["M9", 229.688, 24.000], ["M9", 229.688, 26.000], ["M9", 229.688, 28.000], ["M9", 229.688, 30.000], ["M9", 229.688, 32.000], ["M9", 223.438, 18.000], ["M9", 223.438, 20.000], ["M9", 223.438, 22.000], ["M9", 223.438, 24.000], ["M9", 223.438, 26.000], ["M9", 223.438, 28.000], ["M9", 223.438, 30.000], ["M9", 223.438, 32.000]]
sources.VSS = [["M9", 26.563, 68.000], ["M9", 26.563, 70.000], ["M9", 26.563, 72.000], ["M9", 26.563, 74.000], ["M9", 26.563, 76.000], ["M9", 26.563, 78.000], ["M9", 26.563, 80.000], ["M9", 26.563, 82.000], ["M9", 20.313, 68.000], ["M9", 20.313, 70.000], ["M9", 20.313, 72.000], ["M9", 20.313, 74.000], ["M9", 20.313, 76.000], ["M9", 20.313, 78.000], ["M9", 20.313, 80.000], ["M9", 20.313, 82.000], ["M9", 76.563, 18.000], ["M9", 76.563, 20.000], ["M9", 76.563, 22.000], ["M9", 76.563, 24.000], ["M9", 76.563, 26.000], ["M9", 76.563, 28.000], ["M9", 76.563, 30.000], ["M9", 76.563, 32.000], ["M9", 70.313, 18.000], ["M9", 70.313, 20.000], ["M9", 70.313, 22.000], ["M9", 70.313, 24.000], ["M9", 70.313, 26.000], ["M9", 70.313, 28.000], ["M9", 70.313, 30.000], ["M9", 70.313, 32.000], ["M9", 126.563, 68.000], ["M9", 126.563, 70.000], ["M9", 126.563, 72.000], ["M9", 126.563, 74.000], ["M9", 126.563, 76.000], ["M9", 126.563, 78.000], ["M9", 126.563, 80.000], ["M9", 126.563, 82.000], ["M9", 120.313, 68.000], ["M9", 120.313, 70.000], ["M9", 120.313, 72.000], ["M9", 120.313, 74.000], ["M9", 120.313, 76.000], ["M9", 120.313, 78.000], ["M9", 120.313, 80.000], ["M9", 120.313, 82.000], ["M9", 176.563, 18.000], ["M9", 176.563, 20.000], ["M9", 176.563, 22.000], ["M9", 176.563, 24.000], ["M9", 176.563, 26.000], ["M9", 176.563, 28.000], ["M9", 176.563, 30.000], ["M9", 176.563, 32.000], ["M9", 170.313, 18.000], ["M9", 170.313, 20.000], ["M9", 170.313, 22.000], ["M9", 170.313, 24.000], ["M9", 170.313, 26.000], ["M9", 170.313, 28.000], ["M9", 170.313, 30.000], ["M9", 170.313, 32.000], ["M9", 226.563, 68.000], ["M9", 226.563, 70.000], ["M9", 226.563, 72.000], ["M9", 226.563, 74.000], ["M9", 226.563, 76.000], ["M9", 226.563, 78.000], ["M9", 226.563, 80.000], ["M9", 226.563, 82.000], ["M9", 220.313, 68.000], ["M9", 220.313, 70.000], ["M9", 220.313, 72.000], ["M9", 220.313, 74.000], ["M9", 220.313, 76.000], ["M9", 220.313, 78.000], ["M9", 220.313, 80.000], ["M9", 220.313, 82.000]]
