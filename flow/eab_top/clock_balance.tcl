# eab_top clock balance

set stage clock_balance
source flow/common/open.tcl
open_stage
source [file join [file dirname [info script]] clock_procs.tcl]

proc driver_inst {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "clock_balance: [$net getName] has no driver"
}

proc is_register_clock {term} {
    return [expr {[[$term getMTerm] getName] eq "CLK" && [string match SDFH* [[[$term getInst] getMaster] getName]]}]
}

# Find the roots of the leaf trees
set regions [clock_regions]

# Find the leaf nets below a region's root
# The dummy loads that balance the tree are buffers without an output net.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            if {[is_register_clock $term]} {
                set leaf 1
            } elseif {[string match BUF* [[[$term getInst] getMaster] getName]]} {
                set next [[[$term getInst] findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Hang each SRAM on a leaf of its own in its region
# The banks of a plane are in its deskew region, and the schedule SRAM has
# its clock pin in the north strip. An SRAM's clock pin loads a leaf
# several times as much as a register: in release 1.1 two banks shared a
# BUFx8 leaf in planes 0 and 3, and their registers had 92.1 and 62.4 ps
# of clock slew at TT, against the 60 ps limit. The SRAM and leaf pairs are
# therefore taken nearest first, each leaf takes one SRAM, and each SRAM's
# leaf driver becomes the largest clock buffer here, where the placement is
# still legalized around it.
set pairs {}
set srams {}
foreach inst [$block getInsts] {
    if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    lappend srams $name
    if {![regexp {^u_deskew(\d)\.} $name -> plane]} {
        set root [dict get $regions north]
    } else {
        set root [dict get $regions deskew$plane]
    }
    set pin [[$inst findITerm clk] getBBox]
    foreach leaf [leaf_nets $root] {
        set box [[driver_inst $leaf] getBBox]
        set distance [expr {abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2
            + abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2}]
        lappend pairs [list $distance $name [$leaf getName]]
    }
}
set hung [dict create]
set taken [dict create]
foreach pair [lsort -integer -index 0 [lsort -index 2 [lsort -index 1 $pairs]]] {
    lassign $pair distance name leaf_name
    if {[dict exists $hung $name] || [dict exists $taken $leaf_name]} continue
    dict set hung $name $leaf_name
    dict set taken $leaf_name $name
    set leaf [$block findNet $leaf_name]
    [[$block findInst $name] findITerm clk] connect $leaf
    puts [format "clock_balance: %s/clk on %s, %.1f um from its driver" $name $leaf_name \
        [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
foreach name $srams {
    if {![dict exists $hung $name]} {
        error "clock_balance: no free leaf for $name"
    }
}
set largest [[ord::get_db] findMaster [lindex $clock_buffers end]]
set sized 0
dict for {leaf_name name} $taken {
    set driver [driver_inst [$block findNet $leaf_name]]
    set master [[$driver getMaster] getName]
    if {$master in $clock_buffers && $master ne [$largest getName]} {
        $driver swapMaster $largest
        incr sized
    }
}
puts "clock_balance: [dict size $hung] SRAMs on leaves of their own, $sized leaf drivers sized up to [$largest getName]"

# Time the built trees
# Clocks are propagated before the parasitics are estimated, since clock
# nets that are ideal at that moment get no wire load at all.
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_leaf_arrival {root} {
    set sum 0.0
    set count 0
    foreach net [leaf_nets $root] {
        foreach term [$net getITerms] {
            if {[is_register_clock $term]} {
                set sum [expr {$sum + [get_property [get_pins [[$term getInst] getName]/CLK] arrival_max_rise]}]
                incr count
            }
        }
    }
    return [expr {$sum / $count}]
}

proc tap_arrival {net} {
    foreach term [$net getITerms] {
        if {[is_register_clock $term]} {
            return [get_property [get_pins [[$term getInst] getName]/CLK] arrival_max_rise]
        }
    }
}

proc link_pin_mean {} {
    set sum 0.0
    foreach plane {0 1 2 3} {
        set sum [expr {$sum + [get_property [get_pins u_link$plane/clk_core] arrival_max_rise]}]
    }
    return [expr {$sum / 4}]
}

# Delay a net's loads by one buffer near its driver
proc add_delay {net name} {
    set box [[driver_inst $net] getBBox]
    set dbu [$::block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $::delay_buffer -net [$net getName] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 0.27}]] \
        -buffer_name $name -net_name ${name}_net]
    estimate_parasitics -placement
    return [[[$::block findInst [get_full_name $buffer]] findITerm Y] getNet]
}

# Delay a buffer by one buffer ahead of it, placed beside it
proc delay_ahead {driver name} {
    set box [$driver getBBox]
    set dbu [$::block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::delay_buffer -net [[[$driver findITerm A] getNet] getName] \
        -load_pins [list [$driver getName]/A] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 0.27}]] \
        -buffer_name $name -net_name ${name}_net
}

# Delay a region's root
# Where a tap or root buffer drives the region, the delay goes ahead of it,
# so the buffer itself still drives the wire to the tree. Behind a gate it
# goes after the gate.
proc delay_root {root name} {
    set driver [driver_inst $root]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        return [add_delay $root $name]
    }
    delay_ahead $driver $name
    estimate_parasitics -placement
    return $root
}

