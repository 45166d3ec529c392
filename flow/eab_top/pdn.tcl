# eab_top power grid

source flow/common/open.tcl
read_libraries
read_db $::env(INPUT_DB)

set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the reserved M7 bands
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserved_layer} continue
    lappend bands [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] < 2} {
    error "pdn: the $reserved_layer reservation is missing"
}

# Fit the M7 straps between the bands
# A VDD and VSS pair stands half a micron clear of each side of every band,
# which leaves the middle of each gap to the trunk and the egress wires.
# Strap offsets count from the core's west edge.
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set band_pitch [expr {[lindex $bands 1 0] - [lindex $bands 0 0]}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set east_offset [expr {fmod([lindex $bands 0 1] + 0.5 - $core_x, $band_pitch)}]
set west_offset [expr {fmod([lindex $bands 1 0] - 0.5 - $pair_width - $core_x, $band_pitch)}]

# Build the grid
# Rails on M1 and M2, M5 and M6 straps as in the partition, and M7 straps
# on top, which are the supply pins. Over a partition only M7 remains,
# and it reaches the partition's M6 straps directly.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $band_pitch -offset $east_offset
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $band_pitch -offset $west_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7 break the deck's cut spacing, so
# the cut pitch is given here and in the partition grid.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $via_cut_pitch_m7 $via_cut_pitch_m7]

# Reach the macros
# The SRAMs have their supply on M4 under the M5 straps. The partitions
# have theirs on M6 under the M7 straps.
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -cells {fakeram7_128x64 fakeram7_256x32} -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}
define_pdn_grid -name partition -voltage_domains CORE -macro -cells eab_link -halo $halo
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch [list $via_cut_pitch_m7 $via_cut_pitch_m7]
pdngen

# Link the edge rails to the rails inside
# The north and south ports are M5 pins 0.4 um deep, which cover the
# outermost rail of the core. pdngen stops each M5 strap that would pass
# within spacing of a port on the rail below, so the north VSS rail kept a
# single via stack under the AXI ports. An M3 link from the stack on the
# rail below up to the edge rail stands in for each one that is missing.
set m3 [[ord::get_db_tech] findLayer M3]
set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set rails {}
    set straps {}
    set stacks [dict create]
    foreach wire [$swire getWires] {
        if {[$wire isVia]} {
            set via [$wire getBlockVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
                dict set stacks [$wire getViaXY] $via
            }
            continue
        }
        set layer [[$wire getTechLayer] getName]
        set type [$wire getWireShapeType]
        if {$layer eq "M2" && $type eq "FOLLOWPIN"} {
            lappend rails [list [$wire xMin] [$wire xMax] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
        } elseif {$layer eq "M5" && $type eq "STRIPE"} {
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
        }
    }

    # Bridge each strap that stops on the rail next to an edge rail
    set heights [lsort -integer -unique [lmap rail $rails {lindex $rail 2}]]
    set top [lindex $heights end]
    set bottom [lindex $heights 0]
    set links 0
    foreach {edge inner} [list $top [expr {$top - $rail_pitch}] $bottom [expr {$bottom + $rail_pitch}]] {
        foreach rail $rails {
            lassign $rail x0 x1 y
            if {$y != $edge} continue
            foreach strap $straps {
                lassign $strap x y0 y1
                if {$x < $x0 || $x > $x1 || ($y0 <= $edge && $edge <= $y1)} continue
                if {$inner < $y0 || $inner > $y1 || ![dict exists $stacks [list $x $inner]]} continue
                set via [dict get $stacks [list $x $inner]]
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m3} {
                        set half_width [$box xMax]
                        set enclosure [$box yMax]
                    }
                }
                odb::dbSBox_create $swire $m3 [expr {$x - $half_width}] [expr {min($edge, $inner) - $enclosure}] \
                    [expr {$x + $half_width}] [expr {max($edge, $inner) + $enclosure}] STRIPE
                odb::dbSBox_create $swire $via $x $edge STRIPE
                incr links
            }
        }
    }
    puts "pdn: $links M3 links from the edge rails of $net_name"
}

# Check that no strap lies in a reserved band
foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
    foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq "NULL" || [[$wire getTechLayer] getName] ne $reserved_layer} continue
        set x0 [ord::dbu_to_microns [$wire xMin]]
        set x1 [ord::dbu_to_microns [$wire xMax]]
        foreach band $bands {
            if {$x1 > [lindex $band 0] && $x0 < [lindex $band 1]} {
                error "pdn: a $reserved_layer strap at $x0 lies in the band $band"
            }
        }
    }
}

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
