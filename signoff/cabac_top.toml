include = ["signoff/cabac_top.limits.toml", "signoff/power/$power_run.toml"]
design = "design.json"
related_clocks = [["clk", "axil_clk"]]
# the mutant check's proof reads the whole top with its six engines (about 1.1 million cells in
# its model): each of its two model builds takes 15 to 17 minutes alone, at the default time-out
patience = 3

# the run that power is measured on: workload for sign-off; idle and two_busy for the power
# shares (make power-share runs the power check once for each)
[vars]
power_run = "workload"

[files]
synth = "build/cabac_top/1_synth/synth.v"
def = "build/cabac_top/6_final.def"
gds = "build/cabac_top/6_final.gds"

[[macro]]
name = "cabac_engine"
lef = "build/cabac_engine/abstract/cabac_engine.lef"
gds = "build/cabac_engine/6_final.gds"
lib = { slow = "build/cabac_engine/abstract/cabac_engine_SS.lib", typical = "build/cabac_engine/abstract/cabac_engine_TT.lib", fast = "build/cabac_engine/abstract/cabac_engine_FF.lib" }

# the kit's fakeregfile models have the wrong ports and its fakeram ORs writes
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/cabac_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac_top.sdc"]

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# shift mode keeps the functional budgets, and the scan ports have 300 ps on either side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the core reset is asynchronous at the pin and enters a two-stage synchronizer on clk for both edges"

[[crossing]]
scheme = "synchroniser"
from = ["axil_rst_n"]
reason = "the register-port reset is asynchronous at the pin and enters a two-stage synchronizer on axil_clk for both edges"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped in and stitched by location after placement, behind the engines' chains, and the axil_clk chain output is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another: the register file's write gate feeds leaf gates of its own, so its registers form a tree apart from the free-running one"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_arprot*", "s_axil_awprot*"]
reason = "registers are 32-bit words at byte addresses, so address bits 1 and 0 are not decoded, and the protection bits are ignored, as the register port is specified"

# the committed hand-off views against those that make handoff wrote last
[[rebuilt]]
committed = "views/cabac_top/*.lef"
built = "build/handoff/cabac_top/*.lef"

[[rebuilt]]
committed = "views/cabac_top/*.lib"
built = "build/handoff/cabac_top/*.lib"

[[rebuilt]]
committed = "views/cabac_top/*.sdc"
built = "build/handoff/cabac_top/*.sdc"
