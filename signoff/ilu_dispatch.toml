include = "signoff/ilu_dispatch.limits.toml"
design = "designs/ilu_dispatch.json"

[files]
synth = "build/ilu_dispatch/synth.v"
def = "build/ilu_dispatch/final.def"
gds = "build/ilu_dispatch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilu_dispatch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilu_dispatch_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ilu_dispatch_capture.sdc"]

# PORT BUDGETS
# Derived from the top's timing in the constraints document, section "Timing budgets".
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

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
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The bench runs the whole engine, lanes and PLL included.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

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
reason = "asynchronous reset, released through the synchronizer of dispatch"

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
  "row0_data[49]", "row0_data[50]", "row0_data[51]", "row0_data[52]", "row0_data[53]",
  "row0_data[54]", "row0_data[55]", "row0_data[56]", "row0_data[57]", "row0_data[58]",
  "row0_data[59]", "row0_data[60]", "row0_data[61]", "row0_data[62]", "row0_data[63]",
  "row1_data[49]", "row1_data[50]", "row1_data[51]", "row1_data[52]", "row1_data[53]",
  "row1_data[54]", "row1_data[55]", "row1_data[56]", "row1_data[57]", "row1_data[58]",
  "row1_data[59]", "row1_data[60]", "row1_data[61]", "row1_data[62]", "row1_data[63]",
  "row2_data[49]", "row2_data[50]", "row2_data[51]", "row2_data[52]", "row2_data[53]",
  "row2_data[54]", "row2_data[55]", "row2_data[56]", "row2_data[57]", "row2_data[58]",
  "row2_data[59]", "row2_data[60]", "row2_data[61]", "row2_data[62]", "row2_data[63]",
  "row3_data[49]", "row3_data[50]", "row3_data[51]", "row3_data[52]", "row3_data[53]",
  "row3_data[54]", "row3_data[55]", "row3_data[56]", "row3_data[57]", "row3_data[58]",
  "row3_data[59]", "row3_data[60]", "row3_data[61]", "row3_data[62]", "row3_data[63]"
]
reason = "bits 63:49 of an entry and of a trailer word carry nothing by the entry format, so dispatch drives them zero and the top leaves them open"

[[allow]]
what = "unread_input"
names = [
  "s_axis_tdata[49]", "s_axis_tdata[50]", "s_axis_tdata[51]", "s_axis_tdata[52]",
  "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]", "s_axis_tdata[56]",
  "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]",
  "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]", "s_axis_tdata[113]",
  "s_axis_tdata[114]", "s_axis_tdata[115]", "s_axis_tdata[116]", "s_axis_tdata[117]",
  "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]",
  "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]",
  "s_axis_tdata[126]", "s_axis_tdata[127]", "s_axis_tkeep[1]", "s_axis_tkeep[2]",
  "s_axis_tkeep[3]", "s_axis_tkeep[4]", "s_axis_tkeep[5]", "s_axis_tkeep[6]", "s_axis_tkeep[7]",
  "s_axis_tkeep[9]", "s_axis_tkeep[10]", "s_axis_tkeep[11]", "s_axis_tkeep[12]",
  "s_axis_tkeep[13]", "s_axis_tkeep[14]", "s_axis_tkeep[15]"
]
reason = "bits 63:49 of each input entry are zero by the entry format, and each half of tkeep is all ones or all zeros, so bits 0 and 8 stand for their halves"
