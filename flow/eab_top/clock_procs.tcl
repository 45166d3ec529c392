# eab_top clock procedures
# Shared by the clock trunk, tree and balance stages. Each sets stage to
# its name for the error messages and sources this after open_stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "$::stage: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    return [[[find_inst $inst] findITerm $pin] getNet]
}

# The net driven by the first cell that matches pattern, a tap buffer
proc tap_net {pattern} {
    return [[[find_inst [get_full_name [lindex [get_cells $pattern] 0]]] findITerm Y] getNet]
}

# Roots of the leaf trees, by region
# A deskew region whose registers reach beside the partitions has two
# roots after the trunk stage, one for its banks and one for that edge.
proc clock_regions {} {
    set regions [dict create \
        free [tap_net clk_free_tap*] \
        west [tap_net clk_west_tap*] \
        south [tap_net clk_south_tap*] \
        north [tap_net clk_north_tap*] \
        merge [pin_net u_clocks.u_gate_merge.u_icg GCLK]]
    if {[llength [get_cells -quiet clk_channel_tap*]]} {
        dict set regions channel [tap_net clk_channel_tap*]
    }
    foreach plane {0 1 2 3} {
        if {[llength [get_cells -quiet clk_deskew${plane}_bank_root*]]} {
            dict set regions deskew$plane [tap_net clk_deskew${plane}_bank_root*]
            dict set regions deskew${plane}_edge [tap_net clk_deskew${plane}_edge_root*]
        } else {
            dict set regions deskew$plane [pin_net u_clocks.u_gate_deskew$plane.u_icg GCLK]
        }
    }
    return $regions
}
