# eab_top clock trunk

set stage clock_trunk
source flow/common/open.tcl
open_stage
source [file join [file dirname [info script]] clock_procs.tcl]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Find the cluster between the plane 1 and plane 2 banks
# The trunk column is the middle of the shared channel between the bank
# columns, and the cluster is centred on it in the gap between the blocks.
set plane1_south 1e9
set plane2_north -1e9
set west_column_east -1e9
set east_column_west 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    set box [$inst getBBox]
    if {[string match u_deskew1.* [$inst getName]]} {
        set plane1_south [expr {min($plane1_south, [$box yMin])}]
    }
    if {[string match u_deskew2.* [$inst getName]]} {
        set plane2_north [expr {max($plane2_north, [$box yMax])}]
    }
    if {[$inst getOrient] eq "MY"} {
        set west_column_east [expr {max($west_column_east, [$box xMax])}]
    } else {
        set east_column_west [expr {min($east_column_west, [$box xMin])}]
    }
}
set trunk_x [expr {($west_column_east + $east_column_west) / 2.0 / $dbu}]
set cluster_y [expr {($plane1_south + $plane2_north) / 2.0 / $dbu}]
puts "clock_trunk: trunk column x = [format %.3f $trunk_x] um, cluster y = [format %.3f $cluster_y] um"

# Check the cluster
# The placement fixes the gates in the gap, each with its enable register
# and the inverter after it in the row above.
set gap_south [expr {$plane2_north / double($dbu)}]
set gap_north [expr {$plane1_south / double($dbu)}]
foreach region {link0 link1 link2 link3 deskew0 deskew1 deskew2 deskew3 merge} {
    set gate [find_inst u_clocks.u_gate_$region.u_icg]
    lassign [$gate getLocation] gate_x gate_y
    if {[$gate getPlacementStatus] ne "FIRM" || [um $gate_y] < $gap_south || [um $gate_y] > $gap_north} {
        error "clock_trunk: u_gate_$region is not fixed in the cluster gap"
    }
    puts "clock_trunk: u_gate_$region at [um $gate_x] [um $gate_y]"
}

# Insert a buffer and return it
# insert_buffer numbers the names that it is given, so the instance is
# found from what it returns.
proc add_buffer {cell net x y name args} {
    set buffer [insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net {*}$args]
    return [$::block findInst [get_full_name $buffer]]
}

proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
}

proc input_net {inst} {
    return [[$inst findITerm A] getNet]
}

# Build the trunk
# A buffer inserted on a net drives that net's loads and takes a new net
# from its driver, so the stages go in from the cluster back to the root
# mux. The first stands beside the mux and the second in the gap between
# the plane 0 and plane 1 blocks.
set root_box [[find_inst u_clocks.u_core_mux.u_mux] getBBox]
set plane0_south 1e9
set plane0_north -1e9
set plane1_north -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    if {[string match u_deskew0.* [$inst getName]]} {
        set plane0_south [expr {min($plane0_south, [[$inst getBBox] yMin])}]
        set plane0_north [expr {max($plane0_north, [[$inst getBBox] yMax])}]
    }
    if {[string match u_deskew1.* [$inst getName]]} {
        set plane1_north [expr {max($plane1_north, [[$inst getBBox] yMax])}]
    }
}
set trunk_stages [list \
    clk_cluster $trunk_x $cluster_y \
    clk_trunk_middle $trunk_x [expr {($plane0_south + $plane1_north) / 2.0 / $dbu}] \
    clk_trunk_root [expr {[$root_box xMax] / $dbu + 1.0}] [expr {[$root_box yMin] / $dbu - 0.54}]]
# The mux's own net keeps its loads and ends up on the cluster buffer.
set cluster [pin_net u_clocks.u_core_mux.u_mux Y]
set net $cluster
set trunk_nets [list $cluster]
foreach {name x y} $trunk_stages {
    set buffer [add_buffer $trunk_buffer [$net getName] $x $y $name]
    set net [input_net $buffer]
    lappend trunk_nets $net
    puts [format "clock_trunk: %s at %.2f %.2f drives %s" [$buffer getName] $x $y [[output_net $buffer] getName]]
}
set trunk_north [lindex $trunk_nets end-1]

