include = "signoff/ilu_lane.limits.toml"
design = "designs/ilu_lane.json"

[files]
synth = "build/ilu_lane/synth.v"
def = "build/ilu_lane/final.def"
gds = "build/ilu_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilu_lane_shift.sdc"]

# PORT BUDGETS
# Derived from the top's timing in the constraints document, section "Timing budgets".
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The bench runs the whole engine, PLL included.
[[macro]]
name = "core_pll"
lef = "views/core_pll.lef"
lib = { slow = "views/core_pll_ss.lib", typical = "views/core_pll_tt.lib", fast = "views/core_pll_ff.lib" }
model = ["tb/models/core_pll_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in and the chains stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset, released through the lane's own synchronizer"
