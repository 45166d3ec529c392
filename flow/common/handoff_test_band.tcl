# Metal in a reserved band

source flow/common/open.tcl
read_db $::env(INPUT_DB)

# Draw a supply strap down the middle of the first band
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set bands [lsort -integer -index 0 [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserved_layer} continue
    list [$box xMin] [$box xMax]
}]]
set middle [expr {([lindex $bands 0 0] + [lindex $bands 0 1]) / 2}]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $layer [expr {$middle - $half_width}] [$die yMin] [expr {$middle + $half_width}] [$die yMax] STRIPE
write_db $::env(OUTPUT_DB)
puts "handoff_test_band: $reserved_layer strap at x [ord::dbu_to_microns $middle] um in $::env(OUTPUT_DB)"
