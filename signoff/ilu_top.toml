include = "signoff/ilu_top.limits.toml"
design = "designs/ilu_top.json"

# An early run before the partitions' typical and fast views exist points these at the slow view.
[vars]
lane_typical = "build/ilu_lane/ilu_lane_tt.lib"
lane_fast = "build/ilu_lane/ilu_lane_ff.lib"
dispatch_typical = "build/ilu_dispatch/ilu_dispatch_tt.lib"
dispatch_fast = "build/ilu_dispatch/ilu_dispatch_ff.lib"

[files]
synth = "build/ilu_top/synth.v"
def = "build/ilu_top/final.def"
gds = "build/ilu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilu_top_shift.sdc"]

# PORT BUDGETS
# Scan, clock and reset ports, and every port in shift. The constraints document derives them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# PARTITIONS
[[macro]]
name = "ilu_lane"
lef = "build/ilu_lane/ilu_lane.lef"
gds = "build/ilu_lane/final.gds"
lib = { slow = "build/ilu_lane/ilu_lane_ss.lib", typical = "$lane_typical", fast = "$lane_fast" }

[[macro]]
name = "ilu_dispatch"
lef = "build/ilu_dispatch/ilu_dispatch.lef"
gds = "build/ilu_dispatch/final.gds"
lib = { slow = "build/ilu_dispatch/ilu_dispatch_ss.lib", typical = "$dispatch_typical", fast = "$dispatch_fast" }

# MACROS
[[macro]]
name = "core_pll"
lef = "views/core_pll.lef"
lib = { slow = "views/core_pll_ss.lib", typical = "views/core_pll_tt.lib", fast = "views/core_pll_ff.lib" }
model = ["tb/models/core_pll_model.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in and the chains stitched after placement"

# CROSSINGS
# The core reset enters each partition at its rst_n pin, where the partition's own synchronizer
# takes it; that crossing is checked at the partition's level.
[[crossing]]
scheme = "other"
from = ["rst_n", "u_pll/lock", "u_ring.control_core_reset"]
to = ["u_lane0.rst_n", "u_lane1.rst_n", "u_lane2.rst_n", "u_lane3.rst_n", "u_dispatch.rst_n"]
reason = "the core reset, asserted asynchronously by rst_n, loss of lock or the CONTROL bit, is synchronized inside each partition"

[[crossing]]
scheme = "reset"
from = ["u_pll/lock", "u_ring.control_core_reset"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "loss of lock and the CONTROL bit assert the top's core reset asynchronously, and its synchronizer releases it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets, released through a synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll/lock"]
to = ["u_ring.u_lock_sync.stage1", "u_ring.u_core_active_sync.stage1"]
reason = "the PLL's lock output is asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core_source.req", "u_ring.u_pll_source.req", "u_core_regs.u_sink.ack", "u_pll_regs.u_sink.ack"]
reason = "four-phase handshake between the ring and the core and reference domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
reason = "core reset state, read by the ring as LOCK bit 1"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_write", "u_ring.core_address", "u_ring.core_wdata", "u_ring.pll_write", "u_ring.pll_wdata",
        "u_core_regs.rdata", "u_pll_regs.rdata"]
reason = "request and response words, held while the handshake that carries them is up"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1"]
reason = "lockup latches of scan chain 15 where it changes clock tree; they carry scan data only and hold it through the launching clock's high phase"

# POWER
# Bump feed points on the M9 straps: each rail every 50 um, the two rails staggered by 22.4 um
# along the block and between the two bump rows, east of the PLL's supply. The PLL's own pair
# lands on its two west-end bumps.
[power]
sources.VDD = [["M9", 59.93, 38.72], ["M9", 109.93, 88.72], ["M9", 159.93, 38.72], ["M9", 209.93, 88.72], ["M9", 259.93, 38.72], ["M9", 309.93, 88.72], ["M9", 359.93, 38.72], ["M9", 409.93, 88.72], ["M9", 459.93, 38.72], ["M9", 509.93, 88.72], ["M9", 559.93, 38.72], ["M9", 609.93, 88.72], ["M9", 659.93, 38.72], ["M9", 709.93, 88.72], ["M9", 759.93, 38.72]]
sources.VSS = [["M9", 82.33, 88.72], ["M9", 132.33, 38.72], ["M9", 182.33, 88.72], ["M9", 232.33, 38.72], ["M9", 282.33, 88.72], ["M9", 332.33, 38.72], ["M9", 382.33, 88.72], ["M9", 432.33, 38.72], ["M9", 482.33, 88.72], ["M9", 532.33, 38.72], ["M9", 582.33, 88.72], ["M9", 632.33, 38.72], ["M9", 682.33, 88.72], ["M9", 732.33, 38.72], ["M9", 782.33, 88.72]]
sources.VDD_PLL = [["M9", 41.08, 76.416]]
sources.VSS_PLL = [["M9", 41.08, 51.024]]
