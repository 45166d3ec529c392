# eab_top flow settings

set design_name eab_top
set func_sdc constraints/eab_top_func.sdc
set shift_sdc constraints/eab_top_shift.sdc

# Shift mode holds test_mode at 1, and OpenSTA passes no clock edge through
# an ICG whose SE is held at 1. The partition views also carry only their
# functional clocks. The flow check therefore leaves shift-mode endpoints
# to the early sign-off, which times both.
set setup_unchecked [dict create $shift_sdc "OpenSTA stops the clock at the regional gates held open by test_mode, and the partition views have no shift clock; signoff run --early judges these endpoints"]

# Floorplan
# Widths from the west and heights from the north, in um. The die is
# rounded to whole sites and rows when it is made. The merge strip takes
# the die to the outline frozen with the RTL: 52% top utilization with the
# synthesized cells (5,979.1 um2 with scan flops) and SRAMs (6,129.6 um2),
# which is 173.394 x 222.48 um (specification, section Outline at RTL
# freeze).
set utilization 0.52
set site asap7sc7p5t
set rx_pin_strip 3.0
set link_to_deskew 5.0
set shared_channel 18.0
set merge_strip 24.08
set north_strip 12.0
set link_channel 12.0
set partition_pin_layers {M4 M6}
set south_strip 6.0

# Keep-outs
# The gap between the stacked banks of a column is 20 M4 tracks, inside
# their halos.
set macro_halo 0.5
set bank_gap 0.96
set schedule_margin 0.6

# M7 reservation for the cross-port buses
# Each band is a whole number of tracks, rounded up so that the bands
# together hold at least a third of the tracks.
set reserved_layer M7
set reserved_bands 10

# Power grid
set grid_top_layer M7
set strap_width 0.544
set strap_spacing 0.5
set via_cut_pitch_m7 0.078

# Scan
# Each chain is {scan input, scan output, clock net of its flops}, and
# {part parts} splits a clock net by location. The partitions hold
# scan_in[7:0]. clk_merge carries 3,660 flops and is split in two, which
# gives eight chains on seven nets.
set scan_chains {
    {scan_in[8] scan_out[8] u_clocks.u_core_mux.u_mux/Y}
    {scan_in[9] scan_out[9] u_clocks.u_gate_deskew0.u_icg/GCLK}
    {scan_in[10] scan_out[10] u_clocks.u_gate_deskew1.u_icg/GCLK}
    {scan_in[11] scan_out[11] u_clocks.u_gate_deskew2.u_icg/GCLK}
    {scan_in[12] scan_out[12] u_clocks.u_gate_deskew3.u_icg/GCLK}
    {scan_in[13] scan_out[13] u_clocks.u_gate_merge.u_icg/GCLK {0 2}}
    {scan_in[14] scan_out[14] u_clocks.u_gate_merge.u_icg/GCLK {1 2}}
    {scan_in[15] scan_out[15] u_clocks.u_cfg_mux.u_mux/Y}
}

# Placement
set place_density 0.60

# Electrical repair
# repair_design leaves a net that case analysis holds unbuffered, and
# scan_en reaches every top scan flop, so the case on these ports is
# lifted for the repair. The same gives every test port its buffer, and
# buffers scan_clk from its south pin to the root muxes at the north edge.
set repair_held_ports {scan_en test_mode scan_clk scan_in*}
set repair_held_pins {u_link*/scan_out*}

# Clock cluster
# The nine regional gates stand at a 3.24 um pitch in the gap between the
# plane 1 and plane 2 blocks.
set regional_gates 9
set cluster_pitch 3.24

# Spare cells
# Each region is a box in um, its number of clusters and the clock of its
# flops, about 2% of the cell area in all. Boxes follow the strips of the
# floorplan: the AXI and register strip, the clock cluster gap with
# release, the merge and egress strip, each plane's deskew channel, and
# the north strip, the south strip and the gaps between the other planes.
# Each takes the clock of the registers that release 1.2 placed there. In
# the cluster gap they keep to both ends, clear of the gate row and the
# trunk taps around x = 123.6 um. None stands in a partition channel.
set spare_regions {
    registers  95.0 212.5 172.0 221.5 10 u_clocks.u_core_mux.u_mux/Y
    axi       105.0 215.0 128.0 221.5  2 clk_cfg_out
    cluster_w  98.0 104.5 108.0 112.5  3 u_clocks.u_core_mux.u_mux/Y
    cluster_e 139.0 104.5 149.0 112.5  3 u_clocks.u_core_mux.u_mux/Y
    merge     151.0   6.0 172.0 178.0 14 u_clocks.u_gate_merge.u_icg/GCLK
    deskew0   116.0 168.0 131.0 211.0  4 u_clocks.u_gate_deskew0.u_icg/GCLK
    deskew1   116.0 114.0 131.0 157.0  4 u_clocks.u_gate_deskew1.u_icg/GCLK
    deskew2   116.0  60.0 131.0 103.0  4 u_clocks.u_gate_deskew2.u_icg/GCLK
    deskew3   116.0   6.0 131.0  49.0  4 u_clocks.u_gate_deskew3.u_icg/GCLK
    north       5.0 212.5  93.0 221.5  6 u_clocks.u_gate_deskew0.u_icg/GCLK
    gap01      98.0 158.5 149.0 166.5  5 u_clocks.u_gate_deskew1.u_icg/GCLK
    gap23      98.0  50.5 149.0  58.5  5 u_clocks.u_gate_merge.u_icg/GCLK
    south      95.0   0.6 170.0   5.0  4 u_clocks.u_gate_deskew3.u_icg/GCLK
}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Placed timing
# Worst setup slack allowed at placement, in ps
set slack_targets {clk_core -44 clk_cfg -89}