# Split the cluster net into the gates and the taps
# The ungated registers get a tap of their own, and so does each kind of
# enable register. Those in the north strip, with the schedule SRAM, are
# tapped where the trunk leaves the root, and the clk_cfg divider has a tap
# of its own there. clock_balance.tcl adds the delay that balances each tap
# to the leaves of its regions.
# West of the banks the north strip reaches down to the partitions' top
# edge. Registers there go to the north tap too: a leaf of the west tap
# that took three of them and four at the west edge, 85 um apart, broke
# the clock slew limit.
set north_edge [expr {$plane0_north / double($dbu)}]
set link_east [expr {[[[find_inst u_link0] getBBox] xMax] / double($dbu)}]
set link_north [expr {[[[find_inst u_link0] getBBox] yMax] / double($dbu)}]
set link_south [expr {[[[find_inst u_link3] getBBox] yMin] / double($dbu)}]
set bank_west 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [$inst getOrient] eq "MY"} {
        set bank_west [expr {min($bank_west, [[$inst getBBox] xMin] / double($dbu))}]
    }
}
set free_loads {}
set west_loads {}
set south_loads {}
set channel_loads {}
set north_loads {}
set divider_loads {}
set enable_loads {link {} deskew {} merge {}}
foreach term [$cluster getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_R"} continue
    set pin [$inst getName]/[[$term getMTerm] getName]
    if {[regexp {^u_clocks\.(link|deskew|merge)_gate_enable} [$inst getName] -> kind]} {
        dict lappend enable_loads $kind $pin
    } elseif {[string match u_clocks.cfg_divider* [$inst getName]]} {
        lappend divider_loads $pin
    } elseif {[um [lindex [$inst getLocation] 1]] > $north_edge
              || ([um [lindex [$inst getLocation] 0]] < $link_east && [um [lindex [$inst getLocation] 1]] > $link_north)} {
        lappend north_loads $pin
    } elseif {[um [lindex [$inst getLocation] 0]] < $link_east} {
        if {[um [lindex [$inst getLocation] 1]] < $link_south} {
            lappend south_loads $pin
        } else {
            lappend west_loads $pin
        }
    } elseif {[um [lindex [$inst getLocation] 0]] < $bank_west} {
        lappend channel_loads $pin
    } else {
        lappend free_loads $pin
    }
}
set buffer [add_buffer $tap_buffer [$cluster getName] $trunk_x [expr {$cluster_y - 1.89}] clk_free_tap \
    -load_pins $free_loads]
puts "clock_trunk: [$buffer getName] drives [llength $free_loads] ungated clock pins on [[output_net $buffer] getName]"

# Tap the ungated registers behind the partitions apart
# Registers by the rx pins and in the south strip lie west of the banks,
# behind the partitions. In the tree of the free tap, their branch points
# fell on the partitions and were moved aside, which left a leaf 100 um from
# its registers and long-wire buffers 110 ps late. Each group gets a tap of
# its own at the west end of the cluster gap, and so a tree and a delay of
# its own. One tap for both left a leaf across the south strip at 86 ps of
# slew.
set west_x [expr {$bank_west + 1.0}]
# The channel between the partitions and the west bank column holds the
# planes' lock synchronizers and valid flags beside each partition's lnk
# pins, and some event flags. In the free tap's tree, whose leaves stand
# east of that bank column, plane 3's valid flag hung on a plane 2 leaf
# 66 um away, with 89 ps of clock slew at TT, and that leaf was the block's
# latest clk_core arrival. The channel's registers get a tap of their own
# there too.
foreach {name loads y} [list clk_west_tap $west_loads [expr {$cluster_y - 1.89}] \
    clk_south_tap $south_loads [expr {$cluster_y - 2.43}] \
    clk_channel_tap $channel_loads [expr {$cluster_y - 2.97}]] {
    if {![llength $loads]} {
        puts "clock_trunk: no ungated clock pin for $name"
        continue
    }
    set buffer [add_buffer $far_tap_buffer [$cluster getName] $west_x $y $name -load_pins $loads]
    puts "clock_trunk: [$buffer getName] drives [llength $loads] ungated clock pins west of the banks"
}

