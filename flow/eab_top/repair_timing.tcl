# eab_top timing repair on the built tree

source flow/common/open.tcl
set corner $::env(REPAIR_CORNER)
set mode $::env(REPAIR_MODE)
open_corner $corner [set ${mode}_sdc]

# Open the regional gates in shift
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
# test_mode is left free and only the clock muxes are held on scan_clk.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
    foreach mux {u_core_mux u_cfg_mux} {
        set_case_analysis 1 [get_pins u_clocks.$mux.u_mux/B2]
        set_case_analysis 0 [get_pins u_clocks.$mux.u_mux/A2]
    }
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
