# Top-level limits from the specification, for the late change

kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic: twice the estimate of 14,000 cells
cells = 28000

[timing]
max_delay_ns = 7.485

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.485
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Code bus from the link deserializers
[[timing.port]]
name = "code_*"
modes = ["func"]
input_ns = [0.0, 3.7]

# Frame bus to the serializers
[[timing.port]]
name = "frame_*"
modes = ["func"]
output_ns = [0.0, 3.3]

# Register ring, 40% of its clock period
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port in scan shift, 40% of the shift clock period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Share of the 3% static drop
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Sustained rate: 3 crossings per 10 cycles
[[goal]]
figure = "bench_crossings_per_kcycle"
min = 300

# Last input beat of crossing t+1 to last output beat of crossing t
[[goal]]
figure = "bench_latency_cycles"
max = 31
