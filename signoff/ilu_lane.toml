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

[[mode]]
name = "capture"
sdc = ["constraints/ilu_lane_capture.sdc"]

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
modes = ["shift", "capture"]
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
scheme = "other"
modes = ["capture"]
from = ["rst_n"]
reason = "in capture scan_mode bypasses every reset synchronizer, so rst_n reaches the registers' resets directly; the tester changes the resets only while scan_clk is stopped, and the capture constraints bound them to one scan_clk period"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset, released through the lane's own synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "bcast_last", "bcast_data[42]", "bcast_data[43]", "bcast_data[44]", "bcast_data[45]",
  "bcast_data[46]", "bcast_data[47]", "bcast_data[48]", "bcast_data[49]", "bcast_data[60]",
  "bcast_data[61]", "bcast_data[62]", "bcast_data[63]", "bcast_data[106]", "bcast_data[107]",
  "bcast_data[108]", "bcast_data[109]", "bcast_data[110]", "bcast_data[111]", "bcast_data[112]",
  "bcast_data[113]", "bcast_data[114]", "bcast_data[115]", "bcast_data[116]", "bcast_data[117]",
  "bcast_data[118]", "bcast_data[119]", "bcast_data[120]", "bcast_data[121]", "bcast_data[122]",
  "bcast_data[123]", "bcast_data[124]", "bcast_data[125]", "bcast_data[126]", "bcast_data[127]",
  "cfg_lane_id[0]", "cfg_lane_id[1]", "fetch_rsp_data[42]", "fetch_rsp_data[43]",
  "fetch_rsp_data[44]", "fetch_rsp_data[45]", "fetch_rsp_data[46]", "fetch_rsp_data[47]",
  "fetch_rsp_data[48]", "fetch_rsp_data[49]", "fetch_rsp_data[60]", "fetch_rsp_data[61]",
  "fetch_rsp_data[62]", "fetch_rsp_data[63]", "fetch_rsp_data[106]", "fetch_rsp_data[107]",
  "fetch_rsp_data[108]", "fetch_rsp_data[109]", "fetch_rsp_data[110]", "fetch_rsp_data[111]",
  "fetch_rsp_data[112]", "fetch_rsp_data[113]", "fetch_rsp_data[114]", "fetch_rsp_data[115]",
  "fetch_rsp_data[116]", "fetch_rsp_data[117]", "fetch_rsp_data[118]", "fetch_rsp_data[119]",
  "fetch_rsp_data[120]", "fetch_rsp_data[121]", "fetch_rsp_data[122]", "fetch_rsp_data[123]",
  "fetch_rsp_data[124]", "fetch_rsp_data[125]", "fetch_rsp_data[126]", "fetch_rsp_data[127]"
]
reason = "a lane reads column bits 9:0 and no end-of-row bit of a pivot's entries, and none of the header's entry count and error code, which only dispatch uses; a broadcast ends by its count, not by bcast_last; a lane's stripe follows from the row indices, so cfg_lane_id is only a strap for integration"

[[allow]]
what = "unread_input"
names = [
  "row_data[49]", "row_data[50]", "row_data[51]", "row_data[52]", "row_data[53]", "row_data[54]",
  "row_data[55]", "row_data[56]", "row_data[57]", "row_data[58]", "row_data[59]", "row_data[60]",
  "row_data[61]", "row_data[62]", "row_data[63]"
]
reason = "bits 63:49 of a row entry are zero in the row format, and the lane stores the entry's hint in bit 49 of the register-file word instead"
