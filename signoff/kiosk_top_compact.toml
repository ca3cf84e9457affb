include = "signoff/kiosk_top.limits.toml"
design = "designs/kiosk_top_compact.json"
patience = 8

[files]
synth = "build/kiosk_top_compact/synth.v"
def = "build/kiosk_top_compact/final.def"
gds = "build/kiosk_top_compact/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kiosk_top_compact/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kiosk_top_compact/shift.sdc"]

[[macro]]
name = "kiosk_tile"
lef = "build/kiosk_tile_compact/kiosk_tile.lef"
gds = "build/kiosk_tile_compact/final.gds"
lib = { slow = "build/kiosk_tile_compact/kiosk_tile_SS.lib", typical = "build/kiosk_tile_compact/kiosk_tile_TT.lib", fast = "build/kiosk_tile_compact/kiosk_tile_FF.lib" }
# the tile's whole run, as make signoff writes it
report = "build/signoff/kiosk_tile_compact/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops join chains 0 to 7 after the tiles, and make chains 8 and 9, in the flow after global placement"

# the register bank as the interface gives it
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY (interface, Register bank)"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "the protection attributes are ignored (interface, Ports)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]",
  "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]",
  "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]",
  "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]",
  "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
  "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]",
  "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every writable field lies in bits 0 to 6 of byte 0, so a write reads wstrb[0] and wdata[6:0] only (interface, Register bank)"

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

# flat timing of the grade across both levels, with the LLR input budget far over the specification's
[[fault]]
name = "late_llr_input"
build = "sed -i 's/-max 450 [$]llr_inputs/-max 990 $llr_inputs/' constraints/kiosk_top_compact/func.sdc"
command = "make THREADS=4 flat-timing FLAT_TILE=build/kiosk_tile_compact FLAT_TOP=build/kiosk_top_compact FLAT_CONSTRAINTS=constraints/kiosk_top_compact FLAT_FLAVOURS='RVT LVT SLVT' FLAT_MODES=func FLAT_CORNERS=SS -o build/kiosk_tile_compact/final.odb -o build/kiosk_top_compact/final.odb"
says = "flat timing func SS: missed"
needs = ["build/kiosk_tile_compact/final.v", "build/kiosk_tile_compact/final.spef", "build/kiosk_top_compact/final.v", "build/kiosk_top_compact/final.spef"]

# release 3.0 keeps release 2.1's ports and their order along each edge; outline and pin positions are its own
[frozen]
start = "build/kiosk_top_1100_lp/final.def"
keep = ["ports", "pin_order"]
reason = "release 3.0 is release 2.1 on a smaller outline: the ports and their order along each edge stay, the outline, pin positions, tile slots and strips change"

[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "power_mw"
max = 49.97

# 88% of release 2.1's die
[[goal]]
figure = "die_area_um2"
max = 163900

# the survivors 4, 12 and 109 of the default mutant draw, which the locked bench's three survivor
# records cannot reach (doc/verification.rst)
[[extra_bench]]
top = "kiosk_survivor_tb"
files = ["build/eco21/survivor_tb.sv"]
plusargs = ["+test=axi"]
