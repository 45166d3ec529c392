# AXI timing of the top's hand-off Liberty, one side

set side $::env(LIB_CHECK_SIDE)
set corner $::env(LIB_CHECK_CORNER)
set figures_file $::env(LIB_CHECK_FIGURES)
puts "check_handoff_lib: $side at $corner"

# Read the libraries
# Every AXI arc of the view is related to the clk_cfg_out output pin, which
# OpenSTA reads with warning 1212 and keeps.
suppress_msg 1212
foreach lib $::env(LIB_CHECK_LIBS) {
    read_liberty $lib
}

# Split the block's SDC
# clk_core is driven with an ideal edge on both sides, because the view's
# clock arcs have no slew axis and were written for one.
set file [open $::env(LIB_CHECK_SDC)]
set sdc_text [read $file]
close $file
set clock_driver {^set_driving_cell .*\[get_ports \{clk_core\}\]$}
set axi_delay {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk_cfg_out\}\]( -min| -max)? .*\[get_ports \{([^\}]+)\}\]$}
set axi_inputs {}
set axi_outputs {}
set budgets {}
foreach {line direction delay side_of_delay port} [regexp -all -inline -line $axi_delay $sdc_text] {
    lappend axi_${direction}s $port
    foreach min_max [expr {$side_of_delay eq "" ? {min max} : [string range $side_of_delay 2 end]}] {
        dict set budgets $port,$min_max $delay
    }
}
set axi_inputs [lsort -unique $axi_inputs]
set axi_outputs [lsort -unique $axi_outputs]
if {![llength $axi_inputs] || ![llength $axi_outputs]} {
    error "check_handoff_lib: $::env(LIB_CHECK_SDC) times no port against clk_cfg_out"
}
puts "check_handoff_lib: [llength $axi_inputs] AXI inputs and [llength $axi_outputs] AXI outputs in the SDC"

if {$side eq "view"} {
    # Instantiate the view in the parent
    read_verilog $::env(LIB_CHECK_PARENT)
    link_design eab_parent
    if {[get_cells u_eab] eq "" || [get_property [get_cells u_eab] ref_name] ne "eab_top"} {
        error "check_handoff_lib: the parent holds no eab_top cell"
    }

    # Define the clocks as the integration notes do
    set found [regexp -line {^create_clock -name clk_core .*$} $sdc_text clock_line]
    if {!$found} {
        error "check_handoff_lib: $::env(LIB_CHECK_SDC) defines no clk_core"
    }
    eval $clock_line
    create_generated_clock -name clk_cfg_out -source [get_pins u_eab/clk_core] -divide_by 2 \
        [get_pins u_eab/clk_cfg_out]
    set_propagated_clock [all_clocks]

    # Apply the block's loads, drivers and AXI budgets
    set applied 0
    foreach line [split $sdc_text "\n"] {
        if {[regexp {^set_(load|driving_cell) } $line] && ![regexp $clock_driver $line]
            || [regexp $axi_delay $line]} {
            eval $line
            incr applied
        }
    }
    puts "check_handoff_lib: $applied parent constraints from the SDC"
} else {
    # Read the routed top
    read_verilog $::env(LIB_CHECK_NETLIST)
    link_design eab_top
    read_spef $::env(LIB_CHECK_SPEF)

    # Read its SDC without the clk_core driver
    set sdc_file [file rootname $figures_file].sdc
    set file [open $sdc_file w]
    puts $file [join [lsearch -all -inline -not -regexp [split $sdc_text "\n"] $clock_driver] "\n"]
    close $file
    read_sdc $sdc_file

    # Remove derates and uncertainty
    unset_timing_derate
    set_clock_uncertainty 0 [all_clocks]

    # Time s_axi_aresetn as a synchronous input
    # The SDC bounds the reset's wire to its synchronizer by a path delay,
    # which a Liberty check cannot carry, so the view holds the
    # synchronizer's setup, and the routed top is timed the same way.
    foreach port $axi_inputs {
        unset_path_exceptions -setup -from [get_ports $port]
    }
}

# Time every AXI port
# Each figure is the worst slack of the port and data edge. The edge of
# clk_cfg_out at the pin is read from the start of the input paths, late on
# a setup path and early on a hold path.
proc slack_of {args} {
    set path [find_timing_paths {*}$args]
    if {![llength $path]} {
        return none
    }
    return [format %.2f [get_property $path slack]]
}

set out [open $figures_file w]
foreach port $axi_inputs {
    foreach edge {rise fall} {
        puts $out "$port in $edge setup [slack_of -${edge}_from [get_ports $port] -path_delay max]"
        puts $out "$port in $edge hold [slack_of -${edge}_from [get_ports $port] -path_delay min]"
    }
}
foreach port $axi_outputs {
    foreach edge {rise fall} {
        puts $out "$port out $edge setup [slack_of -${edge}_to [get_ports $port] -path_delay max]"
        puts $out "$port out $edge hold [slack_of -${edge}_to [get_ports $port] -path_delay min]"
    }
}
foreach {side_of_edge min_max} {late max early min} {
    foreach port $axi_inputs {
        set path [find_timing_paths -rise_from [get_ports $port] -path_delay $min_max]
        if {[llength $path]} {
            set start [lindex [get_property $path points] 0]
            set edge_time [expr {[get_property $start arrival] - [dict get $budgets $port,$min_max]}]
            puts $out [format "clk_cfg_out rise %s %.2f" $side_of_edge $edge_time]
            break
        }
    }
}
close $out
puts "check_handoff_lib: figures in $figures_file"
puts "check_handoff_lib: done"
