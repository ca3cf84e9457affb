include = "signoff/kiosk_tile.limits.toml"
design = "designs/kiosk_tile.json"
patience = 2

[files]
synth = "build/kiosk_tile/synth.v"
def = "build/kiosk_tile/final.def"
gds = "build/kiosk_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kiosk_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kiosk_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# tile port budgets: the top's one-cycle paths to and from the pin registers leave 0.7 ns outside
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the constraint check on the placed database; -o keeps make from redoing the layout after the constraints change
[[fault]]
name = "unmatched_port"
build = "echo 'set_false_path -from [get_ports no_such_port]' >> constraints/kiosk_tile/func.sdc"
command = "make THREADS=2 -o build/kiosk_tile/global_place.odb ci-tile"
says = "FAULT constraint matches nothing: get_ports no_such_port"
needs = ["build/kiosk_tile/global_place.odb", "build/kiosk_tile/global_place.def", "build/kiosk_tile/synth.v"]

[[fault]]
name = "scan_out_unconstrained"
build = "sed -i '/set_output_delay.*scan_out/d' constraints/kiosk_tile/func.sdc"
command = "make THREADS=2 -o build/kiosk_tile/global_place.odb ci-tile"
says = "FAULT unconstrained: scan_out[0]"
needs = ["build/kiosk_tile/global_place.odb", "build/kiosk_tile/global_place.def", "build/kiosk_tile/synth.v"]
