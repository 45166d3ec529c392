# Timing ECO on the routed database

source flow/common/open.tcl
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set pass "$corner $mode"
set stem [file rootname $::env(OUTPUT_DB)]

# ECO settings, in ps
if {![info exists eco_setup_margin]} {
    set eco_setup_margin 5
}
# The last pass's route took 6.1 and 6.6 ps of hold at FF in two runs
# from paths that its repair had left at 5 ps on estimates, an SRAM data
# input among them.
if {![info exists eco_hold_margin]} {
    set eco_hold_margin 10
}
if {![info exists eco_slew_margin]} {
    set eco_slew_margin 10
}
if {![info exists eco_route_attempts]} {
    set eco_route_attempts 3
}

# Route the placed ECO in a child session
# Repair leaves the nets it edits without wires, so the wires removed here
# are mostly those of the changed cells' neighbours.
if {[info exists ::env(ECO_ROUTE_DB)]} {
    read_db $::env(ECO_ROUTE_DB)
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_clock_layer-$max_routing_layer
    set block [ord::get_db_block]
    set file [open ${stem}_nets.txt]
    set unwired 0
    foreach name [read $file] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unwired
        }
    }
    close $file
    puts "eco: $pass wires of $unwired changed nets removed"
    set drc_report [report_file eco_${corner}_${mode}_drc.rpt]
    set route_log [report_file eco_${corner}_${mode}_route.log]
    if {[catch {tee -file $route_log {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1}} message]} {
        set text [exec cat $route_log]
        set nets {}
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            foreach name [list $pin [string map {\\ {}} $pin]] {
                set iterm [$block findITerm $name]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        foreach {line name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
            foreach candidate [list $name [string map {\\ {}} $name]] {
                set net [$block findNet $candidate]
                if {$net ne "NULL"} {
                    lappend nets $net
                }
            }
        }
        set nets [lsearch -all -inline -not [lmap net [lsort -unique $nets] {expr {[$net getWire] eq "NULL" ? "" : $net}}] {}]
        if {![llength $nets]} {
            puts "eco: $pass detailed route failed: $message"
            exit 1
        }
        foreach net $nets {
            odb::dbWire_destroy [$net getWire]
            puts "eco: $pass $message on [$net getName], its wire removed for the next attempt"
        }
        write_db $::env(ECO_ROUTE_DB)
        exit 3
    }
    set markers 0
    if {[file exists $drc_report]} {
        set markers [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
    }
    set violations [check_antennas -report_file [report_file eco_${corner}_${mode}_antenna.txt]]
    puts "eco: $pass $markers router violations, $violations antenna violations"

    # Fill the gaps again in every flavour
    source flow/common/fillers.tcl
    filler_placement [filler_masters $fill_cells]
    check_placement -verbose
    save_stage
    exit
}

# Open one corner in one mode
# With both corners loaded a generated clock's latency mixes them, and the
# shared SDC helper refuses a second SDC in one session, so every corner
# and mode is repaired in a session of its own.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
if {$mode eq "shift" && [info commands open_shift_gates] ne ""} {
    open_shift_gates
}
set block [ord::get_db_block]

# Extract a routed database into a SPEF
# Extraction drops the router's patches from the database it reads, so it
# runs in a child session and only the SPEF comes back.
proc extract_spef {db spef} {
    set script [file rootname $spef].tcl
    set file [open $script w]
    puts $file "read_db $db"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
    puts $file "write_spef $spef"
    close $file
    exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
    file delete $script
}

proc slacks {} {
    return "setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# Remove the fillers
# Repair legalizes its buffers as it inserts them and stops on fillers, and
# removing them after the parasitics are read leaves the estimator in a
# state that repair refuses (EST-0104).
remove_fillers

# Time the routed nets on their extracted parasitics
# Nets that repair adds or splits are missing from the SPEF and keep the
# placement estimate made ahead of it.
set spef ${stem}_input.spef
extract_spef $::env(INPUT_DB) $spef
estimate_parasitics -placement
read_spef $spef
file delete $spef
puts "eco: $pass [slacks] before repair"

# Record the cells and the pins of every net
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [cell_state $inst]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_pins [$net getName] [net_pins $net]
}

# Repair slew and capacitance
# Every pass repairs, since case analysis hides a different set of nets in
# each mode. The scan outputs, held at 0 in functional mode, were left at
# 0.423 ns of slew against the 0.32 ns limit when only that mode repaired.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin

# Drive every macro clock pin from the largest clock buffer
# An SRAM's clock pin loads a leaf several times as much as a register.
# Two on one BUFx8 leaf gave its registers 75.8 ps of clock slew at TT,
# against the 60 ps limit.
if {[info exists clock_buffers]} {
    set largest [[ord::get_db] findMaster [lindex $clock_buffers end]]
    set sized 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [$driver getInst]
                set master [[$cell getMaster] getName]
                if {$master in $clock_buffers && $master ne [$largest getName]} {
                    $cell swapMaster $largest
                    incr sized
                }
            }
        }
    }
    puts "eco: $pass $sized clock buffers of macro clock pins sized up to [$largest getName]"
}

