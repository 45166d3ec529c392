# Partition timing view

source flow/common/open.tcl

# Read one corner only
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock to output, which would hide hold misses at the top level.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# Read the constraints and parasitics
# write_timing_model counts a port's driving cell into every arc, so the
# SDC is read with port_drivers set to 0. Once the tree is built, the port
# budgets count from the mean register arrival and clocks are propagated.
set ::port_drivers 0
set built [expr {$::env(CLOCKS) eq "propagated"}]
if {$built} {
    set ::clock_tree_built 1
}
read_sdc $func_sdc

# Free the test ports so that the view holds both modes' arcs
if {[info exists view_free_ports]} {
    unset_case_analysis [get_ports $view_free_ports]
    lassign $view_test_clock clock_port clock_period
    create_clock -name $clock_port -period $clock_period [get_ports $clock_port]
}
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$built} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
    estimate_parasitics -placement
}
if {$built} {
    set_propagated_clock [all_clocks]
}

# Check that no port keeps a driving cell
set view_sdc [file rootname $::env(OUTPUT_LIB)].sdc
write_sdc -no_timestamp $view_sdc
set written [open $view_sdc]
if {[regexp -line {^set_driving_cell.*} [read $written] line]} {
    error "write_views: the constraints still drive a port: $line"
}
close $written

# Write the model
# The source latency is the top level's, so it is left out of the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $design_name\_$::env(VIEW_CORNER) -cell_name $design_name $::env(OUTPUT_LIB)
puts "write_views: $::env(VIEW_CORNER) view in $::env(OUTPUT_LIB)"
