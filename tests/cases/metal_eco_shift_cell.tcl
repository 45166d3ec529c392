# Move one logic cell of an ECO result

# The frozen check must then fail on base_layers. The cell is the OR5
# that drives the trial's observed net, moved four sites to the right.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set inst [$block findInst _14517_]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 4 * $site_width}] $y
puts "metal_eco_shift_cell: [$inst getName] moved by [expr {4 * $site_width}] dbu"
write_db $::env(OUTPUT_DB)