# Give the channel one leaf beside each partition
# The channel's registers stand in a column 5 um wide and up to 180 um
# long. The tree builder gave them two leaves, each reaching 77 um (78 ps
# of clock slew at SS on the placement estimate), so the channel gets no
# tree: its registers are grouped by the partition they stand beside, and
# each group gets a leaf buffer at its mean position on the channel tap's
# net.
if {[llength $channel_loads]} {
    set channel_tap [output_net [find_inst [get_full_name [lindex [get_cells clk_channel_tap*] 0]]]]
    set groups [dict create]
    foreach pin $channel_loads {
        set inst [find_inst [regsub {/[^/]+$} $pin ""]]
        set y [um [lindex [$inst getLocation] 1]]
        set nearest 0
        set best 1e9
        foreach plane {0 1 2 3} {
            set box [[find_inst u_link$plane] getBBox]
            set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {abs($y - $middle) < $best} {
                set best [expr {abs($y - $middle)}]
                set nearest $plane
            }
        }
        dict lappend groups $nearest $pin
    }
    dict for {plane pins} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [[find_inst [regsub {/[^/]+$} $pin ""]] getLocation] x y
            set sum_x [expr {$sum_x + [um $x]}]
            set sum_y [expr {$sum_y + [um $y]}]
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]
        set buffer [add_buffer $channel_leaf_buffer [$channel_tap getName] $x $y clk_channel_leaf${plane}_ \
            -load_pins $pins]
        puts [format "clock_trunk: %s at %.2f %.2f drives %d channel clock pins beside u_link%d" \
            [$buffer getName] $x $y [llength $pins] $plane]
    }
}
set root_x [expr {[$root_box xMax] / double($dbu) + 4.0}]
set root_y [expr {[$root_box yMin] / double($dbu) - 1.08}]
set buffer [add_buffer $tap_buffer [$cluster getName] $root_x $root_y clk_north_tap -load_pins $north_loads]
[$buffer findITerm A] connect $trunk_north
puts "clock_trunk: [$buffer getName] drives [llength $north_loads] ungated clock pins in the north strip"
set buffer [add_buffer $tap_buffer [$cluster getName] $root_x [expr {$root_y - 0.54}] clk_divider_tap \
    -load_pins $divider_loads]
[$buffer findITerm A] connect $trunk_north
puts "clock_trunk: [$buffer getName] drives the clk_cfg divider"
set slot 0
dict for {kind loads} $enable_loads {
    set buffer [add_buffer $tap_buffer [$cluster getName] [expr {$trunk_x - 12.0 + 9.0 * $slot}] \
        [expr {$cluster_y - 1.89}] clk_enable_${kind}_tap -load_pins $loads]
    puts "clock_trunk: [$buffer getName] drives [llength $loads] enable registers on [[output_net $buffer] getName]"
    incr slot
}

# Give each deskew region's edge registers a root of their own
# A plane's first registers stand beside its partition's output pins,
# west of the banks, and plane 0's in the north strip 100 um from its
# gate. In one tree with the banks they came out up to 55 ps after the
# bank registers, which the balance after the gate could not mend. Where a
# region has such registers, the gate drives two roots, one for the edge
# and one for the banks, and the balance delays each apart.
foreach plane {0 1 2 3} {
    set gate [find_inst u_clocks.u_gate_deskew$plane.u_icg]
    set net [[$gate findITerm GCLK] getNet]
    set edge_loads {}
    set bank_loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set pin [$inst getName]/[[$term getMTerm] getName]
        if {[um [lindex [$inst getLocation] 0]] < $link_east} {
            lappend edge_loads $pin
        } else {
            lappend bank_loads $pin
        }
    }
    if {![llength $edge_loads]} continue
    lassign [$gate getLocation] gate_x gate_y
    set x [um $gate_x]
    set y [expr {[um $gate_y] - 0.54}]
    foreach {kind cell loads} [list edge $far_tap_buffer $edge_loads bank $tap_buffer $bank_loads] {
        set buffer [add_buffer $cell [$net getName] $x $y clk_deskew${plane}_${kind}_root -load_pins $loads]
        puts "clock_trunk: [$buffer getName] drives [llength $loads] clock pins of deskew$plane's [expr {$kind eq "edge" ? "edge" : "banks"}]"
        set x [expr {$x + 1.08}]
    }
}

