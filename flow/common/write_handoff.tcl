# Hand-off abstract and netlists

# Write the abstract
# The partition's view step writes it, pin access strips included.
source flow/common/write_abstract.tcl

# Open the reserved bands
# The abstract blocks the whole of every layer that holds a wire. On the
# reserved layer it keeps the bands open to the chip. A band's blockage
# ends half a pitch outside its outer tracks, so the opening is widened
# until a minimum-width wire on an outer track keeps its spacing to the
# obstruction.
if {[info exists reserved_layer]} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    proc lef_um {value} {
        return [format %.3f [expr {double($value) / $::dbu}]]
    }
    set layer [[ord::get_db_tech] findLayer $reserved_layer]
    set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2 - [$layer getPitch] / 2}]
    set windows {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $reserved_layer} continue
        if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
            error "write_handoff: a $reserved_layer band does not cross the whole die"
        }
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
    set windows [lsort -integer -index 0 $windows]
    if {[llength $windows] != $reserved_bands} {
        error "write_handoff: [llength $windows] $reserved_layer bands in the database, $reserved_bands in the settings"
    }

    # Check that no metal of the level lies in an opening
    # Straps, pins and routed wires count. Via enclosures do not.
    set shapes {}
    foreach net [$block getNets] {
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $reserved_layer} {
                    lappend shapes [list [$box xMin] [$box xMax] [$net getName]]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $reserved_layer} {
                    lappend shapes [list [$box xMin] [$box xMax] [$bterm getName]]
                }
            }
        }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set shape_layer [odb::dbWirePathShape_layer_get $shape]
                set box [odb::dbWirePathShape_shape_get $shape]
                if {$shape_layer ne "NULL" && [$shape_layer getName] eq $reserved_layer && ![$box isVia]} {
                    lappend shapes [list [$box xMin] [$box xMax] [$net getName]]
                }
            }
        }
    }
    foreach item $shapes {
        lassign $item x0 x1 name
        foreach window $windows {
            if {$x1 > [lindex $window 0] && $x0 < [lindex $window 1]} {
                error "write_handoff: $reserved_layer metal of $name at x [lef_um $x0] to [lef_um $x1] lies in the opening [lmap x $window {lef_um $x}]"
            }
        }
    }
    puts "write_handoff: [llength $shapes] $reserved_layer shapes, none in the [llength $windows] openings"

    # Obstruct the layer between the openings
    set rects {}
    set x [$die xMin]
    foreach window $windows {
        lassign $window low high
        if {$low > $x} {
            lappend rects [list $x $low]
        }
        set x $high
    }
    if {$x < [$die xMax]} {
        lappend rects [list $x [$die xMax]]
    }

    set file [open $::env(OUTPUT_LEF)]
    set lines [split [read $file] "\n"]
    close $file
    set out {}
    set section ""
    set layer_name ""
    set replaced 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s} $line]} {
            set section pin
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set section obs
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
        } elseif {$section eq "obs" && $layer_name eq $reserved_layer
                  && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent a b c d]} {
            lassign [lmap value [list $a $b $c $d] {expr {round($value * $dbu)}}] x0 y0 x1 y1
            if {$x0 > [$die xMin] || $y0 > [$die yMin] || $x1 < [$die xMax] || $y1 < [$die yMax]} {
                error "write_handoff: $reserved_layer obstruction $a $b $c $d is not the whole block"
            }
            foreach rect $rects {
                lappend out [format "%sRECT %s %s %s %s ;" $indent [lef_um [lindex $rect 0]] $b [lef_um [lindex $rect 1]] $d]
            }
            incr replaced
            continue
        }
        lappend out $line
    }
    if {$replaced != 1} {
        error "write_handoff: $replaced whole-block $reserved_layer obstructions in the abstract, not one"
    }
    set file [open $::env(OUTPUT_LEF) w]
    puts -nonewline $file [join $out "\n"]
    close $file
    foreach window $windows {
        puts "write_handoff: $reserved_layer open from x [lef_um [lindex $window 0]] to [lef_um [lindex $window 1]] um"
    }
    puts "write_handoff: $reserved_layer obstructed in [llength $rects] rectangles between [llength $windows] openings"
}

# Write the netlists
write_verilog $::env(OUTPUT_NETLIST)
write_verilog -include_pwr_gnd $::env(OUTPUT_PG_NETLIST)
puts "write_handoff: $::env(OUTPUT_NETLIST) and $::env(OUTPUT_PG_NETLIST)"
