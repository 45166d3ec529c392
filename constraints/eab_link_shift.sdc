# eab_link scan shift mode

# scan_clk
# In shift the top drives its scan clock into both clock pins. Each pin
# takes a clock of its own with the same waveform, so the paths between
# them are timed as synchronous. scan_clk on clk_core clocks the core
# logic, and scan_clk_pin clocks the rx logic through u_rx_clock_mux.
# The sign-off limits of shift name scan_clk, which scan_clk_pin meets by
# its port.
create_clock -name scan_clk -period 10000 [get_ports clk_core]
create_clock -name scan_clk_pin -period 10000 [get_ports scan_clk]
# The top feeds the scan_clk pin from the partition's own clk_core branch
# through its scan clock gate, so the pin lags clk_core by 45 to 53 ps at
# SS and 22 to 26 ps at FF on the placed top. Give scan_clk_pin that lag as
# source latency, with the early figure under the fastest and the late one
# over the slowest, so that hold on either side of the two pins is never
# optimistic.
set_clock_latency -source -early 20 [get_clocks scan_clk_pin]
set_clock_latency -source -late 55 [get_clocks scan_clk_pin]
set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_clk_pin}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_clk_pin}]

# Test controls
# Shift mode: the clock mux passes scan_clk and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The clock mux takes scan_clk in shift, so rx_clk reaches no register.
# Hold it at 0 to keep the unclocked port out of timing.
set_case_analysis 0 [get_ports rx_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Neighbours
# Timing views are written with port_drivers set to 0, as in functional mode.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester budget
# Every other port is given 40% of the scan period on each side. The
# inputs count from the register nearest scan_clk_pin's mean arrival, since
# the rx flops are most of the scan flops (3,013 of 3,218 clock pins).
set scan_arrival [at_mean_arrival scan_clk_pin]
set data_inputs [get_ports {rx_data* rx_rst_n core_rst_n scan_in*}]
set_input_delay {*}$scan_arrival -max 4000 $data_inputs
set_input_delay {*}$scan_arrival -min 0 $data_inputs
# Count the outputs from the edge at the clk_core pin. Most outputs leave
# clk_core flops, and counted from the rx mean they would take on
# scan_clk_pin's late latency and ask for hold delay that costs their
# functional setup at SS.
set data_outputs [all_outputs]
set_output_delay -clock scan_clk -max 4000 $data_outputs
set_output_delay -clock scan_clk -min 0 $data_outputs
