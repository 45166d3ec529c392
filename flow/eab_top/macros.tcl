# eab_top macro placement

source flow/common/open.tcl
read_libraries
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Find the macros by master
# Planes are numbered by the partition or deskew instance that holds them.
proc find_by_master {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc plane_of {inst pattern} {
    if {![regexp $pattern [$inst getName] -> plane]} {
        error "macros: no plane in [$inst getName]"
    }
    return $plane
}

proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-32s %-4s at %8.3f %8.3f" [$inst getName] $orientation \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

set links [find_by_master eab_link]
set banks [find_by_master fakeram7_128x64]
set schedules [find_by_master fakeram7_256x32]
if {[llength $links] != 4 || [llength $banks] != 16 || [llength $schedules] != 1} {
    error "macros: expected 4 partitions, 16 banks and 1 schedule SRAM, found [llength $links], [llength $banks] and [llength $schedules]"
}

# Place the partitions
# They stand in one column flush with the pin strip, plane 0 at the north.
set link_master [[lindex $links 0] getMaster]
set link_width [ord::dbu_to_microns [$link_master getWidth]]
set link_height [ord::dbu_to_microns [$link_master getHeight]]

# place_macro puts the pins on their tracks, so a partition lands on a
# multiple of the common pitch of its pin layers. The column pitch is
# rounded down to that multiple, or the channels come out wider than
# planned.
set pin_step 1
foreach layer $partition_pin_layers {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set tracks [$grid getGridY]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set pin_step [expr {$pin_step * $pitch / [gcd $pin_step $pitch]}]
}
set column_pitch [ord::dbu_to_microns [expr {int([ord::microns_to_dbu [expr {$link_height + $link_channel}]] / $pin_step) * $pin_step}]]
foreach inst $links {
    set plane [plane_of $inst {^u_link(\d)$}]
    if {$plane == 0} {
        place $inst $rx_pin_strip [expr {$die_height - $north_strip - $link_height}] R0
        set top_y [ord::dbu_to_microns [[$inst getBBox] yMin]]
    }
}
foreach inst $links {
    set plane [plane_of $inst {^u_link(\d)$}]
    set y($plane) [expr {$top_y - $plane * $column_pitch}]
    if {$plane > 0} {
        place $inst $rx_pin_strip $y($plane) R0
    }
}

# Place the deskew banks
# Each plane's four banks stand in two columns beside its partition,
# centred on it. The west column is mirrored so that the pins of both
# columns face the shared channel between them. The two banks of a column
# stand bank_gap apart, a whole number of M4 tracks, because a wire into
# the upper bank's lowest pin runs too close to an abutting lower bank.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set west_x [expr {$rx_pin_strip + $link_width + $link_to_deskew}]
set east_x [expr {$west_x + $bank_width + $shared_channel}]
foreach plane {0 1 2 3} {
    set plane_banks {}
    foreach inst $banks {
        if {[plane_of $inst {^u_deskew(\d)[./]}] == $plane} {
            lappend plane_banks $inst
        }
    }
    set middle [expr {$y($plane) + $link_height / 2}]
    lassign $plane_banks north_west south_west north_east south_east
    set north_y [expr {$middle + $bank_gap / 2}]
    set south_y [expr {$middle - $bank_gap / 2 - $bank_height}]
    place $north_west $west_x $north_y MY
    place $south_west $west_x $south_y MY
    place $north_east $east_x $north_y R0
    place $south_east $east_x $south_y R0
}

# Place the schedule SRAM
# It stands upright at the north end of the merge strip, beside the plane 0
# east bank column, mirrored so that its pins face east into the merge.
# Turned on its side in the north strip, its pins lay along its south edge,
# and the router found no access point on rd_out[0], which sits against
# the end of an M4 supply rail of the macro (DRT-0073): the kit's SRAM
# views are reached along M4 from their pin edge.
set schedule [lindex $schedules 0]
set schedule_master [$schedule getMaster]
set schedule_height [ord::dbu_to_microns [$schedule_master getHeight]]
place $schedule [expr {$east_x + $bank_width + 2 * $macro_halo}] \
    [expr {$die_height - $schedule_margin - $schedule_height}] MY

# Keep cells off the macro edges
# The rows are cut to the same keep-out at the taps, and the blockage makes
# it explicit for the placer and for the floorplan check.
foreach inst [concat $links $banks $schedules] {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep the partition channels plain
# Hard blockages fill the channels between partitions up to the west bank
# column, so the placer cannot spread top logic into them and the tap
# stage cuts their rows.
set column [lsort -real -decreasing -index 1 [lmap inst $links {list $inst [ord::dbu_to_microns [[$inst getBBox] yMin]]}]]
set channel_east [ord::microns_to_dbu [expr {$west_x - $macro_halo}]]
foreach north [lrange $column 0 end-1] south [lrange $column 1 end] {
    set north_box [[lindex $north 0] getBBox]
    set south_box [[lindex $south 0] getBBox]
    odb::dbBlockage_create $block [$die xMin] [$south_box yMax] $channel_east [$north_box yMin]
    puts [format "macros: channel blockage %.3f %.3f %.3f %.3f" 0.0 [ord::dbu_to_microns [$south_box yMax]] \
        [ord::dbu_to_microns $channel_east] [ord::dbu_to_microns [$north_box yMin]]]
}

save_stage
