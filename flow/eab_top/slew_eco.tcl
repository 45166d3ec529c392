# Slew ECO on the routed top

source flow/common/open.tcl
open_corner slow
set block [ord::get_db_block]
set stem [file rootname $::env(OUTPUT_DB)]
set repeater BUFx8_ASAP7_75t_L
set strong_driver BUFx12f_ASAP7_75t_L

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

# List the pins over the slew limit
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

# Time the routed nets on their extracted parasitics
# The repair of the ECO passes times its buffering on placement
# estimates, and a few long nets that the router detoured in the full
# north strip stayed over the limit on their extracted wires.
remove_fillers
set spef ${stem}_input.spef
extract_spef $::env(INPUT_DB) $spef
estimate_parasitics -placement
read_spef $spef
file delete $spef
set violators [slew_violators]
puts "slew_eco: [llength $violators] pins over the slew limit: $violators"

# Record the cells
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Buffer each long net halfway to its far loads
# Each net with pins over the limit gets its driver sized up to a
# BUFx12f, if it is a smaller buffer, and a BUFx8 halfway between the
# driver and the pins over the limit, which then hang on the new buffer.
global_route -start_incremental
set loads_by_net [dict create]
foreach pin $violators {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        puts "slew_eco: $pin is no input pin on a net, left as it is"
        continue
    }
    dict lappend loads_by_net [[$iterm getNet] getName] $iterm
}
set changed_nets [dict create]
set index 0
dict for {name iterms} $loads_by_net {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        puts "slew_eco: $name has no cell driver, left as it is"
        continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[regexp {^BUFx([0-9]+)f?_} $master -> drive] && $drive < 12} {
        $driver_inst swapMaster [[ord::get_db] findMaster $strong_driver]
        puts "slew_eco: [$driver_inst getName] $master sized to $strong_driver"
    }
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    lassign [$driver_inst getLocation] driver_x driver_y
    set x [expr {($driver_x + $x / [llength $iterms]) / 2}]
    set y [expr {($driver_y + $y / [llength $iterms]) / 2}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $repeater] slew_eco_buffer$index]
    set new_net [odb::dbNet_create $block slew_eco_net$index]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "slew_eco: %s, %d loads on %s at %.2f %.2f um" $name [llength $iterms] [$buffer getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    dict set changed_nets [$new_net getName] $new_net
    dict set changed_nets $name $net
    incr index
}

# Move far register clock pins to the nearest leaf of their tap
# The tree builder hung plane 3's valid_seen on a plane 2 leaf 66 um away,
# and that leaf's registers had 89 ps of clock slew at TT against the
# 60 ps limit. A register more than 50 um from its leaf driver moves to
# the nearest leaf of the same tap, whose arrival the balance stage has
# matched.
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tap]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend leaves $tap [list $net [$iterm getInst]]
        }
    }
}
set far_limit [ord::microns_to_dbu 50.0]
set moved_clocks 0
dict for {tap entries} $leaves {
    foreach entry $entries {
        lassign $entry net driver
        lassign [$driver getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} continue
            set nearest ""
            foreach other $entries {
                lassign [[lindex $other 1] getLocation] other_x other_y
                set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance [lindex $other 0]]
                }
            }
            set target [lindex $nearest 1]
            if {$target eq $net} continue
            $iterm disconnect
            $iterm connect $target
            dict set changed_nets [$net getName] $net
            dict set changed_nets [$target getName] $target
            puts [format "slew_eco: %s moved from %s to %s, %.1f um from its driver" \
                [[$iterm getInst] getName] [$net getName] [$target getName] [ord::dbu_to_microns [lindex $nearest 0]]]
            incr moved_clocks
        }
    }
}
puts "slew_eco: $moved_clocks register clock pins moved to a nearer leaf"
if {$index == 0 && $moved_clocks == 0} {
    global_route -end_incremental
    file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
    # file copy keeps the input's date, which make would read as stale
    file mtime $::env(OUTPUT_DB) [clock seconds]
    puts "slew_eco: nothing to repair, database written unchanged"
    exit
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Reroute the changed nets and those of moved cells
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} continue
    if {[dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
}
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "slew_eco: $index buffers added, $moved cells resized or moved, [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file [report_file slew_eco_congestion.rpt]
detailed_route -output_drc [report_file slew_eco_drc.rpt] -drc_report_iter_step 10 -verbose 1
set markers 0
if {[file exists [report_file slew_eco_drc.rpt]]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat [report_file slew_eco_drc.rpt]]]
}
puts "slew_eco: $markers router violations, [check_antennas] antenna violations"

# Fill the rows again and save
source flow/common/fillers.tcl
filler_placement [filler_masters $fill_cells]
save_stage

# Time the new routes
set spef ${stem}_output.spef
extract_spef $::env(OUTPUT_DB) $spef
read_spef $spef
file delete $spef
set violators [slew_violators]
puts "slew_eco: [llength $violators] pins over the slew limit after the route: $violators"
