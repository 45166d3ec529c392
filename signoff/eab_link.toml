# Kalamazoo-EAB link partition
include = "signoff/eab_link.limits.toml"
design = "designs/eab_link.json"

[files]
synth = "build/eab_link/1_synth.v"
odb = "build/eab_link/6_final.odb"
gds = "build/eab_link/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eab_link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eab_link_shift.sdc"]

# neighbours in the top level
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# plane link: 480 ps at the top's port plus its input buffer and wire,
# counted from the rx_clk pin, which the top reaches without a buffer. The
# SDC's maximum adds the rx registers' clock latency to that, as the
# block's flat timing counts the top's budget from them.
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.510]
against = "pin"

# core reset from the top's flop in the clock cluster
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

# delivered words, registered again at the plane's deskew channel
[[timing.port]]
name = ["lnk_data*", "lnk_valid", "lnk_marker", "lnk_first", "lnk_event*"]
modes = ["func"]
output_ns = [0.0, 0.480]

# chain inputs in functional mode, timed on their chain's clock
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 40.0]

# tester budget in scan shift, outputs counted from the clock pins, since
# the register nearest the mean is an rx flop behind the lagging scan_clk
# pin and the outputs mostly leave clk_core flops
[[timing.port]]
name = ["lnk_*", "scan_out*"]
modes = ["shift"]
output_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_pointer[*"]
reason = "Gray-coded write pointer of the elastic buffer; one bit changes per write"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.rx_stop", "u_elastic.rx_park"]
reason = "write-side state of the clear handshake; each bit is a level held until the read side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.core_hold$*"]
reason = "clear request from the read side; a level held until the write side is parked"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.*.rx_code[*"]
reason = "Gray-coded event counts; one bit changes per event"

[[crossing]]
scheme = "qualified"
from = ["u_elastic.entries*"]
reason = "elastic buffer words, held from their write until the synchronized write pointer lets the read pointer select them"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "rx reset, asserted asynchronously at the pin and released through u_rx_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement; scan_out is gated by test_mode"
