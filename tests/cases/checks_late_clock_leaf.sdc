# eab_link functional mode with the leaf buffer of one clk_core register derated by 10 late

source constraints/eab_link_func.sdc
set late_sink [lindex [all_registers -clock clk_core -clock_pins] 0]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_sink] -filter "direction == output"]
set_timing_derate -late -cell_delay 10 [get_cells -of_objects $late_driver]
