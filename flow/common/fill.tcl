# Filler cells

source flow/common/open.tcl
source flow/common/fillers.tcl
read_db $::env(INPUT_DB)
set fillers [filler_masters $fill_cells]
puts "fill: $fillers"

# Fill every gap in the rows
filler_placement $fillers
check_placement -verbose

save_stage
