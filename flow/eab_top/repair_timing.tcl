# eab_top timing repair on the built tree

source flow/common/open.tcl
set corner $::env(REPAIR_CORNER)
set mode $::env(REPAIR_MODE)
open_corner $corner [set ${mode}_sdc]

if {$mode eq "shift"} {
    open_shift_gates
}
estimate_parasitics -placement

proc slacks {} {
    return "setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# Repair setup at the slow corner and hold at each
# Shift runs at a tenth of the functional rate, so only its hold is
# repaired.
puts "repair_timing: $mode $corner [slacks] before repair"
if {$corner eq "slow" && $mode eq "func"} {
    report_clock_latency -digits 1 > [report_file clock_latency_tree.txt]
    repair_timing -setup -setup_margin $setup_slack_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_slack_margin
puts "repair_timing: $mode $corner [slacks] after repair"

# Legalize the new cells
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage
