# Electrical repair

source flow/common/open.tcl
open_stage

# Lift the case analysis on held ports
if {[info exists repair_held_ports]} {
    unset_case_analysis [get_ports $repair_held_ports]
}
if {[info exists repair_held_pins]} {
    unset_case_analysis [get_pins $repair_held_pins]
}

# Buffer the ports
buffer_ports

# Repair slew, capacitance and fanout
# A fanout limit of the level's own is set for the repair alone, since the
# SDC sets none.
if {[info exists repair_max_fanout]} {
    set_max_fanout $repair_max_fanout [current_design]
}
estimate_parasitics -placement
repair_design

save_stage