# Trim the early clock leaves
# The tree is balanced on placement estimates, so in the trim pass
# (ECO_TRIM names the clock) every leaf whose registers come more than half
# a delay step before the aim on the extracted parasitics gets a delay
# buffer ahead of its driver for each step in the gap, three at most. The step is the delay that the balance's
# delay buffers take here: a fixed 16 ps against about 27 ps at SS put a
# north leaf 33 ps early 27 ps past the mean. A register that clocks a
# generated clock's source is clocked early on purpose and keeps its leaf.
if {[info exists ::env(ECO_TRIM)] && $::env(ECO_TRIM) ne "" && [info exists clock_buffers]} {
    set dividers {}
    foreach clock [get_clocks *] {
        if {[get_property $clock is_generated]} {
            foreach source [get_property $clock sources] {
                foreach start [get_fanin -to $source -flat -startpoints_only] {
                    lappend dividers [get_full_name $start]
                }
            }
        }
    }
    set step_sum 0.0
    set step_count 0
    foreach inst [get_cells -quiet clk_*_delay*] {
        set name [get_full_name $inst]
        set in [get_property [get_pins $name/A] arrival_max_rise]
        set out [get_property [get_pins $name/Y] arrival_max_rise]
        if {[string is double -strict $in] && [string is double -strict $out]} {
            set step_sum [expr {$step_sum + $out - $in}]
            incr step_count
        }
    }
    if {$step_count == 0} {
        error "eco: no delay buffer to measure the trim step on"
    }
    set trim_step [expr {$step_sum / $step_count}]

    # Aim at the partitions' flops where the level has partitions
    # Their clk_core flops come the partition's latest insertion after its
    # pin, and skew compares every register with them. Elsewhere the aim is
    # the mean late arrival of the clock's registers.
    set aim ""
    set link_pins [get_pins -quiet u_link*/clk_core]
    if {[info exists link_clock_insertion_range] && [llength $link_pins]} {
        set pin_sum 0.0
        foreach pin $link_pins {
            set pin_sum [expr {$pin_sum + [get_property $pin arrival_max_rise]}]
        }
        set link_offset [expr {[dict exists $routed_offset link] ? [dict get $routed_offset link] : 0.0}]
        set aim [expr {$pin_sum / [llength $link_pins] + [lindex [dict get $link_clock_insertion_range $corner] 1] \
            + $link_offset}]
    }

    # Take root delay off late regions
    # The balance aims each region on placement estimates and puts its
    # delay buffers at the region's root (clk_REGION_delayN). While the
    # latest register below such a chain comes more than a step after the
    # aim, one buffer of the chain is removed, as long as the region's mean
    # stays within the three steps that the leaf trim can add. A region
    # moves only that late, since its early leaves then each take a trim
    # buffer. The partition branches stay matched, and the divider and the
    # enable taps keep their own aims.
    if {$aim ne ""} {
        set chains [dict create]
        foreach inst [$block getInsts] {
            if {[regexp {^clk_(.+)_delay\d+$} [$inst getName] -> region]
                && ![regexp {^(link|enable_|divider)} $region]} {
                dict lappend chains $region $inst
            }
        }
        set taken 0
        dict for {region buffers} $chains {
            set sinks {}
            set pending [list [[[lindex $buffers 0] findITerm Y] getNet]]
            while {[llength $pending]} {
                set net [lindex $pending 0]
                set pending [lrange $pending 1 end]
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal]} continue
                    set inst [$term getInst]
                    set master [[$inst getMaster] getName]
                    if {[[$term getMTerm] getName] eq "CLK" && [string match SDFH* $master]} {
                        lappend sinks [get_pins [$inst getName]/CLK]
                    } elseif {[string match BUF* $master]} {
                        set next [[$inst findITerm Y] getNet]
                        if {$next ne "NULL"} {
                            lappend pending $next
                        }
                    }
                }
            }
            if {![llength $sinks]} continue
            while {[llength $buffers]} {
                set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
                set latest [tcl::mathfunc::max {*}$arrivals]
                set region_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
                if {$latest - $aim <= $trim_step || $region_mean - $trim_step < $aim - 2.5 * $trim_step} break
                set buffer [lindex $buffers 0]
                set buffers [lrange $buffers 1 end]
                set input [[$buffer findITerm A] getNet]
                set output [[$buffer findITerm Y] getNet]
                foreach term [$output getITerms] {
                    if {![$term isOutputSignal]} {
                        $term disconnect
                        $term connect $input
                    }
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                incr taken
                puts [format "eco: %s %s region's latest register at %.1f ps, mean %.1f ps, one root delay buffer removed" \
                    $pass $region $latest $region_mean]
            }
        }
        puts [format "eco: %s aim %.1f ps at the partitions' flops, %d root delay buffers removed" $pass $aim $taken]
    }

    # Trim the leaves of the level's own registers and SRAMs
    # A partition's clock pin is timed as a register's, but its flops set
    # the aim, and its branch has no leaf of this level.
    set partitions [lmap pin $link_pins {get_full_name [get_cells -of_objects $pin]}]
    set leaf_arrivals [dict create]
    set sum 0.0
    set count 0
    set kept 0
    foreach pin [all_registers -clock $::env(ECO_TRIM) -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] in $partitions} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {[get_full_name $pin] in $dividers} {
            dict set leaf_arrivals [$net getName] held
            incr kept
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
        if {[dict exists $leaf_arrivals [$net getName]] && [dict get $leaf_arrivals [$net getName]] eq "held"} continue
        dict lappend leaf_arrivals [$net getName] $arrival
    }
    if {$count == 0} {
        error "eco: no register on clock $::env(ECO_TRIM) to trim"
    }
    set mean [expr {$sum / $count}]
    if {$aim eq ""} {
        set aim $mean
    }
    set dbu [$block getDbUnitsPerMicron]
    set trimmed 0
    set trimmed_leaves 0
    dict for {name arrivals} $leaf_arrivals {
        if {$arrivals eq "held"} continue
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} continue
        set early [expr {$aim - [tcl::mathfunc::max {*}$arrivals]}]
        if {$early <= 0.5 * $trim_step} continue
        set steps [expr {min(3, max(1, round($early / $trim_step)))}]
        set box [$driver getBBox]
        for {set step 0} {$step < $steps} {incr step} {
            insert_buffer -buffer_cell $delay_buffer -net [[[$driver findITerm A] getNet] getName] \
                -load_pins [list [$driver getName]/A] \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 0.27}]] \
                -buffer_name clk_eco_trim -net_name clk_eco_trim_net
            incr trimmed
        }
        incr trimmed_leaves
    }
    puts [format "eco: %s trim step %.1f ps, %d generated clock source registers kept on their leaves" $pass \
        $trim_step $kept]
    puts [format "eco: %s %d trim buffers on %d of %d %s leaves, mean late arrival %.1f ps, aim %.1f ps" $pass \
        $trimmed $trimmed_leaves [dict size $leaf_arrivals] $::env(ECO_TRIM) $mean $aim]
}

