# Placed timing and size

source flow/common/open.tcl
open_stage
estimate_parasitics -placement

set block [ord::get_db_block]
set summary [open [report_file placed_summary.txt] w]

# Report slack per clock
# The slack of each path group is read from its worst paths, with no limit
# on their number, so the TNS counts every failing endpoint.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set wns 0.0
    set tns 0.0
    set paths [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    foreach path $paths {
        set slack [get_property $path slack]
        set tns [expr {$tns + $slack}]
        set wns [expr {min($wns, $slack)}]
    }
    set worst [find_timing_paths -path_group $name -sort_by_slack]
    set worst_slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set verdict ""
    if {[dict exists $slack_targets $name] && $worst_slack ne "none"} {
        set target [dict get $slack_targets $name]
        set verdict [expr {$worst_slack >= $target ? ", meets $target ps" : ", misses $target ps"}]
    }
    puts [format "placed: %-8s worst setup slack %s ps, WNS %.1f ps, TNS %.1f ps, %d failing endpoints%s" \
        $name $worst_slack $wns $tns [llength $paths] $verdict]
    puts $summary "wns_$name $wns"
    puts $summary "tns_$name $tns"
    puts $summary "worst_$name $worst_slack"
    puts $summary "failing_$name [llength $paths]"
}
set hold [sta::worst_slack_cmd min]
puts $summary "hold [format %.1f [sta::time_sta_ui $hold]]"

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [report_file placed_setup.txt]
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 3 -fields {slew cap fanout} -digits 1 > [report_file placed_internal.txt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file placed_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file placed_electrical.txt]
check_setup -verbose > [report_file placed_check_setup.txt]

# Count cells, area and flavours
# Spare cells add to the area but not to the cell count or the SLVT share.
set cells 0
set spares 0
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary "cells $cells"
puts $summary "spare_cells $spares"
puts $summary "area [format %.1f $area]"
puts $summary "utilization [format %.1f [expr {100 * $area / $core_area}]]"
puts $summary "slvt_share [format %.1f [expr {100.0 * $slvt / $cells}]]"

# Route globally for congestion
# The routes are not saved; the log's congestion table gives the overflow.
close $summary
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -verbose
