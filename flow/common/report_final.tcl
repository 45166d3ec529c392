# Routed timing and size

source flow/common/open.tcl
read_corners
set ::clock_tree_built 1
read_db $::env(INPUT_DB)
set mode $::env(REPORT_MODE)
read_sdc [set ${mode}_sdc]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
set_propagated_clock [all_clocks]

# Budgets that the SDC counts from a clock latency read as a number were
# set before the parasitics: set them again on the extracted wires, as
# sign-off reads them, without the flow's own offsets.
if {$mode eq "func"} {
    foreach budget $::latency_budgets {
        set command [lindex $budget 0]
        puts [format "final: %s at %.1f ps of clock latency" $command [$command]]
    }
}

set summary [open [report_file final_summary_$mode.txt] w]

# Report slack per corner and clock
foreach corner {slow fast} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach {check delay} {setup max hold min} {
            set failing [find_timing_paths -scenes $corner -path_group $name -path_delay $delay \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            set tns 0.0
            foreach path $failing {
                set tns [expr {$tns + [get_property $path slack]}]
            }
            set worst [find_timing_paths -scenes $corner -path_group $name -path_delay $delay]
            set worst_slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
            puts [format "final: %-5s %-5s %-8s %-5s worst %s ps, TNS %.1f ps, %d failing endpoints" \
                $mode $corner $name $check $worst_slack $tns [llength $failing]]
            puts $summary "${check}_${corner}_$name $worst_slack"
            puts $summary "${check}_tns_${corner}_$name [format %.1f $tns]"
            puts $summary "${check}_failing_${corner}_$name [llength $failing]"
        }
    }
}

# Report the worst paths, the trees and the limits
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
        > [report_file final_${mode}_${corner}_setup.txt]
    report_checks -scenes $corner -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 \
        > [report_file final_${mode}_${corner}_hold.txt]
    report_clock_latency -scenes $corner -digits 1 > [report_file final_${mode}_${corner}_clocks.txt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_${mode}_electrical.txt]

# Measure the trees at each corner
# The rise latency line of report_clock_latency gives the earliest and the
# latest register clock pin, and the next line their skew.
foreach corner {slow fast} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        sta::with_output_to_variable text [list report_clock_latency -scenes $corner -clocks $name -digits 1]
        if {![regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s*([-\d.]+) skew} $text -> early late skew]} {
            error "report_final: no latency for $name at $corner"
        }
        puts "final: $mode $corner $name insertion $early to $late ps, skew $skew ps"
        puts $summary "insertion_${corner}_$name $late"
        puts $summary "skew_${corner}_$name $skew"
    }
}

# Count cells and area
# Spare cells add to the area but not to the cell count.
set block [ord::get_db_block]
set cells 0
set spares 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match spare_* [$inst getName]]} {
        incr spares
    } else {
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts "final: $cells cells and $spares spare cells, [format %.1f $area] um2, utilization [format %.1f [expr {100 * $area / $core_area}]]%"
puts $summary "cells $cells"
puts $summary "spare_cells $spares"
puts $summary "area [format %.1f $area]"
puts $summary "utilization [format %.1f [expr {100 * $area / $core_area}]]"
close $summary
