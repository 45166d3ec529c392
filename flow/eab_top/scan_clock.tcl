# eab_top scan clock

set stage scan_clock
source flow/common/open.tcl
open_stage propagated
source [file join [file dirname [info script]] clock_procs.tcl]
estimate_parasitics -placement

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Measure the configuration clock's lag in functional mode
# clk_cfg leaves clk_core after the root mux and reaches the configuration
# mux through the divider's tap, the divider and its buffer.
set core_mux u_clocks.u_core_mux.u_mux
set cfg_mux u_clocks.u_cfg_mux.u_mux
set func_lag [expr {[arrival $cfg_mux/A1] - [arrival $core_mux/A1]}]

# Time scan_clk as a clock of its own
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
estimate_parasitics -placement

proc shift_lag {} {
    return [expr {[arrival $::cfg_mux/B1] - [arrival $::core_mux/B1]}]
}

# Delay scan_clk at the configuration mux
# In shift both muxes pass scan_clk straight from the port, so without
# this the clk_cfg registers would run a whole divider path ahead of the
# clk_core leaves that the functional tree matches them to.
set box [[find_inst $cfg_mux] getBBox]
set x [expr {[$box xMin] / double($dbu)}]
set y [expr {[$box yMin] / double($dbu)}]
set before [shift_lag]
set count 0
while {[shift_lag] < $func_lag - 12.0 && $count < 24} {
    incr count
    set net [[[find_inst $cfg_mux] findITerm B1] getNet]
    insert_buffer -buffer_cell $delay_buffer -net [$net getName] -load_pins [get_pins $cfg_mux/B1] \
        -location [list $x [expr {$y - 0.27 * $count}]] -buffer_name scan_cfg_delay -net_name scan_cfg_delay_net
    estimate_parasitics -placement
}
puts [format "scan_clock: functional lag %.1f ps, shift lag from %.1f to %.1f ps with %d delay buffers" \
    $func_lag $before [shift_lag] $count]

# Report the slew at the root muxes
foreach mux [list $core_mux $cfg_mux] {
    puts [format "scan_clock: %s/B1 at %.1f ps, slew %.1f ps" $mux [arrival $mux/B1] \
        [get_property [get_pins $mux/B1] slew_max_rise]]
}

# Legalize the new cells
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage
