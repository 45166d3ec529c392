# Metal-only ECO

source flow/common/open.tcl
read_db $::env(INPUT_DB)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set stem [file rootname $::env(OUTPUT_DB)]

# Keep the reports beside the new database, out of the level's own folder
set report_dir [file dirname $::env(OUTPUT_DB)]/reports
file mkdir $report_dir
proc report_file {name} {
    return $::report_dir/$name
}

# Record cells, pins and wires
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

# A wire is recorded as the sorted list of its points and vias, since the
# router writes an unchanged wire in a new order. Patches count by layer.
set decoder [odb::dbWireDecoder]
proc wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder $::decoder
    $decoder begin $wire
    set items {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lappend items "[[$decoder getLayer] getName] [$decoder getPoint]"
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend items [[$decoder getTechVia] getName]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            lappend items [[$decoder getVia] getName]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lappend items "[[$decoder getLayer] getName] patch"
        }
    }
    return [lsort $items]
}

proc record_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    return $cells
}

set before_cells [record_cells]
set before_pins [dict create]
set before_wires [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_pins [$net getName] [net_pins $net]
    dict set before_wires [$net getName] [wire_state $net]
}
puts "metal_eco: [dict size $before_cells] cells and [dict size $before_pins] signal nets in $::env(INPUT_DB)"

# Change vocabulary
# The change file (ECO_CHANGE) is plain Tcl that uses these commands, with
# instance, pin and net names as the final netlist writes them:
#
#   eco_net NET                 create a signal net
#   eco_connect INST PIN NET    move the pin onto NET
#   eco_disconnect INST PIN     leave the pin open (an output, in the end)
#   eco_tie INST PIN            tie the pin low to the nearest TIELO net
#
# Spare gates, tie cells and tie nets are dont_touch, and odb refuses to
# connect or disconnect them (ODB-0370 to ODB-0373). The flag is lifted for
# each edit and put back once the change file has run.
set lifted [dict create]
proc lift_dont_touch {object} {
    if {$object eq "NULL" || [dict exists $::lifted $object]} return
    dict set ::lifted $object [$object isDoNotTouch]
    $object setDoNotTouch 0
}

proc find_pin {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "metal_eco: $inst_name/$pin is a supply pin"
    }
    return $iterm
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco: no net $name"
    }
    if {[$net isSpecial]} {
        error "metal_eco: $name is a special net"
    }
    return $net
}

# A net may not share an instance's name, which Verilog forbids.
proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        error "metal_eco: $name is taken already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    puts "metal_eco: new net $name"
}

proc eco_disconnect {inst_name pin} {
    set iterm [find_pin $inst_name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    lift_dont_touch [$iterm getInst]
    lift_dont_touch $net
    $iterm disconnect
    puts "metal_eco: $inst_name/$pin off [$net getName]"
}

proc eco_connect {inst_name pin name} {
    set net [find_net $name]
    eco_disconnect $inst_name $pin
    set iterm [find_pin $inst_name $pin]
    lift_dont_touch [$iterm getInst]
    lift_dont_touch $net
    $iterm connect $net
    puts "metal_eco: $inst_name/$pin on $name"
}

proc eco_tie {inst_name pin} {
    set iterm [find_pin $inst_name $pin]
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach inst [$::block getInsts] {
        if {![string match TIELO* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL"} continue
        lassign [$inst getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [$net getName]]
        }
    }
    if {$nearest eq ""} {
        error "metal_eco: no TIELO cell to tie $inst_name/$pin"
    }
    eco_connect $inst_name $pin [lindex $nearest 1]
}

# Make the change
# The incremental route is opened first, so that the router sees every
# connection that the change file makes.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -start_incremental
puts "metal_eco: change $::env(ECO_CHANGE)"
source $::env(ECO_CHANGE)
dict for {object flag} $lifted {
    $object setDoNotTouch $flag
}

# Refuse any change to the base layers
# A cell, filler or tap that is added, removed, resized, moved or turned
# stops the stage before anything is written.
proc base_changes {before} {
    set after [record_cells]
    set changes {}
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend changes "$name ([lindex $state 0]) removed"
        } elseif {[lindex [dict get $after $name] 0] ne [lindex $state 0]} {
            lappend changes "$name resized from [lindex $state 0] to [lindex [dict get $after $name] 0]"
        } elseif {[dict get $after $name] ne $state} {
            lappend changes "$name moved from [lrange $state 1 end] to [lrange [dict get $after $name] 1 end]"
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend changes "$name ([lindex $state 0]) added"
        }
    }
    return $changes
}

