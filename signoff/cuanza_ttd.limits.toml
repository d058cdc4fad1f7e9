# Top of Cuanza-TTD: eight tiles, eight feeder SRAMs and the top's own logic
kind = "block"
kit = "asap7"

# Ceiling of twice the 16,000-cell estimate of the top's own logic
cells = 32000

[limits]
# Top share of the 3% static drop per rail; each tile has 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0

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

# Element bus from the array I/O block
[[timing.port]]
name = ["elem_*"]
modes = ["func"]
input_ns = [0.0, 0.350]

# Beam-sum-in from the cascade deserializer
[[timing.port]]
name = ["bsum_in_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# Beam-out to the cascade serializer
[[timing.port]]
name = ["bsum_out_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# Beam-switch strobe
[[timing.port]]
name = ["beam_switch"]
modes = ["func"]
input_ns = [0.0, 0.500]

# Configuration ring on ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports carry no functional data
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Tester budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: every element-beam pair once per two-cycle sample
[[goal]]
figure = "bench_pairs_per_cycle"
min = 256

# Beam-sum-in to beam-out
[[goal]]
figure = "bench_max_bsum_latency_cycles"
max = 20

# Element input to its adder, less the programmed delay
[[goal]]
figure = "bench_max_elem_latency_cycles"
max = 24

# Outline: two rows of four tiles at that utilization, channels of at most
# 8 um, over the south strip of feeders and SRAMs
[[goal]]
figure = "die_area_um2"
max = 112000
