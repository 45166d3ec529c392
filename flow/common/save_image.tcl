# Placement picture

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# List each cell's box by unit, in um
# The unit is the first part of the flattened instance name, so the
# picture shows where each RTL unit was placed. Spare cells go by their
# region, and with SPARE_MAP set every other cell is drawn plain.
set boxes [open $::env(BOX_LIST) w]
set die [$block getDieArea]
puts $boxes "die 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
        set unit taps
    } elseif {[regexp {^spare_(.+)_[0-9]+_[a-z0-9]+$} $name -> region]} {
        set unit spare_$region
    } elseif {[info exists ::env(SPARE_MAP)] && [[$inst getMaster] isBlock]} {
        set unit macros
    } elseif {[info exists ::env(SPARE_MAP)]} {
        set unit cells
    } elseif {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    } else {
        set unit ports
    }
    set box [$inst getBBox]
    puts $boxes "$unit [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $boxes "pins [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
        }
    }
}
close $boxes
