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

# Repair the paths between the two clock pins for the top's lag
# The top's scan clock gate makes the scan_clk pin late against clk_core.
# Sign-off takes source latency only on a clock, so the lag is given to this
# repair alone. It would also move the port budgets, which count from the
# mean register arrival, so the ports are left out of this pass.
if {[info exists scan_clk_lag]} {
    lassign $scan_clk_lag early late
    set_clock_latency -source -early $early [get_ports scan_clk]
    set_clock_latency -source -late $late [get_ports scan_clk]
    set_false_path -hold -from [all_inputs]
    set_false_path -hold -to [all_outputs]
    puts "shift_hold: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps inside with the scan_clk pin $early to $late ps late"
    repair_timing -hold -hold_margin $hold_slack_margin
    puts "shift_hold: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps inside after repair"
}

# Legalize the new cells
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage
