include = "signoff/kiosk_tile.limits.toml"
design = "designs/kiosk_tile_1100_lp.json"
patience = 2

[files]
synth = "build/kiosk_tile_1100_lp/synth.v"
def = "build/kiosk_tile_1100_lp/final.def"
gds = "build/kiosk_tile_1100_lp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kiosk_tile_1100_lp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kiosk_tile_1100_lp/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# tile port budgets: the top's one-cycle paths to and from the pin registers leave 70% of the cycle outside
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.636]
output_ns = [0.0, 0.636]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the constraint check on the placed database; -o keeps make from redoing the layout after the constraints change
[[fault]]
name = "unmatched_port"
build = "echo 'set_false_path -from [get_ports no_such_port]' >> constraints/kiosk_tile_1100_lp/func.sdc"
command = "make THREADS=2 -o build/kiosk_tile_1100_lp/global_place.odb ci-tile CI_TILE=kiosk_tile_1100_lp"
says = "FAULT constraint matches nothing: get_ports no_such_port"
needs = ["build/kiosk_tile_1100_lp/global_place.odb", "build/kiosk_tile_1100_lp/global_place.def", "build/kiosk_tile_1100_lp/synth.v"]

[[fault]]
name = "scan_out_unconstrained"
build = "sed -i '/set_output_delay.*scan_out/d' constraints/kiosk_tile_1100_lp/func.sdc"
command = "make THREADS=2 -o build/kiosk_tile_1100_lp/global_place.odb ci-tile CI_TILE=kiosk_tile_1100_lp"
says = "FAULT unconstrained: scan_out[0]"
needs = ["build/kiosk_tile_1100_lp/global_place.odb", "build/kiosk_tile_1100_lp/global_place.def", "build/kiosk_tile_1100_lp/synth.v"]

# release 2.1 on release 2.0's outline and pins
[frozen]
start = "build/kiosk_tile_1100/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 is a drop-in for release 2.0: die, core, rows and pins are taken from its floorplan"

[[goal]]
figure = "period_ns"
max = 0.909
