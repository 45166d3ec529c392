# Top-level timing view

# Leave out the port drivers
# write_timing_model counts a port's driving cell into every arc. The top's
# SDC sets one on every input whatever port_drivers says, so the command
# does nothing in this session, and the partition's view step runs as it is.
proc ::set_driving_cell {args} {}

source flow/common/write_views.tcl
