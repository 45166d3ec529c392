# Kalamazoo-EAB top level: limits from the specification
kind = "block"
kit = "asap7"

# planned at 17,000 cells of the top's own, with the setting twice that;
# the first synthesis gave 35,771
cells = 34000

# static IR drop: 2.5% of the 3% per rail, the partition keeping 0.5%
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 4.0
macro_mw.fakeram7_256x32 = 2.0

# clocks in functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.036]

# clk_cfg and its forwarded copy clk_cfg_out
[[timing.clock]]
name = ["clk_cfg*"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.053]

# scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# plane links, west edge
[[timing.port]]
name = ["rx*_data*"]
modes = ["func"]
input_ns = [0.0, 0.480]

# credit return, east edge
[[timing.port]]
name = ["eg_credit*"]
modes = ["func"]
input_ns = [0.0, 0.445]

# egress bus, east edge
[[timing.port]]
name = ["eg_*"]
modes = ["func"]
output_ns = [0.0, 0.480]
load_ff = 10.0

# AXI4-Lite on clk_cfg, north edge
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]

# tester budget in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# neighbours' drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained full load: egress cell bits over whole frames, every slot full,
# at a fabric frame rate 250 ppm below the link frame rate (424.5 Gb/s offered)
[[goal]]
figure = "bench_egress_gbps"
min = 424.0

# outline fixed at RTL freeze: 173.394 x 222.48 um, 52% utilization of the
# top's own cells and SRAMs outside the partitions
[[goal]]
figure = "die_area_um2"
max = 38577.0
