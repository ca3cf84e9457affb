include = "signoff/kiosk_tile.limits.toml"
design = "designs/kiosk_tile_compact.json"
patience = 2

[files]
synth = "build/kiosk_tile_compact/synth.v"
def = "build/kiosk_tile_compact/final.def"
gds = "build/kiosk_tile_compact/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kiosk_tile_compact/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kiosk_tile_compact/shift.sdc"]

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
build = "echo 'set_false_path -from [get_ports no_such_port]' >> constraints/kiosk_tile_compact/func.sdc"
command = "make THREADS=2 -o build/kiosk_tile_compact/global_place.odb ci-tile CI_TILE=kiosk_tile_compact"
says = "FAULT constraint matches nothing: get_ports no_such_port"
needs = ["build/kiosk_tile_compact/global_place.odb", "build/kiosk_tile_compact/global_place.def", "build/kiosk_tile_compact/synth.v"]

[[fault]]
name = "scan_out_unconstrained"
build = "sed -i '/set_output_delay.*scan_out/d' constraints/kiosk_tile_compact/func.sdc"
command = "make THREADS=2 -o build/kiosk_tile_compact/global_place.odb ci-tile CI_TILE=kiosk_tile_compact"
says = "FAULT unconstrained: scan_out[0]"
needs = ["build/kiosk_tile_compact/global_place.odb", "build/kiosk_tile_compact/global_place.def", "build/kiosk_tile_compact/synth.v"]

# release 3.0 keeps release 2.1's ports and their order along the edge; outline and pin positions are its own
[frozen]
start = "build/kiosk_tile_1100_lp/final.def"
keep = ["ports", "pin_order"]
reason = "release 3.0 is release 2.1 on a smaller outline: the ports and their order along the tile's edge stay, the outline and pin positions change"

[[goal]]
figure = "period_ns"
max = 0.909

# the outline of the floorplan study: 60% of the core at the start
[[goal]]
figure = "die_area_um2"
max = 7709.5
