# Kalamazoo-EAB top level
include = "signoff/eab_top.limits.toml"
design = "designs/eab_top.json"
patience = 3

[files]
synth = "build/eab_top/1_synth.v"
odb = "build/eab_top_be/6_final.odb"
gds = "build/eab_top_be/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eab_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eab_top_shift.sdc"]

# SRAMs of the kit, with the project's own models
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

# hardened link partition, views written from its placed layout one corner
# at a time
[[macro]]
name = "eab_link"
lef = "build/eab_link/views/eab_link.lef"
gds = "build/eab_link/6_final.gds"
lib = { slow = "build/eab_link/views/eab_link_slow.lib", typical = "build/eab_link/views/eab_link_typical.lib", fast = "build/eab_link/views/eab_link_fast.lib" }
# the partition's own full run (make link-signoff)
report = "build/eab_link/signoff/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "s_axi_aresetn"]
modes = ["func"]
reason = "core and AXI resets, asserted asynchronously at the pin and released through u_clocks.u_core_reset_sync and u_clocks.u_cfg_reset_sync"

[[crossing]]
scheme = "other"
from = ["rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
modes = ["func"]
reason = "rx resets pass straight to their partitions, which synchronize them on rx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_link*.lnk_locked"]
reason = "lock state of each partition, a level from one rx_clk flop, synchronized in u_planes"

# AXI4-Lite details of the register map
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers and schedule entries are 32-bit words, so the byte offset of an address is not decoded"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose codes 00 and 10 share a low bit of 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched after placement; scan_out is gated by test_mode"
