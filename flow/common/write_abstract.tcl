# Partition abstract

source flow/common/open.tcl
read_db $::env(INPUT_DB)

# Count the block pins by layer
set block [ord::get_db_block]
set layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr layers "[$bterm getSigType] [[$box getTechLayer] getName]"
        }
    }
}
dict for {key count} $layers {
    puts "write_abstract: $count pin shapes, $key"
}

# Write the abstract
# Every layer that holds a wire is blocked whole, so the top level routes
# over the partition only above M6.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)

# Open the pin access strips
# The whole-block obstruction also covers the pin access strips that the
# partition keeps free (flow/eab_link/settings.tcl), and with it the top's
# router found no access point on any M4 pin (DRT-0073). On the strip
# layers the obstruction is cut back to the core side of the strips, and
# each signal pin is written as its part inside its strip, where the top
# reaches it. The pin's inner part, where the partition's own wires join
# it, stays under the obstruction.
if {[info exists pin_access_layers]} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set strip [expr {round($pin_access_strip * $dbu)}]
    set inner_x0 [expr {[$die xMin] + $strip}]
    set inner_x1 [expr {[$die xMax] - $strip}]
    proc lef_um {value} {
        return [format %.3f [expr {double($value) / $::dbu}]]
    }

    set file [open $::env(OUTPUT_LEF)]
    set lines [split [read $file] "\n"]
    close $file
    set out {}
    set layer ""
    set section ""
    set opened {}
    set clipped 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set section pin
            set bterm [$block findBTerm $name]
            set signal [expr {$bterm ne "NULL" && [$bterm getSigType] ni {POWER GROUND}}]
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set section obs
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {$layer in $pin_access_layers
                  && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent a b c d]} {
            lassign [lmap value [list $a $b $c $d] {expr {round($value * $dbu)}}] x0 y0 x1 y1
            if {$section eq "obs"} {
                if {$x0 > [$die xMin] || $x1 < [$die xMax]} {
                    error "write_abstract: $layer obstruction $a $b $c $d is not the whole block"
                }
                set line [format "%sRECT %s %s %s %s ;" $indent [lef_um $inner_x0] $b [lef_um $inner_x1] $d]
                lappend opened $layer
            } elseif {$section eq "pin" && $signal} {
                if {$x1 > $inner_x0 && $x0 < $inner_x1} {
                    if {$x0 == [$die xMin]} {
                        set x1 $inner_x0
                    } elseif {$x1 == [$die xMax]} {
                        set x0 $inner_x1
                    } else {
                        error "write_abstract: pin $name on $layer lies on no pin edge"
                    }
                    incr clipped
                }
                set line [format "%sRECT %s %s %s %s ;" $indent [lef_um $x0] $b [lef_um $x1] $d]
            }
        }
        lappend out $line
    }
    if {[lsort $opened] ne [lsort $pin_access_layers]} {
        error "write_abstract: opened the strips on $opened, not on $pin_access_layers"
    }
    set file [open $::env(OUTPUT_LEF) w]
    puts -nonewline $file [join $out "\n"]
    close $file
    puts "write_abstract: strips of [lef_um $strip] um opened on $opened, $clipped pin shapes written inside them"
}
puts "write_abstract: $::env(OUTPUT_LEF)"
