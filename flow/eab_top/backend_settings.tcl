# eab_top back-end settings

# Clock trunk
# The trunk and the partition branches are routed at double width and
# spacing on M7, and at double spacing on M6, whose width table allows no
# width between 0.032 and 0.16 um. The tree builder skips a net that a
# buffer of its own list drives, so the taps use a buffer that the list
# leaves out.
set trunk_buffer BUFx16f_ASAP7_75t_L
set branch_buffer BUFx12_ASAP7_75t_L
set tap_buffer BUFx6f_ASAP7_75t_L
# Roots whose tree hangs 100 um or more away, the west and south taps and
# the deskew edge roots, drive that wire with a BUFx12f. Driven by a BUFx4
# at the end of the balance delays, the south tap's wire came out 48 ps
# apart on global routes of two runs with one estimate.
set far_tap_buffer BUFx12f_ASAP7_75t_L
# The leaves of the channel between the partitions and the banks, which
# get no tree
set channel_leaf_buffer BUFx8_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set trunk_rule {M6 0.032 0.064 M7 0.064 0.064}

# Test port trees
# The longest test_mode wire once the scan clock gates move, in um, and the
# most register loads on a scan_en net.
set test_mode_wire_length 40
set scan_enable_fanout 32

# Clock tree
# Clock wires are estimated on M5 (19 ohm/um), since the platform's mean
# of 51 ohm/um would make the tree look slower than it routes.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# Routed offsets, in ps
# The balance times the trees on placement estimates, with every clock wire
# on M5. On the extracted routes of the top at 3243b25, before the ECO,
# plane 3's edge registers arrived 37 ps later than that, plane 3's banks
# 11 ps and the north strip 9 ps, and the other regions within 8 ps, apart
# from the south and west taps, which came 10 and 29 ps early. The
# balance aims the late regions that much early. An early region is left
# to the ECO's leaf trim, which can add delay but never remove it.
# In flat timing the partitions' clk_core flops came 7 ps after their pin's
# estimate plus the view's latest insertion.
set routed_offset {north 9 deskew3 11 deskew3_edge 37 link 7}

# clk_core insertion inside the routed partition at each corner, in ps,
# from its pin to its earliest and latest flop
set link_clock_insertion_range {slow {169.5 208.2} fast {98.0 125.2}}

# Clock nets that do not reach a register directly go on M6 and M7, which
# puts the trunk on M7 where the reservation leaves tracks. The global
# route keeps that to the nets with the trunk's rule and to the nets of the
# leaf trees whose pins span 40 um or more, the roots into the north and
# south strips among them, and routes the other upper levels of the leaf
# trees as signals: with all of them on M6 and M7, M7 overflowed, and from
# M4 the router took the trunk down to M5.
set min_clock_layer M6
set trunk_ndr_name clock_trunk
set clock_layer_span 40

# Timing repair, in ps
set setup_slack_margin 20
set hold_slack_margin 15

# Routing
# The router takes the non-default rule off congested clock nets only
# between rounds of iterations, and a round that ends with overflow and no
# congested clock net ends the route. The last overflow sits at the
# partition column's north-east and south-east corners, where plane 0's
# and plane 3's logic in the north and south strips turns towards the
# banks: 15 iterations left nine gcells one track over there, and 30
# reached none. The repair's incremental routes add buffers at those
# corners, and at an adjustment of 0.22 they stopped on that congestion
# (GRT-0232), as they had at 0.25 in release 1.3, each time after the
# router's "[WARNING GRT-0704] Try reduce the layer adjustment". The top
# takes the router's figure, 0.18.
set global_route_adjustment 0.18
set global_route_iterations 30

# In release 1.0 the ECO found 31 pins over the slew limit at SS on the
# extracted parasitics that the repair on global routes had passed, so that
# repair keeps 30% of slew margin, as the partition's does.
set routed_slew_margin 30

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Open a stage at one corner
# With both corners in one session, clk_cfg and the forwarded clk_cfg_out
# take latency from both, and their paths read over 300 ps of hold
# violation that neither corner has alone. The back end therefore repairs
# each corner in a session of its own.
# An SDC of "none" opens the corner without constraints, which
# constrain_corner reads later in the session.
proc open_corner {corner {sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::func_sdc
    }
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty $lib
    }
    read_db $::env(INPUT_DB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
    set_dont_use $::dont_use_cells
    set_wire_rc -clock -layer $::clock_wire_layer
    if {$sdc ne "none"} {
        constrain_corner $sdc
    }
}

proc constrain_corner {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Open the regional gates in shift
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
# test_mode is left free, and the clock muxes and the partitions' scan
# clock gates alone are held in their shift state.
proc open_shift_gates {} {
    unset_case_analysis [get_ports test_mode]
    foreach mux {u_core_mux u_cfg_mux} {
        set_case_analysis 1 [get_pins u_clocks.$mux.u_mux/B2]
        set_case_analysis 0 [get_pins u_clocks.$mux.u_mux/A2]
    }
    set_case_analysis 1 [get_pins u_scan_gate*.u_and/B]
}

# Open the global route at the slow corner
# Fast-corner hold is repaired in a session of its own.
# The router takes as clock nets all nets that the timing graph reaches
# from a clock source, whatever their signal type, and routes those that
# reach no register on the clock layers; with the SDC read, every upper
# level of every tree went on M6 and M7 and M7 overflowed. So the route
# runs before the SDC is read, only the nets that the stage keeps as clock
# nets go on M6 and M7, and the stage reads the SDC for the repair
# (constrain_route_stage).
proc open_route_stage {} {
    open_corner slow none
}

proc constrain_route_stage {} {
    constrain_corner $::func_sdc
}
