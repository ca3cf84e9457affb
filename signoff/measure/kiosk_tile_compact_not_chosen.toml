# The 3.0 tile's power in one window of the workload: tile 0's not chosen phase of the
# first codewords, as the workload's simulation on the register-transfer level gives its times.
include = "signoff/kiosk_tile_compact.toml"
name = "kiosk_tile_compact_not_chosen"

[power]
from_ns = 418.145
to_ns = 621.985
