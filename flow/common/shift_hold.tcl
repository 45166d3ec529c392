# Scan shift hold repair

source flow/common/open.tcl
open_stage propagated $shift_sdc
estimate_parasitics -placement

# Repair hold in scan shift
# In shift the rx flops are clocked from scan_clk through the rx clock mux
# and their larger tree, later than the clk_core flops, so the outputs
# launched on clk_core and the one crossing from clk_core to rx need delay
# that functional mode never asks for.
puts "shift_hold: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps before repair"
repair_timing -hold -hold_margin $hold_slack_margin
puts "shift_hold: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps after repair"

# Legalize the new cells
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage
