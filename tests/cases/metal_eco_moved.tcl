# Trial change with a moved cell

source tests/cases/metal_eco_trial.tcl

# Move the OR5 that drives _11039_ four sites to the right
# odb itself refuses to move a FIRM spare (ODB-0359), so a placed cell of
# the logic is taken, which only the stage's own comparison can catch.
set block [ord::get_db_block]
set inst [$block findInst _14517_]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 4 * $site_width}] $y
puts "metal_eco_moved: [$inst getName] moved by [expr {4 * $site_width}] dbu"
