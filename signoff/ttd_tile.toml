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

# Port budgets: the tile's share of each path through the top, as the
# constraints derive them; every input is driven by a BUFx2 and every output
# sees 4 fF
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Cascade, feed and core reset on clk_core
[[timing.port]]
name = ["bsum_in_*", "ft_feed_in_*"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["feed_*", "rst_n"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["bsum_out_*"]
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["ft_feed_out_*"]
output_ns = [0.0, 0.550]

# Ring on ring_clk, as shares of its period
[[timing.port]]
name = ["ring_en", "ring_in", "ring_rst_n"]
input_pct = [0, 60]

[[timing.port]]
name = ["ring_out"]
output_pct = [0, 80]

[[timing.port]]
name = ["ft_ring_en_in", "ft_ring_in_in", "ft_ring_out_in"]
input_pct = [0, 30]

[[timing.port]]
name = ["ft_ring_en_out", "ft_ring_in_out", "ft_ring_out_out"]
output_pct = [0, 50]

# Late busy flag, bounded by the crossing into clk_core
[[timing.port]]
name = ["ring_busy"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["ft_ring_busy_in"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["ft_ring_busy_out"]
modes = ["func"]
output_ns = [0.0, 19.55]

[[timing.port]]
name = ["ft_ring_busy_out"]
modes = ["shift"]
output_ns = [0.0, 9.55]

# Scan
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.500]

# The clk_core chain ends keep 200 ps from the last flop to the pin; the
# rest of the cycle is the top's route to the chip's scan_out pins and their
# budget. The ring chain's end keeps the 500 ps of its own period's share.
[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["scan_out[4]"]
output_ns = [0.0, 0.500]

# The tile's ring busy flag is synchronized into clk_core before it gates the load
[[crossing]]
scheme = "synchroniser"
from = ["ring_busy"]
to = ["matrix.busy_sync.stage[0]"]
reason = "late busy flag of the ring, on ring_clk"

# The same flag holds the status positions, which run on its own clock
[[crossing]]
scheme = "other"
from = ["ring_busy"]
to = ["matrix.status"]
reason = "ring_busy comes from the top's flag register on ring_clk and is timed on ring_clk, the clock of the status positions; it is asynchronous only to clk_core"

# Status bits from clk_core into the ring's read-only positions. The ready
# status is control.ready gated by the contribution flag. Both registers are
# on clk_core, rise at edges of their own and fall together at the core
# reset, so the gate's output changes once per event without a glitch.
[[crossing]]
scheme = "synchroniser"
from = ["control.ready"]
gated_by = ["matrix.matrix_loaded"]
reason = "the ready status (windows refilled and a matrix loaded) reaches its status position on ring_clk through a synchronizer of two stages; the contribution flag gates it on clk_core"

# The flag itself reaches the same first stage through that gate. It rises
# once, at the first matrix load after a core reset, and falls only at the
# core reset, at the same edge as control.ready, so the gate's output makes
# one clean change per event. The ready status bit is checked in the bench
# after core resets, loads and ring resets.
[[crossing]]
scheme = "other"
from = ["matrix.matrix_loaded"]
to = ["matrix.ready_sync.stage[0]"]
reason = "the contribution flag gates the ready status into its two-stage synchronizer on ring_clk; it changes at most once between core resets and only in the same direction as the status"

[[crossing]]
scheme = "synchroniser"
from = ["matrix.swap_toggle"]
reason = "the swap toggle reaches its status position on ring_clk through a synchronizer of two stages"

# The active matrix copies the shadow only while the synchronized busy flag is
# low. The flag comes from the top through a port, so the structural check
# cannot trace it to ring_clk; an assertion of the tile holds that the ring
# shifts only under the flag.
[[crossing]]
scheme = "other"
from = ["matrix.shadow"]
to = ["matrix.active"]
reason = "the load enable of the active matrix's clock gate needs the synchronized busy flag low, and the shadow shifts only while the flag is high"

# Scan chains are stitched after the first global placement; the clock gates'
# test enable is scan_en, which mission mode holds at 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location in the layout, after the first global placement"

# Power on the workload's closing window of mission traffic, which the bench
# marks with two FIGURE lines
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Release 1.2 draws at most 14.7 mW a tile at TT on that window, 10% under
# release 1.1's 16.35 mW
[[goal]]
figure = "power_mw"
max = 14.7