# Repair setup at the slow corner and hold at each
# Buffer removal is left out because it would take back the hold buffers
# that an earlier pass in the other mode inserted.
if {$corner eq "slow"} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
}
repair_timing -hold -hold_margin $eco_hold_margin
puts "eco: $pass [slacks] after repair, on estimates for the changed nets"

# Find new, resized and moved cells
# Repair legalizes as it goes, and that can move a neighbour too.
set added 0
set resized 0
set moved 0
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        incr added
        lappend changed_insts $inst
        continue
    }
    set before [dict get $before_cells $name]
    if {[lindex $before 0] ne [[$inst getMaster] getName]} {
        incr resized
        lappend changed_insts $inst
    } elseif {$before ne [cell_state $inst]} {
        incr moved
        lappend changed_insts $inst
    }
}
set removed [expr {[dict size $before_cells] + $added - [llength [$block getInsts]]}]

# Find nets whose pins changed
set changed_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
        dict set changed_nets $name $net
    }
}
puts "eco: $pass $added cells added, $resized resized, $moved moved, $removed removed, [dict size $changed_nets] nets changed"

# Keep the database when repair changed nothing
# Only the last pass routes (ECO_ROUTE), since each detailed route sweeps
# the whole die. It also routes the nets that earlier passes left unwired.
set route_now [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
set unwired {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend unwired $net
    }
}
if {[llength $changed_insts] == 0 && $removed == 0 && [dict size $changed_nets] == 0} {
    if {!$route_now || ![llength $unwired]} {
        global_route -end_incremental
        file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
        # file copy keeps the input's date, which make would read as stale
        file mtime $::env(OUTPUT_DB) [clock seconds]
        puts "eco: $pass nothing to repair, database written unchanged"
        exit
    }
    puts "eco: $pass nothing to repair, [llength $unwired] nets left unwired by earlier passes"
}
foreach net $unwired {
    dict set changed_nets [$net getName] $net
}

