# eab_link functional mode

# rx_clk
# The rx logic is clocked through u_rx_clock_mux, which passes rx_clk while
# test_mode is held at 0 below.
create_clock -name rx_clk -period 1204.7 [get_ports rx_clk]
set_clock_uncertainty -setup 36 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# clk_core
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test controls
# Functional mode: the clock mux passes rx_clk and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The top holds scan_clk at 0 outside scan shift.
set_case_analysis 0 [get_ports scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Neighbours
# Timing views are written with port_drivers set to 0, because
# write_timing_model adds the driving cell into every arc.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Plane link
# The PCS launches rx_data 480 ps after rx_clk, and the top takes the clock
# straight to the rx_clk pin while each data bit passes an input buffer
# (routed top: 2.3 ps of clock wire, 24 to 28 ps of data path at SS), so
# 510 ps stands here. The top's budget counts from the mean clock arrival
# at the rx registers, which are all in this partition, and the two levels
# read it apart:
# - The top's sign-off sees the partition as a macro and finds no rx
#   register, so it counts from the rx_clk port. The earliest data then
#   comes with the pin's edge, and the partition pads its own inputs for
#   hold: the minimum counts from the pin.
# - The block's flat timing finds the registers here, so the latest data
#   comes 480 ps after their clock. The maximum therefore counts from the
#   late clock arrival at the register nearest the mean, the pin that
#   at_mean_arrival names, which is 0 before the tree is built. Counted
#   from the pin, the padding for hold left the flat block 17.2 ps short.
# OpenSTA keeps one reference pin for a port's input delay, so the latency
# is read as a number. It holds the parasitics known when it is read: the
# flow calls the procedure again once it has estimated them. The flow may
# also time the minimum later than this file does (min_offset, in ps), as
# its own margin for the placement of its hold buffers; sign-off reads 0.
proc ::rx_data_budget {{min_offset 0}} {
    set arrival [at_mean_arrival rx_clk]
    set latency 0.0
    if {[llength $arrival] == 4} {
        set latency [get_property [lindex $arrival 3] arrival_max_rise]
    }
    set_input_delay -clock rx_clk -max [expr {510 + $latency}] [get_ports rx_data*]
    set_input_delay -clock rx_clk -min $min_offset [get_ports rx_data*]
    return $latency
}
::rx_data_budget
set rx_arrival [at_mean_arrival rx_clk]
set_input_delay {*}$rx_arrival -max 482 [get_ports {scan_in[0]}]
set_input_delay {*}$rx_arrival -min 0 [get_ports {scan_in[0]}]

# rx reset
set_input_delay {*}$rx_arrival 0 [get_ports rx_rst_n]
# rx_rst_n is asserted asynchronously and feeds only its synchronizer, so
# its wire is bounded to half an rx_clk period instead of timed.
set_max_delay -ignore_clock_latency 600 -from [get_ports rx_rst_n] -to [get_cells {u_rx_reset_sync.u_sync.stage1*}]
set_false_path -hold -from [get_ports rx_rst_n] -to [get_cells {u_rx_reset_sync.u_sync.stage1*}]

# Lock state
set_output_delay {*}$rx_arrival 0 [get_ports lnk_locked]
# lnk_locked leaves from an rx_clk flop and the top synchronizes it on
# clk_core. The partition keeps 400 ps of that crossing's 888.9 ps.
set_max_delay -ignore_clock_latency 400 -from [get_clocks rx_clk] -to [get_ports lnk_locked]
set_false_path -hold -from [get_clocks rx_clk] -to [get_ports lnk_locked]

# Core side
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports core_rst_n]
set_input_delay {*}$core_arrival -max 356 [get_ports {scan_in[1]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$core_arrival -max 480 [get_ports {lnk_data* lnk_valid lnk_marker lnk_first lnk_event*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {lnk_data* lnk_valid lnk_marker lnk_first lnk_event*}]

# Elastic buffer, rx_clk to clk_core
# The Gray write pointer goes through a two-flop synchronizer. Its wires are
# bounded to one clk_core period so that no two codes reach stage1 together.
set_max_delay -ignore_clock_latency 888.9 -from [get_cells {u_elastic.write_pointer*}] -to [get_cells {u_elastic.u_write_pointer_sync.stage1*}]
set_false_path -hold -from [get_cells {u_elastic.write_pointer*}] -to [get_cells {u_elastic.u_write_pointer_sync.stage1*}]
# The clear handshake state (rx_stop, rx_park) is synchronized bit by bit.
set_max_delay -ignore_clock_latency 888.9 -from [get_cells {u_elastic.rx_stop* u_elastic.rx_park*}] -to [get_cells {u_elastic.u_write_state_sync.stage1*}]
set_false_path -hold -from [get_cells {u_elastic.rx_stop* u_elastic.rx_park*}] -to [get_cells {u_elastic.u_write_state_sync.stage1*}]
# An entry is read no earlier than two clk_core edges after its pointer
# step reaches stage1, so a read mux bounded to one clk_core period has
# settled when read_word captures it.
set_max_delay -ignore_clock_latency 888.9 -from [get_cells {u_elastic.entries*}] -to [get_cells {u_elastic.read_word* u_elastic.read_marker* u_elastic.read_first*}]
set_false_path -hold -from [get_cells {u_elastic.entries*}] -to [get_cells {u_elastic.read_word* u_elastic.read_marker* u_elastic.read_first*}]

# Elastic buffer, clk_core to rx_clk
# core_hold is the clear request to the write side, one bit through a
# two-flop synchronizer.
set_max_delay -ignore_clock_latency 888.9 -from [get_cells {u_elastic.core_hold*}] -to [get_cells {u_elastic.u_core_hold_sync.stage1*}]
set_false_path -hold -from [get_cells {u_elastic.core_hold*}] -to [get_cells {u_elastic.u_core_hold_sync.stage1*}]

# Event counts, rx_clk to clk_core
# Each event stream crosses as a Gray count through a two-flop synchronizer,
# bounded like the write pointer.
set_max_delay -ignore_clock_latency 888.9 -from [get_cells {u_status.*.rx_code*}] -to [get_cells {u_status.*.u_code_sync.stage1*}]
set_false_path -hold -from [get_cells {u_status.*.rx_code*}] -to [get_cells {u_status.*.u_code_sync.stage1*}]
