# Global route

source flow/common/open.tcl

# Open the placed database
# A level may give its own procedure, open_route_stage, to open it (the
# top opens one corner without its SDC and leaves the rx data hold to the
# partition).
if {[info commands open_route_stage] ne ""} {
    open_route_stage
} else {
    open_stage propagated
}
set block [ord::get_db_block]

# Keep the clock layers and the wide rule to the trunk
# The router puts every clock net that reaches no register on the clock
# layers. Where a level names its trunk's non-default rule, only the nets
# with that rule, and the nets of the leaf trees whose pins span at least
# clock_layer_span um (half perimeter), stay clock nets for this route, so
# the trunk keeps M6 and M7 and the short upper levels of the leaf trees
# route like signals. A long root of a leaf tree routed as a signal went
# to the lower layers: an 89 um root into plane 3's edge registers took
# 127 ps and 382 ps of slew, and its registers missed hold by 77 ps. The
# tree builder's own rule on the leaf trees' roots is dropped: the router
# charged such a net up to 200 tracks in a tile of 21, and after timing
# repair the incremental route stopped on that congestion (GRT-0232).
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set lowered {}
if {[info exists trunk_ndr_name]} {
    set unruled 0
    set long 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $trunk_ndr_name} continue
        if {$rule ne "NULL"} {
            $net setNonDefaultRule NULL
            incr unruled
        }
        if {[info exists clock_layer_span] && [net_span $net] >= $clock_layer_span} {
            incr long
            continue
        }
        $net setSigType SIGNAL
        lappend lowered $net
    }
    puts "global_route: [llength $lowered] clock nets outside the trunk route as signals, $long longer ones stay clock nets, $unruled clock nets lost the tree's rule"
}

# Route globally
# Without -allow_congestion the stage stops on any overflow.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
pin_access
set iterations {}
if {[info exists global_route_iterations]} {
    set iterations [list -congestion_iterations $global_route_iterations]
}
global_route {*}$iterations -congestion_report_file [report_file congestion.rpt] -verbose

# A level whose open_route_stage leaves the SDC out reads it now.
if {[info commands constrain_route_stage] ne ""} {
    constrain_route_stage
}

# Repair on the routed parasitics
estimate_parasitics -global_routing
puts "global_route: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps before repair"
if {[info exists repair_max_fanout]} {
    set_max_fanout $repair_max_fanout [current_design]
}
if {[info exists routed_slew_margin]} {
    repair_design -slew_margin $routed_slew_margin
} else {
    repair_design
}
repair_timing -setup -setup_margin $setup_slack_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_slack_margin

# Legalize and reroute the changed nets
set_placement_padding -global -left 1 -right 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_repair.rpt]
check_placement -verbose
estimate_parasitics -global_routing
puts "global_route: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps after repair"

# The leaf trees are clock nets again in the saved database
foreach net $lowered {
    $net setSigType CLOCK
}

save_stage
