# eab_link pins

source flow/common/open.tcl
source flow/common/ports.tcl
read_libraries
read_db $::env(INPUT_DB)

set block [ord::get_db_block]

# Spread ports along an edge from north to south
# Neighbouring pins alternate between the pin layers, so each layer's pins
# are two spacings apart.
proc place_edge {ports x} {
    global block pin_layers pin_length pin_widths core_margin_y die_height
    set span [expr {$die_height - 2 * $core_margin_y}]
    set pitch [expr {$span / [llength $ports]}]
    set index 0
    foreach port $ports {
        if {[$block findBTerm $port] eq "NULL"} {
            error "pins: no port $port"
        }
        set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
        set y [expr {$die_height - $core_margin_y - ($index + 0.5) * $pitch}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] \
            -pin_size [list $pin_length [dict get $pin_widths $layer]] -force_to_die_boundary
        incr index
    }
    return $index
}

# Place the plane link on the west edge
set west [expand_ports $west_pins]
place_edge $west 0

# Place the core side and the test ports on the east edge
set east [expand_ports $east_pins]
place_edge $east [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]]}]

# Check that every port has a place
set listed [concat $west $east]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $listed $name] < 0 && [$bterm getSigType] eq "SIGNAL"} {
        error "pins: port $name is on no edge"
    }
}
puts "pins: [llength $west] west, [llength $east] east"

# Keep the pin access strips free
# Each strip is blocked on M4 to M6 except for the pins on their own
# layer, grown by the layer's spacing, so no other wire of the partition
# runs there.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set strip [ord::microns_to_dbu $pin_access_strip]
set blockages 0
foreach layer_name $pin_access_layers {
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $strip}] [expr {[$die xMax] - $strip}] [$die xMax]] {
        set spans {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $layer_name} continue
                    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
                    lappend spans [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
                }
            }
        }
        set y [$die yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $y} {
                odb::dbObstruction_create $block $layer $x0 $y $x1 $y0
                incr blockages
            }
            set y [expr {max($y, $y1)}]
        }
        if {$y < [$die yMax]} {
            odb::dbObstruction_create $block $layer $x0 $y $x1 [$die yMax]
            incr blockages
        }
    }
}
puts "pins: $blockages routing blockages keep the pin access strips on $pin_access_layers"

# Fix the rx clock mux beside rx_clk
# scan_clk and test_mode arrive on the east edge, and the placer would pull
# the mux there, so the functional clock would cross the partition twice.
set mux [$block findInst u_rx_clock_mux.u_mux]
set pin [[$block findBTerm rx_clk] getBBox]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y >= [$box yMin] && $pin_y < [$box yMax]} {
        $mux setOrient [$row getOrient]
        $mux setLocation [expr {[$box xMin] + 20 * [[$row getSite] getWidth]}] [$box yMin]
    }
}
$mux setPlacementStatus FIRM
puts "pins: [$mux getName] fixed at [$mux getLocation]"

save_stage
