# Slice partition limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the estimate of 16,000 cells
cells = 32000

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

# Share of the 3% static drop
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline frozen at RTL freeze: die 1339.68 x 676.62 um, sized for 52% utilization
[[goal]]
figure = "die_area_um2"
min = 906400
max = 906500
