include = ["signoff/cabac_engine.limits.toml", "signoff/power/$power_run.toml"]
design = "designs/cabac_engine.json"

# the run that power is measured on: workload for sign-off; idle and two_busy for the power
# shares (make power-share runs the power check once for each)
[vars]
power_run = "workload"

[files]
synth = "build/cabac_engine/1_synth/synth.v"
def = "build/cabac_engine/6_final.def"
gds = "build/cabac_engine/6_final.gds"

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

# the specification's SRAM power for the IR analysis, scaled by the highest enable duty of each
# memory kind in the full-load run (make memory-duty); it is added to the macros' own Liberty power
[power]
macro_mw.fakeram_256x128 = 0.022
macro_mw.fakeregfile_128x64 = 0.007
macro_mw.fakeregfile_64x64 = 0.011

[[mode]]
name = "func"
sdc = ["constraints/cabac_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac_engine.sdc"]

# port budgets from the top's floorplan: partner registers in the spine
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# shift mode keeps the same budgets against its 10 ns clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.offset]]
name = ["clk_en_q*", "rst_n_q*"]
reason = "the enable and reset flops of the root clock gate run on the free-running clock at the gate, about 200 ps ahead of the registers behind the gate and its tree; the port budgets of clk_en and rst_n allow for the early capture"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement, and the RTL ties the chain outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another and at each chain end"

# the committed hand-off views against those that make handoff wrote last
[[rebuilt]]
committed = "views/cabac_engine/*.lef"
built = "build/handoff/cabac_engine/*.lef"

[[rebuilt]]
committed = "views/cabac_engine/*.lib"
built = "build/handoff/cabac_engine/*.lib"

[[rebuilt]]
committed = "views/cabac_engine/*.sdc"
built = "build/handoff/cabac_engine/*.sdc"
