include = "signoff/pfu.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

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
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode passes both reset pins straight through the synchronizers, and the tester holds them high while it shifts"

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

# POWER
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
