# The 2.1 tile's power in one window of the workload: tile 0's min sum phase of the
# first codewords, as the workload's simulation on the register-transfer level gives its times.
include = "signoff/kiosk_tile_1100_lp.toml"
name = "kiosk_tile_1100_lp_min_sum"

[power]
from_ns = 162.435
to_ns = 341.705
