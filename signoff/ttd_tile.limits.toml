# Tile of Cuanza-TTD, placed eight times by the top
kind = "block"
kit = "asap7"

# Ceiling of twice the 25,000-cell estimate
cells = 50000

[limits]
# Tile share of the 3% static drop per rail; the top has 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# Scan shift runs both clocks at 100 MHz
[[timing.clock]]
name = ["clk_core", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Each tile adds exactly two cycles to the beam sum
[[goal]]
figure = "bench_min_bsum_latency_cycles"
min = 2

[[goal]]
figure = "bench_max_bsum_latency_cycles"
max = 2

# Outline at 52% utilization: 3,872 um2 of cells over a 7,446 um2 core,
# plus the core margin
[[goal]]
figure = "die_area_um2"
max = 7850
