# eab_top functional mode

# Core clock
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Configuration clock
# Defined on the kit buffer after the divider flop, because the tree
# builder stops on a generated clock at a register output.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 2 [get_pins u_clocks.u_cfg_buf.u_buf/Y]
set_clock_uncertainty -setup 53 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Forwarded configuration clock
create_generated_clock -name clk_cfg_out -source [get_pins u_clocks.u_cfg_buf.u_buf/Y] \
    -master_clock clk_cfg -divide_by 1 [get_ports clk_cfg_out]
set_clock_uncertainty -setup 53 [get_clocks clk_cfg_out]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg_out]

# Recovered link clocks
foreach plane {0 1 2 3} {
    create_clock -name rx_clk$plane -period 1204.7 [get_ports rx_clk$plane]
}
set_clock_uncertainty -setup 36 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [get_clocks rx_clk*]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode
# Every clock mux selects its functional clock and the gates follow their
# enables. The scan pins are held low outside shift mode, which keeps the
# chains out of functional timing.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

# Each partition holds its chain outputs at 0 while test_mode is 0.
set_case_analysis 0 [get_pins u_link*/scan_out*]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]

# Neighbours
set egress_outputs [get_ports {eg_data* eg_valid* eg_tag*}]
set_load 10 $egress_outputs
set_load 4 [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bresp* s_axi_bvalid s_axi_rdata* s_axi_rresp* s_axi_rvalid clk_cfg_out scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# Plane links
foreach plane {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$plane]
    set_input_delay {*}$outside -max 480 [get_ports rx${plane}_data*]
    set_input_delay {*}$outside -min 0 [get_ports rx${plane}_data*]
}

# Egress and credit return
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 445 [get_ports eg_credit]
set_input_delay {*}$outside -min 0 [get_ports eg_credit]
set_output_delay {*}$outside -max 480 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# AXI4-Lite
# The master runs on the forwarded clock, so the budgets count from the
# clk_cfg_out pin.
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set outside [at_mean_arrival clk_cfg_out]
set_input_delay {*}$outside -max 710 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 710 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# The forwarded clock itself leaves as data of clk_cfg. Its zero output
# delay only keeps the port constrained, since no register samples it here.
set_output_delay 0 -clock clk_cfg [get_ports clk_cfg_out]

# Resets
# Each reset is asynchronous at its pin and enters a two-flop synchronizer
# on its own clock, inside the partitions for the rx resets. The wire to the
# first stage is bounded by one period of that clock, and hold is not
# checked because the first stage may resolve either way.
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports rst_core_n]
# Bound the core reset to one clk_core period
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_core_n]

set outside [at_mean_arrival clk_cfg_out]
set_input_delay {*}$outside -max 710 [get_ports s_axi_aresetn]
set_input_delay {*}$outside -min 0 [get_ports s_axi_aresetn]
# Bound the AXI reset to one clk_cfg period
set_max_delay 1777.8 -ignore_clock_latency -from [get_ports s_axi_aresetn]
# No hold check on the asynchronous AXI reset
set_false_path -hold -from [get_ports s_axi_aresetn]

foreach plane {0 1 2 3} {
    set_input_delay {*}[at_mean_arrival rx_clk$plane] 0 [get_ports rx${plane}_rst_n]
}
# Bound the rx resets to one rx_clk period
set_max_delay 1204.7 -ignore_clock_latency -from [get_ports rx*_rst_n]
# No hold check on the asynchronous rx resets
set_false_path -hold -from [get_ports rx*_rst_n]

# Lock state
# lnk_locked leaves each partition from an rx_clk flop and is synchronized
# on clk_core at the top. Only the four first stages are named, so any
# other path from rx_clk to clk_core is timed as a synchronous one.
set lock_stages [get_cells {u_planes.u_plane*.u_lock_sync.stage1*}]
# Bound the lock state wire to one clk_core period
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rx_clk*] -to $lock_stages
# No hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks rx_clk*] -to $lock_stages
