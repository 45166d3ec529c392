# eab_top floorplan and scan plan

# Outline
# Four partitions of 42.12 um with 12 um channels, a 12 um north strip and
# a 6 um south strip fix the height. Utilization counts the standard cells
# and the SRAMs over the core less the partitions. It is 52% at the
# floorplan and grows with the buffers of placement and repair.
set plan_die_height {222.4 222.6}
set plan_utilization_setting 0.52
set plan_utilization {0.50 0.58}

# Layers
set plan_max_routing_layer M7
set plan_supply_layer M7
set plan_pin_layers {M4 M5 M6}

# Pin sides
set plan_pin_sides {
    west {rx_clk* rx*_rst_n rx*_data*}
    east {eg_data* eg_valid* eg_tag* eg_credit}
    north {clk_core rst_core_n clk_cfg_out s_axi_*}
    south {scan_clk scan_en test_mode scan_in* scan_out*}
}

# Partition column
# The partitions stand flush with the 3 um rx pin strip, u_link0 at the
# north, with plain channels of at most 12 um between them.
set plan_partitions {u_link*}
set plan_column {3.0 12.0}

# Macros
# Partitions stand upright. In each plane the west bank column is mirrored
# so that both columns face the shared channel, and the schedule SRAM stands
# mirrored at the north end of the merge strip.
set plan_macros {
    u_link* R0
    u_deskew*g_bank*[01]* MY
    u_deskew*g_bank*[23]* R0
    u_schedule* MY
}

# Keep-outs
# Half a micron round every macro, the partition channels up to the west
# bank column, and the ten reserved M7 bands. The two banks of a column
# stand 0.96 um apart, so their keep-outs overlap.
set plan_keepouts {
    {place 2.500 167.884 93.356 211.004}
    {place 2.500 113.932 93.356 157.052}
    {place 2.500 59.980 93.356 103.100}
    {place 2.500 6.028 93.356 49.148}
    {place 97.356 189.436 115.076 212.036}
    {place 132.076 189.436 149.796 212.036}
    {place 97.356 166.876 115.076 189.476}
    {place 132.076 166.876 149.796 189.476}
    {place 97.356 135.484 115.076 158.084}
    {place 132.076 135.484 149.796 158.084}
    {place 97.356 112.924 115.076 135.524}
    {place 132.076 112.924 149.796 135.524}
    {place 97.356 81.532 115.076 104.132}
    {place 132.076 81.532 149.796 104.132}
    {place 97.356 58.972 115.076 81.572}
    {place 132.076 58.972 149.796 81.572}
    {place 97.356 27.580 115.076 50.180}
    {place 132.076 27.580 149.796 50.180}
    {place 97.356 5.020 115.076 27.620}
    {place 132.076 5.020 149.796 27.620}
    {place 149.796 179.404 159.156 222.404}
    {place 0.000 156.552 97.356 168.384}
    {place 0.000 102.600 97.356 114.432}
    {place 0.000 48.648 97.356 60.480}
    {M7 7.984 0 13.808 222.480}
    {M7 25.328 0 31.152 222.480}
    {M7 42.672 0 48.496 222.480}
    {M7 60.016 0 65.840 222.480}
    {M7 77.360 0 83.184 222.480}
    {M7 94.704 0 100.528 222.480}
    {M7 111.984 0 117.808 222.480}
    {M7 129.328 0 135.152 222.480}
    {M7 146.672 0 152.496 222.480}
    {M7 164.016 0 169.840 222.480}
}

# Placed groups
# The root mux and the clk_cfg divider stand in the north strip beside the
# clk_core pin. The configuration registers, with their event counters,
# are placed by the placer in the north strip and the plane 0 block, north
# of the plane 1 block: fixed in the strip over the top partition, their
# logic overflowed its horizontal tracks. The event capture registers
# (event_seen) stand where their events arrive and are not held here. The
# nine regional gates with their enable registers, and the release
# registers, stand in the gap between the plane 1 and plane 2 blocks.
set plan_places {
    {u_clocks.u_core_mux.* 76.859 210.504 96.859 222.480}
    {u_clocks.cfg_divider* 76.859 210.504 96.859 222.480}
    {u_clocks.u_cfg_buf.* 76.859 210.504 96.859 222.480}
    {u_clocks.u_cfg_mux.* 76.859 210.504 96.859 222.480}
    {u_clocks.u_gate_*.u_icg 97.356 103.652 149.796 113.404}
    {u_clocks.*_gate_enable* 97.356 103.652 149.796 113.404}
    {u_release.* 97.356 103.652 149.796 113.404}
    {u_regs.counter* 3.000 157.604 173.394 222.480}
    {u_regs.access* 3.000 157.604 173.394 222.480}
}

# Reserved tracks
# A third of the M7 tracks in ten bands
set plan_reserved {{M7 0.333 10}}

# Scan chains
# Eight top chains, each on one clock net
set plan_chains {
    {scan_in[8] scan_out[8]}
    {scan_in[9] scan_out[9]}
    {scan_in[10] scan_out[10]}
    {scan_in[11] scan_out[11]}
    {scan_in[12] scan_out[12]}
    {scan_in[13] scan_out[13]}
    {scan_in[14] scan_out[14]}
    {scan_in[15] scan_out[15]}
}
