# The 2.1 tile's power in one window of the workload: tile 0's not chosen phase of the
# first codewords, as the workload's simulation on the register-transfer level gives its times.
include = "signoff/kiosk_tile_1100_lp.toml"
name = "kiosk_tile_1100_lp_not_chosen"

[power]
from_ns = 418.145
to_ns = 621.985