proc refuse_base_changes {when} {
    set changes [base_changes $::before_cells]
    if {![llength $changes]} return
    foreach change $changes {
        puts "metal_eco: $change"
    }
    error "metal_eco: refused, [llength $changes] base-layer changes $when, nothing written"
}

refuse_base_changes "in $::env(ECO_CHANGE)"

# Find the changed nets
set changed_nets [dict create]
set removed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
        dict set changed_nets $name $net
    }
}
dict for {name pins} $before_pins {
    if {[$block findNet $name] eq "NULL"} {
        incr removed_nets
    }
}
if {![dict size $changed_nets] && !$removed_nets} {
    error "metal_eco: $::env(ECO_CHANGE) changes no connection"
}

# Refuse nets with two drivers or with undriven loads
set bad_nets 0
dict for {name net} $changed_nets {
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
        puts "metal_eco: $name has $drivers drivers and $loads loads"
        incr bad_nets
    }
}

# Refuse inputs left open
# A pin that left a changed net and is on no net now is open, which is
# allowed for outputs only.
set open_inputs 0
dict for {name pins} $before_pins {
    if {[dict exists $changed_nets $name] || [$block findNet $name] eq "NULL"} {
        foreach pin $pins {
            set iterm [$block findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
                puts "metal_eco: $pin is left open"
                incr open_inputs
            }
        }
    }
}
if {$bad_nets || $open_inputs} {
    error "metal_eco: refused, $bad_nets changed nets without exactly one driver and $open_inputs open inputs, nothing written"
}
puts "metal_eco: [dict size $changed_nets] nets changed, $removed_nets removed: [lsort [dict keys $changed_nets]]"

# Route the changed nets globally
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [report_file metal_eco_congestion.rpt]

# Repair antennas by layer jumpers only
# A diode would be a new cell. The kit's LEF carries no antenna rules, so
# on ASAP7 both checks read 0 and the repair has nothing to do.
set violations [check_antennas -report_file [report_file metal_eco_antenna_global.txt]]
if {$violations > 0} {
    repair_antennas -jumper_only
    set violations [check_antennas -report_file [report_file metal_eco_antenna_repaired.txt]]
}
if {$violations > 0} {
    error "metal_eco: $violations nets break the antenna rule after jumper repair"
}

# Route in detail
# The router reads every wire but works the whole die, and it may move
# wires of nets that the change did not touch.
set drc_report [report_file metal_eco_drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
set markers 0
if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}
set violations [check_antennas -report_file [report_file metal_eco_antenna.txt]]

# Count the rerouted wires
set rerouted 0
set rerouted_unchanged {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before_wires $name] && [dict get $before_wires $name] eq [wire_state $net]} continue
    incr rerouted
    if {![dict exists $changed_nets $name]} {
        lappend rerouted_unchanged $name
    }
}
set file [open [report_file metal_eco_rerouted.txt] w]
puts $file [join [lsort $rerouted_unchanged] \n]
close $file
set unwired 0
dict for {name net} $changed_nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unwired
    }
}
puts "metal_eco: summary: [dict size $changed_nets] nets changed, $rerouted wires rerouted\
    ([llength $rerouted_unchanged] of them on unchanged nets), $markers router violations,\
    $violations antenna violations, $unwired changed nets without wires"
if {$markers > 0 || $violations > 0 || $unwired > 0} {
    error "metal_eco: the route is not clean, nothing written (see $drc_report)"
}

# Save the database, DEF and netlist
# The cells are compared once more, since nothing after the change file
# may have moved one either.
refuse_base_changes "after routing"
save_stage
write_def $stem.def
write_verilog $stem.v

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef
puts "metal_eco: $stem.odb, $stem.def, $stem.v and $stem.spef"
