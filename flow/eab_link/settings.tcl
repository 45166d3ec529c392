# eab_link flow settings

set design_name eab_link
set func_sdc constraints/eab_link_func.sdc
set shift_sdc constraints/eab_link_shift.sdc

# Floorplan
# Rows are 0.27 um, so 156 rows fill the 42 um slot of the partition
# column. The core keeps two rows at the top and bottom and 1.08 um at each
# side, where the M6 straps stop short of the pins.
set utilization 0.58
set die_height 42.12
set core_margin_x 1.08
set core_margin_y 0.54
set site asap7sc7p5t

# Spare cells
# Each region is a box in um, its number of clusters and the clock of its
# flops, about 2% of the cell area in all. Late fixes land mostly in the
# lock, marker and elastic control logic, so those boxes stand where
# release 1.2 placed them, and the rest are spread over the core.
set spare_regions {
    lock          17.0  8.0 29.0 34.0 4 u_rx_clock_mux.u_mux/Y
    marker         5.0 22.0 17.0 38.0 3 u_rx_clock_mux.u_mux/Y
    elastic_write 44.0  8.0 56.0 34.0 4 u_rx_clock_mux.u_mux/Y
    elastic_read  80.0  6.0 87.5 36.0 3 clk_core
    spread_rx      2.0  2.0 60.0 40.0 6 u_rx_clock_mux.u_mux/Y
    spread_core   60.0  2.0 87.5 40.0 3 clk_core
}

# Pins
# An M6 shape may not be an even multiple of its 0.032 um minimum tall, so
# M6 pins are one wire wide. M4 pins stay at 0.064 um.
set pin_layers {M4 M6}
set pin_length 0.8
set pin_widths {M4 0.064 M6 0.032}

# Pin access strips
# The top level's router finds no planar access into a hard block, only a
# via from M4 up to M5 or from M6 up to M7 over the pin (DRT-0073 on every
# M4 pin while the block was covered to M6). The outer 0.4 um of each pin
# edge therefore holds only the pins on M4 to M6, and the abstract leaves
# it open to the top. The partition reaches its pins over their inner
# 0.4 um.
set pin_access_strip 0.4
set pin_access_layers {M4 M5 M6}
set west_pins {rx_data[127:64] rx_clk rx_rst_n rx_data[63:0]}
# scan_clk stands next to clk_core, since the top drives both from one
# branch net.
set east_pins {lnk_data[127:64] lnk_valid lnk_marker lnk_first clk_core scan_clk core_rst_n
    lnk_locked lnk_event[3:0] lnk_data[63:0] scan_en test_mode scan_in[1:0] scan_out[1:0]}

# Power grid
set grid_top_layer M6

# Timing views
# One view a corner serves both modes at the top, so the views are written
# with the test ports free and scan_clk as a clock of its own. The chain
# outputs then carry their shift arcs.
set view_free_ports {test_mode scan_en scan_clk}
set view_test_clock {scan_clk 10000}

# Scan
# Each chain is {scan input, scan output, clock net of its flops}.
set scan_chains {
    {scan_in[0] scan_out[0] u_rx_clock_mux.u_mux/Y}
    {scan_in[1] scan_out[1] clk_core}
}

# Placement
set place_density 0.68

# Electrical repair
# repair_design leaves a net that case analysis holds unbuffered, and
# scan_en alone reaches 3,173 SE pins. Sign-off judges the slew of every
# pin, so the case on these ports is lifted for the repair.
set repair_held_ports {scan_en test_mode}

# Clock tree
# Clock wires are estimated on M5 (19 ohm/um), where the trunks are routed,
# since the platform's mean of 51 ohm/um would make the tree look slower.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# Four BUFx4 ahead of the clk_core root add about 90 ps at the slow corner
# and 30 ps at the fast one. In scan shift the lnk outputs leave clk_core
# flops but are timed against scan_clk's mean arrival, which the rx tree
# sets about 190 ps later, and hold buffers big enough for the fast corner
# break the functional output budget at the slow one. The whole tree moves
# together, so functional timing, counted from clk_core's own mean, stays.
set root_delays {clk_core {BUFx4_ASAP7_75t_L 4}}

# The SDC's procedure that counts the rx_data budget from the rx clock's
# latency, called again once a stage has estimated parasitics.
# The flow times the rx_data minimum 20 ps later than sign-off does. The
# hold repair stacks its buffers at one spot, and legalization spreads
# them along the wire: in the release 1.3 candidate every routed rx_data
# path had at least 31.6 ps of hold slack at FF against the repair's 15 ps
# margin. Each ps of that padding costs about 4 ps at SS, where a trial
# build's final report gave the same paths 0.1 ps of setup slack against
# the maximum counted from the rx registers. At 12 ps, the next trial's
# worst routed rx_data hold at FF was 19.5 ps, and one chain whose buffers
# legalization had spread over 15 um left its path 1.9 ps of setup slack.
set latency_budgets {{::rx_data_budget 20}}

# Timing repair, in ps
set setup_slack_margin 20
set hold_slack_margin 15

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set global_route_adjustment 0.25

# Extracted slews came out up to 1.7 times the estimate on long nets with
# many loads (370 ps on a 56-load OR5 select net against the 320 ps limit).
# Such nets are split at 24 loads, and the repair on global routes keeps
# 30% of slew margin.
set routed_slew_margin 30
set repair_max_fanout 24

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Placed timing
# Worst setup slack allowed at placement, in ps
set slack_targets {clk_core -44 rx_clk -60}