# Balance the regions and the partitions
# A partition's flops are expected at its pin plus its latest insertion,
# since skew compares late arrivals and the partition's clk_core flops sit
# at the late end of its range. Each group is expected at its estimate
# plus its routed offset, the latest sets the target, and the others get
# delay buffers at their root until their expected mean comes within half
# a buffer of it. The four partition
# branches always get the same number, so they stay matched. The first
# buffer goes in 8 ps short of the target, and each further one only while
# a step as long as the last one brings the mean closer.
proc routed_offset {region} {
    if {[dict exists $::routed_offset $region]} {
        return [dict get $::routed_offset $region]
    }
    return 0.0
}

set link_late [lindex [dict get $link_clock_insertion_range slow] 1]
set link_insertion [expr {$link_late + [routed_offset link]}]
set target [expr {[link_pin_mean] + $link_insertion}]
dict for {region root} $regions {
    set target [expr {max($target, [mean_leaf_arrival $root] + [routed_offset $region])}]
}
puts [format "clock_balance: partition pins at %.1f ps, flops expected at %.1f ps, target %.1f ps" [link_pin_mean] \
    [expr {[link_pin_mean] + $link_insertion}] $target]
set count 0
set step 16.0
while {[link_pin_mean] + $link_insertion < $target - $step / 2.0 && $count < 12} {
    set previous [link_pin_mean]
    foreach plane {0 1 2 3} {
        add_delay [pin_net u_clocks.u_gate_link$plane.u_icg GCLK] clk_link${plane}_delay
    }
    set step [expr {[link_pin_mean] - $previous}]
    incr count
}
puts [format "clock_balance: partition pins at %.1f ps with %d delay buffers a branch" [link_pin_mean] $count]
dict for {region root} $regions {
    set before [mean_leaf_arrival $root]
    set region_target [expr {$target - [routed_offset $region]}]
    set count 0
    set step 16.0
    set net $root
    while {[mean_leaf_arrival $root] < $region_target - $step / 2.0 && $count < 24} {
        set previous [mean_leaf_arrival $root]
        set net [delay_root $net clk_${region}_delay]
        set step [expr {[mean_leaf_arrival $root] - $previous}]
        incr count
    }
    puts [format "clock_balance: %s leaves from %.1f to %.1f ps with %d delay buffers, aimed at %.1f ps" $region \
        $before [mean_leaf_arrival $root] $count $region_target]
}

# Trim the early leaves
# The tree builder leaves parts of a region up to 40 ps apart, since it
# balances each H-tree coarsely. A leaf whose registers come more than
# half a delay step before the region's aim gets as many delay buffers
# ahead of its driver as the gap holds steps, so that it ends within half
# a step of the aim. Late leaves stay as they are.
# The step is the delay of the delay buffers placed so far, measured on
# this estimate. A fixed step of 16 ps, against about 27 ps that a BUFx4
# takes at SS, gave a leaf 32 ps early two buffers and left it 22 ps late.
# The tree builder also hangs a register now and then on a net that drives
# further buffers. Delaying that net's driver delayed its whole subtree:
# in the release 1.3 candidate two trim buffers for one register on a
# deskew 3 branch put 13 leaves 50 ps after the rest. On such a net only
# the registers are delayed, by buffers on their own pins.
proc delay_step {} {
    set sum 0.0
    set count 0
    foreach inst [get_cells -quiet clk_*_delay*] {
        set name [get_full_name $inst]
        set in [get_property [get_pins $name/A] arrival_max_rise]
        set out [get_property [get_pins $name/Y] arrival_max_rise]
        if {$in ne "" && $out ne ""} {
            set sum [expr {$sum + $out - $in}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock_balance: no delay buffer to measure the trim step on"
    }
    return [expr {$sum / $count}]
}

set trim_step [delay_step]
puts [format "clock_balance: trim step %.1f ps" $trim_step]
set trimmed 0
set trimmed_leaves 0
set trimmed_pins 0
dict for {region root} $regions {
    set region_target [expr {$target - [routed_offset $region]}]
    set leaves {}
    foreach leaf [leaf_nets $root] {
        set sum 0.0
        set count 0
        foreach term [$leaf getITerms] {
            if {[is_register_clock $term]} {
                set sum [expr {$sum + [get_property [get_pins [[$term getInst] getName]/CLK] arrival_max_rise]}]
                incr count
            }
        }
        set steps [expr {round(($region_target - $sum / $count) / $trim_step)}]
        if {$region_target - $sum / $count > 0.5 * $trim_step} {
            lappend leaves $leaf [expr {max(1, $steps)}]
        }
    }
    foreach {leaf steps} $leaves {
        set registers {}
        set branches 0
        foreach term [$leaf getITerms] {
            if {[$term isOutputSignal]} continue
            if {[is_register_clock $term]} {
                lappend registers [[$term getInst] getName]/CLK
            } elseif {[string match BUF* [[[$term getInst] getMaster] getName]]} {
                incr branches
            }
        }
        if {$branches} {
            set box [[find_inst [file dirname [lindex $registers 0]]] getBBox]
            set buffer [insert_buffer -buffer_cell $::delay_buffer -net [$leaf getName] -load_pins $registers \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 0.27}]] \
                -buffer_name clk_${region}_trim -net_name clk_${region}_trim_net]
            set driver [find_inst [get_full_name $buffer]]
            incr trimmed
            incr trimmed_pins [llength $registers]
            set first 1
        } else {
            set driver [driver_inst $leaf]
            set first 0
        }
        for {set step $first} {$step < $steps} {incr step} {
            delay_ahead $driver clk_${region}_trim
            incr trimmed
        }
        incr trimmed_leaves
    }
}
estimate_parasitics -placement
puts "clock_balance: $trimmed trim buffers on $trimmed_leaves early leaves, $trimmed_pins registers of them on branch nets"
dict for {region root} $regions {
    puts [format "clock_balance: %s leaves at %.1f ps after the trim" $region [mean_leaf_arrival $root]]
}

# Balance each enable tap to its regions' leaves
set tap_targets [dict create \
    link [expr {[link_pin_mean] + $link_insertion}] \
    deskew [expr {([mean_leaf_arrival [dict get $regions deskew0]] + [mean_leaf_arrival [dict get $regions deskew1]] \
        + [mean_leaf_arrival [dict get $regions deskew2]] + [mean_leaf_arrival [dict get $regions deskew3]]) / 4}] \
    merge [mean_leaf_arrival [dict get $regions merge]]]
dict for {kind tap_target} $tap_targets {
    set tap [[[find_inst [get_full_name [lindex [get_cells clk_enable_${kind}_tap*] 0]]] findITerm Y] getNet]
    set count 0
    set step 16.0
    while {[tap_arrival $tap] < $tap_target - $step / 2.0 && $count < 16} {
        set previous [tap_arrival $tap]
        set tap [add_delay $tap clk_enable_${kind}_delay]
        set step [expr {[tap_arrival $tap] - $previous}]
        incr count
    }
    puts [format "clock_balance: %s enable registers at %.1f ps for leaves at %.1f ps, %d delay buffers" $kind \
        [tap_arrival $tap] $tap_target $count]
}

# Balance the clk_cfg registers to the clk_core leaves
# Paths between the two clocks are timed in one clk_core period, so the
# divider is clocked early by its own clock-to-output, buffer, mux and tree,
# and the clk_cfg registers land with the clk_core leaves.
set cfg_net [pin_net u_clocks.u_cfg_mux.u_mux Y]
set divider [tap_net clk_divider_tap*]
set count 0
set step 16.0
while {[mean_leaf_arrival $cfg_net] < $target - $step / 2.0 && $count < 16} {
    set previous [mean_leaf_arrival $cfg_net]
    set divider [add_delay $divider clk_divider_delay]
    set step [expr {[mean_leaf_arrival $cfg_net] - $previous}]
    incr count
}
puts [format "clock_balance: clk_cfg divider at %.1f ps, clk_cfg leaves at %.1f ps, %d delay buffers" \
    [tap_arrival $divider] [mean_leaf_arrival $cfg_net] $count]

# Report the partition pins
foreach plane {0 1 2 3} {
    puts [format "clock_balance: u_link%d/clk_core at %.1f ps" $plane \
        [get_property [get_pins u_link$plane/clk_core] arrival_max_rise]]
}
report_clock_latency -digits 1 > [report_file clock_latency_balanced.txt]

# Legalize the delay buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage
