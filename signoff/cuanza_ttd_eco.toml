# Release 1.3 of the top: the metal-only change on release 1.2's routed top
# The power sources follow the layout's M9 straps and are generated with it
include = ["signoff/cuanza_ttd.limits.toml", "signoff/cuanza_ttd.power.toml"]
design = "designs/cuanza_ttd_eco.json"
patience = 3

[files]
synth = "build/eco/synth/cuanza_ttd.v"
def = "build/eco/final/cuanza_ttd.def"
gds = "build/eco/final/cuanza_ttd.gds"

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

# Core status into the top's read-only ring positions
[[crossing]]
scheme = "synchroniser"
from = ["switch_sequencer.accepted_toggle", "switch_sequencer.refused_toggle"]
to = ["ring_segment.accepted_sync.stage[0]", "ring_segment.refused_sync.stage[0]"]
reason = "each status is a toggle register on clk_core that flips once per event and goes straight into its own two-stage synchronizer on ring_clk"

# The phase error register keeps release 1.2's instance name
[[crossing]]
scheme = "synchroniser"
from = ["pins.phase_error_toggle"]
to = ["ring_segment.phase_error_sync.stage[0]"]
reason = "phase_error is a level on clk_core: it is set at most once between two core resets and cleared only by a core reset, and it goes straight into its own two-stage synchronizer on ring_clk"

# Ring ready into the beam-switch sequencer
[[crossing]]
scheme = "synchroniser"
from = ["ring_front.ready"]
to = ["switch_sequencer.ready_sync.stage[0]"]
reason = "ready is a ring_clk register (early busy flag low and ring loaded) that goes straight into a two-stage synchronizer on clk_core, and the sequencer accepts a request only on the synchronized value"

# Late busy flag into the tiles. The synchronizer sits inside the hardened
# tile, where this check cannot look; the tile's own sign-off verifies it.
[[crossing]]
scheme = "other"
from = ["ring_front.busy_late"]
to = ["tile_*.ring_busy"]
reason = "busy_late is a ring_clk register wired to every tile's ring_busy pin, the upper tiles through the lower tiles' feedthroughs. Inside the tile it passes a two-stage synchronizer on clk_core (matrix.busy_sync) before it gates the matrix load, and is otherwise used only by the status positions, which run on ring_clk."

# Shadow coarse delays into the feeders' active delays, mission mode
[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["ring_segment.shadow"]
to = ["feeder_*.delay_active"]
reason = "the active delays load only when the swap pulse opens their clock gate, and a swap is accepted only while the synchronized ready flag is high. Ready falls at the ring edge at which the early busy flag rises, and the shadow first shifts four ring_clk edges (80 ns) later. Every feeder has loaded 19 clk_core cycles after the accept, which comes at most three cycles after ready fell, so the shadow is held still by the early busy flag for more than 55 ns beyond the last load."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"

# The bench runs the ring clock at 1 ns inside its bursts, so the power
# workload asks for the func mode's ring period on every cycle. Power is taken
# on the closing window of mission traffic, which the bench marks with two
# FIGURE lines.
[power]
workload = "test=workload +ring_period_ns=20"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Release 1.2: eight tiles at their goal of 14.7 mW with the SRAMs (55.45 mW)
# and the top's own cells (27.36 mW) as in release 1.1
[[goal]]
figure = "power_mw"
max = 200.4

# Release 1.2's routed top is the start. The base layers, the masks from V4
# up, the ports, pins and outline stay as they were, and the clock tree gains
# the one sink of the spare register that the lock takes.
[frozen]
start = "build/cuanza_ttd/final/cuanza_ttd.def"
keep = ["ports", "pins", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_r0_c3_sdfh_0"]
reason = "spare_r0_c3_sdfh_0 is the spare SDFHx1 that holds bsum_was_low, the lock's new register, and joins the clk_core leaf nearest its island"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