# Build the partition branches
# Every branch has two buffers and about the same length of wire. The first
# buffer stands at the west end of the cluster gap, and the second in the
# channel between the partitions and the banks, placed so that the path
# through it to the partition pin is as long as the longest branch. That
# sends the short branches of partitions 1 and 2 beyond their pins and
# back. The channels between partitions are blocked, so legalization moves
# a second buffer that falls there to the nearest row beside a partition.
set west_column_west 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [$inst getOrient] eq "MY"} {
        set west_column_west [expr {min($west_column_west, [[$inst getBBox] xMin])}]
    }
}
set pin_ys {}
foreach plane {0 1 2 3} {
    set term [[find_inst u_link$plane] findITerm clk_core]
    set box [$term getBBox]
    dict set pin_ys $plane [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pin_x [expr {[$box xMax] / $dbu}]
}
set channel_x [expr {($pin_x + $west_column_west / $dbu) / 2.0}]
set gap_west [expr {$west_column_west / $dbu + 1.0}]
set reach 0.0
dict for {plane pin_y} $pin_ys {
    set reach [expr {max($reach, abs($pin_y - $cluster_y))}]
}
set branch_nets {}
dict for {plane pin_y} $pin_ys {
    set toward [expr {$pin_y > $cluster_y ? 1 : -1}]
    set direct [expr {abs($pin_y - $cluster_y)}]
    set second_y [expr {$cluster_y + $toward * ($reach + $direct) / 2.0}]
    set net [pin_net u_clocks.u_gate_link$plane.u_icg GCLK]
    lappend branch_nets $net
    foreach {stage x y} [list 2 $channel_x $second_y 1 $gap_west $cluster_y] {
        set buffer [add_buffer $branch_buffer [$net getName] $x $y clk_link${plane}_branch$stage]
        set net [input_net $buffer]
        lappend branch_nets $net
    }
    puts [format "clock_trunk: branch to u_link%d/clk_core (y = %.2f) through %.2f %.2f and %.2f %.2f, %.1f um of wire" \
        $plane $pin_y $gap_west $cluster_y $channel_x $second_y \
        [expr {abs($gap_west - $trunk_x) + abs($gap_west - $channel_x) + abs($second_y - $cluster_y) + abs($second_y - $pin_y) + abs($pin_x - $channel_x)}]]
}

# Put each partition's scan clock gate beside its clk_core pin
# The gate hangs on the branch's last net, so the two clock pins of the
# partition differ in shift by the gate's delay alone.
foreach plane {0 1 2 3} {
    set gate [find_inst u_scan_gate$plane.u_and]
    set box [[[find_inst u_link$plane] findITerm clk_core] getBBox]
    $gate setLocation [expr {[$box xMax] + round($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setPlacementStatus PLACED
}

# Repair the test ports' buffer trees
# The placement repair buffers test_mode and scan_en on placement estimates,
# and every later repair sees both ports held by case analysis. Two kinds
# of net then routed past the slew limit of 0.32 ns at SS:
# * test_mode to the scan clock gates, which move here after that repair.
#   Partition 3's gate hung on a 250 um net from the south edge that routed
#   130 um on M2 and M3 (0.389 ns, 0.158 ns on the placement estimate).
# * scan_en nets of 40 to 72 register loads, routed on M2 and M3 from pin
#   to pin. Most read 0.10 to 0.24 ns, and one of 70 loads in the north
#   strip 0.341 ns (0.096 ns on the estimate).
# Each test_mode net is therefore split to a wire length limit once the
# gates have moved, and each scan_en net into groups of neighbouring loads.
# The resizer's own fanout split hung 32 loads on a BUFx2 across 35 um
# (0.27 ns on the estimate), so each group gets a copy of the net's driver
# at its centre.
proc port_tree_nets {port} {
    set nets {}
    set pending [list [[$::block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    return $nets
}

proc worst_tree_slew {port} {
    set worst 0.0
    foreach net [port_tree_nets $port] {
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    return $worst
}

# Split a net's loads along its longer side into groups of at most limit
proc split_loads {net limit} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } elseif {[$term isInputSignal]} {
            set box [[$term getInst] getBBox]
            lappend loads [list [[$term getInst] getName]/[[$term getMTerm] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set count [llength $loads]
    if {$count <= $limit} {
        return 0
    }
    # Each group's buffer is a copy of the net's driver, so a port that
    # drives the net directly has lost its input buffer.
    if {![info exists driver]} {
        error "clock_trunk: [$net getName] has $count loads and no cell to copy as their driver; its port needs an input buffer"
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    for {set first 0} {$first < $count} {incr first $size} {
        set pins {}
        set x 0.0
        set y 0.0
        foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
            lappend pins [get_pins [lindex $load 0]]
            set x [expr {$x + [lindex $load 1]}]
            set y [expr {$y + [lindex $load 2]}]
        }
        insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pins \
            -location [list [expr {$x / [llength $pins] / $::dbu}] [expr {$y / [llength $pins] / $::dbu}]] \
            -buffer_name scan_enable_split -net_name scan_enable_split_net
    }
    return $groups
}

unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
set before [llength [$block getInsts]]
foreach net [port_tree_nets test_mode] {
    rsz::repair_net_cmd [lindex [get_nets [$net getName]] 0] [sta::distance_ui_sta $test_mode_wire_length] 0 0
}
set test_mode_buffers [expr {[llength [$block getInsts]] - $before}]

set split 0
set scan_enable_buffers 0
foreach net [port_tree_nets scan_en] {
    set groups [split_loads $net $scan_enable_fanout]
    if {$groups} {
        incr split
        incr scan_enable_buffers $groups
    }
}
estimate_parasitics -placement
puts [format "clock_trunk: test_mode split to %.0f um wires with %d buffers, worst slew %.1f ps on estimates" \
    $test_mode_wire_length $test_mode_buffers [worst_tree_slew test_mode]]
puts [format "clock_trunk: %d scan_en nets split to %d loads with %d buffers, worst slew %.1f ps on estimates" \
    $split $scan_enable_fanout $scan_enable_buffers [worst_tree_slew scan_en]]

# Route the trunk and branches at double width and spacing
set widths {}
set spacings {}
foreach {layer width spacing} $trunk_rule {
    lappend widths $layer $width
    lappend spacings $layer $spacing
}
create_ndr -name $trunk_ndr_name -width $widths -spacing $spacings
foreach net [concat $trunk_nets $branch_nets] {
    assign_ndr -ndr $trunk_ndr_name -net [$net getName]
}
puts "clock_trunk: $trunk_ndr_name rule on [expr {[llength $trunk_nets] + [llength $branch_nets]}] nets"

# Legalize and fix the trunk
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clk_* $name] || [string match u_clocks.u_gate_* $name]
        || [regexp {^u_clocks\.(link|deskew|merge)_gate_enable} $name]} {
        $inst setPlacementStatus FIRM
    }
}

# Report the trunk positions
set positions [open [report_file trunk_positions.txt] w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clk_* $name] || [string match u_clocks.u_gate_* $name]
        || [regexp {^u_clocks\.(link|deskew|merge)_gate_enable} $name]} {
        lassign [$inst getLocation] x y
        puts $positions [format "%-45s %-22s %8.3f %8.3f" $name [[$inst getMaster] getName] [um $x] [um $y]]
    }
}
close $positions

save_stage
