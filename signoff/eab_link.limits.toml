# Kalamazoo-EAB link partition: limits from the specification
kind = "block"
kit = "asap7"

# planned at 20,000 cells, with the setting twice that; the first
# synthesis gave 12,658 at the largest elastic depth
cells = 40000

# static IR drop: 0.5% of the 3% per rail, the top keeping 2.5%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clocks in functional mode
[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# outline fixed at RTL freeze: 89.856 x 42.12 um, 58% utilization
[[goal]]
figure = "die_area_um2"
max = 3784.8
