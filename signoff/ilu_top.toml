include = ["signoff/ilu_top.limits.toml", "signoff/ilu_top_power.toml"]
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

[[mode]]
name = "capture"
sdc = ["constraints/ilu_top_capture.sdc"]

# PORT BUDGETS
# Scan, clock and reset ports, and every port in shift and capture. The constraints document derives them.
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
modes = ["shift", "capture"]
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
modes = ["capture"]
from = ["rst_n", "ring_rst_n"]
reason = "in capture scan_mode bypasses every reset synchronizer, so rst_n and ring_rst_n reach the registers' resets directly; the tester changes the resets only while scan_clk is stopped, and the capture constraints bound them to one scan_clk period"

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
to = ["u_ring.u_lock_sync.stage1"]
reason = "the PLL's lock output is asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core_source.req", "u_ring.u_pll_source.req", "u_core_regs.u_sink.ack", "u_pll_regs.u_sink.ack"]
reason = "four-phase handshake between the ring and the core and reference domains"

[[crossing]]
scheme = "reset"
from = ["u_pll/lock"]
to = ["u_ring.core_catch_n[0]", "u_ring.core_catch_n[1]"]
reason = "loss of lock asserts the core reset, which the ring's catcher takes asynchronously and releases through its own two stages"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
to = ["u_ring.core_catch_n[0]", "u_ring.core_catch_n[1]"]
reason = "core reset state, caught in the ring domain by a reset synchronizer that holds a short reset for two ring cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core_active_sync.stage2"]
reason = "the ring's view of the core reset, read as LOCK bit 1, and which the core registers wait for after a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_write", "u_ring.core_address", "u_ring.core_wdata", "u_ring.pll_write", "u_ring.pll_wdata",
        "u_core_regs.rdata", "u_pll_regs.rdata", "u_core_regs.u_sink.aborted", "u_pll_regs.u_sink.aborted"]
reason = "request and response words, held while the handshake that carries them is up"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1"]
reason = "lockup latches of scan chain 15 where it changes clock tree; they carry scan data only and hold it through the launching clock's high phase"

# POWER
# The bumps' feed points on the M9 straps stand in signoff/ilu_top_power.toml, which
# scripts/bump_sources.tcl writes from the top's grid (make bump-sources).
