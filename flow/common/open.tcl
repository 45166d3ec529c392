# Stage procedures

source flow/$::env(LEVEL)/settings.tcl
set_thread_count $::env(NUM_CORES)

# Fill in settings that a level leaves out
# DFFHQx4 is barred beside the kit's own list because it has no scan twin.
if {![info exists dont_use_cells]} {
    set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}
if {![info exists slack_targets]} {
    set slack_targets {}
}
if {![info exists latency_budgets]} {
    set latency_budgets {}
}

proc read_libraries {} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

# Read the slow and the fast corner
proc read_corners {} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

# Open the previous stage with its constraints, wire models and cell limits
# Once the tree is built, both corners are read, clocks are propagated and
# the port budgets count from the mean register arrival.
proc open_stage {{clocks ideal} {sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::func_sdc
    }
    if {$clocks eq "propagated"} {
        read_corners
        set ::clock_tree_built 1
    } else {
        read_libraries
    }
    read_db $::env(INPUT_DB)
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
    set_dont_use $::dont_use_cells
    if {$clocks eq "propagated"} {
        set_wire_rc -clock -layer $::clock_wire_layer
        set_propagated_clock [all_clocks]
        # A budget that the functional SDC counts from a clock latency
        # read as a number holds the parasitics known when the SDC was
        # read, which are none here: each is set again on estimated wires.
        if {$sdc eq $::func_sdc && [llength $::latency_budgets]} {
            estimate_parasitics -placement
            foreach budget $::latency_budgets {
                puts [format "open_stage: %s at %.1f ps of clock latency" $budget [{*}$budget]]
            }
        }
    }
}

# Connect the supplies of new cells and save
proc save_stage {} {
    global_connect
    write_db $::env(OUTPUT_DB)
}

proc report_file {name} {
    return build/$::env(LEVEL)/reports/$name
}
