# The 2.0 tile's power in one window of the workload: tile 0's bit flipping phase of the
# first codewords, as the workload's simulation on the register-transfer level gives its times.
include = "signoff/kiosk_tile_1100.toml"
name = "kiosk_tile_1100_bit_flipping"

[power]
from_ns = 120.575
to_ns = 156.975
