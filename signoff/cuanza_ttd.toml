# Top sign-off configuration
# The power sources follow the layout's M9 straps and are generated with it
include = ["signoff/cuanza_ttd.limits.toml", "signoff/cuanza_ttd.power.toml"]
design = "designs/cuanza_ttd.json"
patience = 3

[files]
synth = "build/cuanza_ttd/synth/cuanza_ttd.v"
def = "build/cuanza_ttd/final/cuanza_ttd.def"
gds = "build/cuanza_ttd/final/cuanza_ttd.gds"

[[mode]]
name = "func"
sdc = ["constraints/cuanza_ttd.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cuanza_ttd.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Feeder SRAM, with the project's own model, which replaces a word on a write
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Hardened tile, with the views written from its own layout
[[macro]]
name = "ttd_tile"
lef = "build/flow_tile/routed_views/ttd_tile.lef"
gds = "build/ttd_tile/final/ttd_tile.gds"
lib = { slow = "build/flow_tile/routed_views/ttd_tile_SS.lib", typical = "build/flow_tile/routed_views/ttd_tile_TT.lib", fast = "build/flow_tile/routed_views/ttd_tile_FF.lib" }

# Both resets are asserted asynchronously and released through synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
reason = "core and ring resets from the chip's reset controller, asynchronous to both clocks"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"
