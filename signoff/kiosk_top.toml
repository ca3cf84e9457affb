include = "signoff/kiosk_top.limits.toml"
design = "designs/kiosk_top.json"
patience = 4

[files]
synth = "build/kiosk_top/synth.v"
def = "build/kiosk_top/final.def"
gds = "build/kiosk_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kiosk_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kiosk_top/shift.sdc"]

[[macro]]
name = "kiosk_tile"
lef = "build/kiosk_tile/kiosk_tile.lef"
gds = "build/kiosk_tile/final.gds"
lib = { slow = "build/kiosk_tile/kiosk_tile_SS.lib", typical = "build/kiosk_tile/kiosk_tile_TT.lib", fast = "build/kiosk_tile/kiosk_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops join the chains in the flow after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized for assertion and release"

# shift-mode copies of the specification's port budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan ports are tester pins; in func their paths are held by scan_en
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# axi_phase and the remaining control pins
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the divider register is clocked early on purpose, so that the AXI clock it makes reaches the AXI
# flops with the core flops; axi_phase is its data, and it is held to the budget at every corner
[[timing.offset]]
name = ["u_clock_div.divider_q$_DFF_P_"]
reason = "the clock divider register is clocked about 150 ps ahead of the core flops so that the AXI clock it makes lands with them; its axi_phase input path meets setup and hold against the early clock at every corner"
