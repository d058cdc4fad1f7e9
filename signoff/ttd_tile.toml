# Tile sign-off configuration
include = "signoff/ttd_tile.limits.toml"
design = "designs/ttd_tile.json"

[files]
synth = "build/ttd_tile/synth/ttd_tile.v"
def = "build/ttd_tile/final/ttd_tile.def"
gds = "build/ttd_tile/final/ttd_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttd_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ttd_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# The tile's ring busy flag is synchronized into clk_core before it gates the load
[[crossing]]
scheme = "synchroniser"
from = ["ring_busy"]
reason = "late busy flag of the ring, on ring_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"
