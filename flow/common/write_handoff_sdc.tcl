# Hand-off constraints of one mode

source flow/common/open.tcl
read_corners
read_db $::env(INPUT_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}

# Read the mode on the built tree
# The parasitics are read first, so each port budget is counted from the
# register nearest the routed mean clock arrival, which write_sdc names as
# the delay's reference pin.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT_SDC)

# Count the budgets
set file [open $::env(OUTPUT_SDC)]
set text [read $file]
close $file
set delays [regexp -all -line {^set_(input|output)_delay } $text]
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
if {$delays == 0} {
    error "write_handoff_sdc: no port delay in $::env(OUTPUT_SDC)"
}
puts "write_handoff_sdc: $delays port delays, $referenced of them at a register clock pin, in $::env(OUTPUT_SDC)"