# Legalize only the changed cells
# Every other cell is locked for the placer and placed again afterwards.
set changed_names [dict create]
foreach inst $changed_insts {
    dict set changed_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed_names [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Check the placement without padding
# Repair's own legalization ignores the padding, and the locked cells
# cannot make room, so only overlaps and sites are checked.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Add the nets of the changed cells
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}

# Add the nets of the changed cells' neighbours in their rows
# A wire that reaches a pin beside a new or moved cell can lose its access
# there, and the router then stops at the end with DRT-1231 or DRT-0206 on
# a net that repair did not touch. Clock nets keep their wires.
set reach [expr {2 * [[lindex [$block getRows] 0] getSpacing]}]
set bins [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins [$box yMin],[expr {[$box xMin] / 5000}] $inst
}
set neighbours 0
foreach inst $changed_insts {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $reach}]
    set right [expr {[$box xMax] + $reach}]
    for {set column [expr {$left / 5000 - 1}]} {$column <= $right / 5000} {incr column} {
        if {![dict exists $bins [$box yMin],$column]} continue
        foreach other [dict get $bins [$box yMin],$column] {
            set near [$other getBBox]
            if {[$near xMax] < $left || [$near xMin] > $right || [dict exists $changed_names [$other getName]]} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                if {![dict exists $changed_nets [$net getName]]} {
                    dict set changed_nets [$net getName] $net
                    incr neighbours
                }
            }
        }
    }
}
puts "eco: $pass [dict size $changed_nets] nets to route again, $neighbours of them at neighbours"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file [report_file eco_${corner}_${mode}_congestion.rpt]

# Leave the detailed route to the last pass
# The changed nets lose their wires, so the next pass extracts none of
# them and estimates them from placement.
if {!$route_now} {
    foreach net [dict values $changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    write_db $::env(OUTPUT_DB)
    puts "eco: $pass [dict size $changed_nets] nets left unwired for the last pass"
    exit
}

# Route in detail and fill
# The router runs in a child session on the saved placement. If it still
# stops on a net that repair did not touch (DRT-1231 or DRT-0206), the
# child removes that net's wire and saves the placement again, and the
# route starts over in a new session.
set placed ${stem}_placed.odb
write_db $placed
set file [open ${stem}_nets.txt w]
puts $file [dict keys $changed_nets]
close $file
set ::env(ECO_ROUTE_DB) $placed
for {set attempt 1} {1} {incr attempt} {
    if {![catch {exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) [info script] \
            >@ stdout 2>@ stderr}]} {
        break
    }
    if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 3 || $attempt >= $eco_route_attempts} {
        error "eco: $pass detailed route failed in attempt $attempt"
    }
}
unset ::env(ECO_ROUTE_DB)
file delete $placed ${stem}_nets.txt

# Time the new routes
set spef ${stem}_output.spef
extract_spef $::env(OUTPUT_DB) $spef
read_spef $spef
file delete $spef
puts "eco: $pass [slacks] after the route, $added cells added"
