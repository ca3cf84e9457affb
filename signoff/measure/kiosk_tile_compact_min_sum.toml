# The 3.0 tile's power in one window of the workload: tile 0's min sum phase of the
# first codewords, as the workload's simulation on the register-transfer level gives its times.
include = "signoff/kiosk_tile_compact.toml"
name = "kiosk_tile_compact_min_sum"

[power]
from_ns = 162.435
to_ns = 341.705
