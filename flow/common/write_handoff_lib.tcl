# Top-level timing view

# Leave out the port drivers
# write_timing_model counts a port's driving cell into every arc. The top's
# SDC sets one on every input whatever port_drivers says, so the command is
# only recorded in this session, for the AXI timing below, and the
# partition's view step runs as it is.
rename ::set_driving_cell ::set_driving_cell_of_sdc
proc ::set_driving_cell {args} {
    lappend ::sdc_drivers $args
}

# Time the AXI ports from the clk_cfg_out pin
# The model writer launches every input at an ideal clock edge. A parent
# that clocks the AXI master from clk_cfg_out launches it on the block's own
# clk_cfg path and credits the part of that path which the block's AXI
# registers share, so the model's setup arcs are pessimistic by that credit
# and its hold arcs count from the late edge at the pin, not the early one.
# Every AXI arc is therefore taken from the parent's timing, in this
# session: the clocks of the SDC, its drivers on the AXI inputs and its
# loads, no derate and no uncertainty. clk_core keeps an ideal edge, as the
# model's clock arcs have no slew axis. This runs before the model is
# written, since after it the output nets time without their parasitics.
proc time_axi_ports {} {
    global view_sdc axi_inputs axi_outputs loads figures
    puts "write_handoff_lib: timing the AXI ports from the clk_cfg_out pin"
    if {$::env(SPEF) eq ""} {
        error "write_handoff_lib: the AXI timing needs the top's SPEF"
    }

    # Find the AXI ports and loads in the SDC
    set file [open $view_sdc]
    set sdc_text [read $file]
    close $file
    set axi_inputs {}
    set axi_outputs {}
    foreach {line direction port} [regexp -all -inline -line \
        {^set_(input|output)_delay .*-clock \[get_clocks \{clk_cfg_out\}\].* \[get_ports \{([^\}]+)\}\]$} $sdc_text] {
        lappend axi_${direction}s $port
    }
    set axi_inputs [lsort -unique $axi_inputs]
    set axi_outputs [lsort -unique $axi_outputs]
    if {![llength $axi_inputs] || ![llength $axi_outputs]} {
        error "write_handoff_lib: $view_sdc times no port against clk_cfg_out"
    }
    set loads {}
    foreach {line load port} [regexp -all -inline -line \
        {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $sdc_text] {
        dict set loads $port $load
    }
    foreach port [concat clk_cfg_out $axi_outputs] {
        if {![dict exists $loads $port]} {
            error "write_handoff_lib: $view_sdc sets no load on $port"
        }
    }

    # Count clk_cfg and clk_cfg_out from the clk_core pin
    # The view step zeroes every clock's source latency, which drops the
    # delay from clk_core out of a generated clock.
    unset_clock_latency -source [get_clocks {clk_cfg clk_cfg_out}]
    set_clock_uncertainty 0 [get_clocks {clk_cfg clk_cfg_out}]
    unset_timing_derate

    # Apply the drivers and port delays
    foreach call $::sdc_drivers {
        set_driving_cell_of_sdc {*}[lrange $call 0 end-1] [get_ports $axi_inputs]
    }
    set_input_delay 0 -clock clk_cfg_out [get_ports $axi_inputs]
    set_output_delay 0 -clock clk_cfg_out [get_ports $axi_outputs]

    # Time s_axi_aresetn as a synchronous input
    # The SDC bounds the reset's wire to its synchronizer by a path delay,
    # which a Liberty check cannot carry, so the view holds the
    # synchronizer's setup.
    foreach port $axi_inputs {
        unset_path_exceptions -setup -from [get_ports $port]
    }

    # Measure each port and edge
    # With zero port delays, the period less the setup slack is the setup
    # time at the pin, the negated hold slack the hold time, and the period
    # less an output's setup slack its clock-to-output time. OpenSTA puts the
    # driver's delay on the port's first wire, and it is taken out of the
    # checks, since the parent adds its own. The search also meets the
    # asynchronous rx_clk to clk_core crossing, for which OpenSTA warns of no
    # common period on every path.
    suppress_message STA 1010
    find_timing_paths -path_delay max
    set period [get_property [get_clocks clk_cfg_out] period]
    set figures {}
    foreach port $axi_inputs {
        foreach edge {rise fall} {
            set path [find_timing_paths -${edge}_from [get_ports $port] -path_delay max]
            if {[llength $path]} {
                lassign [get_property $path points] start next
                set drive [expr {[get_property $next arrival] - [get_property $start arrival]}]
                dict set figures $port,setup_rising,$edge [expr {$period - [get_property $path slack] - $drive}]
            }
            set path [find_timing_paths -${edge}_from [get_ports $port] -path_delay min]
            if {[llength $path]} {
                lassign [get_property $path points] start next
                set drive [expr {[get_property $next arrival] - [get_property $start arrival]}]
                dict set figures $port,hold_rising,$edge [expr {$drive - [get_property $path slack]}]
            }
        }
    }
    foreach port $axi_outputs {
        foreach edge {rise fall} {
            set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
            if {[llength $path]} {
                dict set figures $port,rising_edge,$edge [expr {$period - [get_property $path slack]}]
            }
        }
    }
    unsuppress_message STA 1010
    puts [format "write_handoff_lib: %d AXI figures from %d inputs and %d outputs" \
        [dict size $figures] [llength $axi_inputs] [llength $axi_outputs]]

    # Read the parasitics again
    # OpenSTA keeps the parasitics of each net reduced for the loads of this
    # timing. The model writer sets the SDC's loads aside but would reuse
    # them, which makes every clock-to-output arc late by the load's delay.
    read_spef $::env(SPEF)
}

# Relate the clk_cfg arcs to clk_cfg_out
# write_timing_model writes a check or a clock-to-output arc only against a
# clock that is defined on a port of the block. clk_cfg is defined on the
# buffer after the divider, so the AXI ports, whose registers it clocks,
# would get no arc, and clk_cfg_out, defined on its output port, clocks no
# register. The model is therefore written with clk_cfg defined on both the
# buffer and the clk_cfg_out port, which relates every clk_cfg arc to the
# clk_cfg_out pin. The port delays, loads and derates of the SDC are set
# aside by the model writer, so only the clock definitions matter here, and
# the AXI timing above leaves only the AXI input arcs changed, which are
# written again below.
rename ::write_timing_model ::write_timing_model_of_session
proc ::write_timing_model {args} {
    time_axi_ports
    delete_generated_clock [get_clocks clk_cfg_out]
    create_generated_clock -name clk_cfg -source [get_ports clk_core] -master_clock clk_core -divide_by 2 \
        [concat [get_pins u_clocks.u_cfg_buf.u_buf/Y] [get_ports clk_cfg_out]]
    set_propagated_clock [get_clocks clk_cfg]
    write_timing_model_of_session {*}$args
}

source flow/common/write_views.tcl

# Refer the clk_cfg_out arc to clk_core
# The model writer relates the clk_cfg_out pin to itself, with the delay
# from clk_core to the pin. That delay becomes an arc from clk_core, since
# both edges of clk_cfg_out follow a rising edge of clk_core. A parent that
# defines clk_cfg_out on the pin as a clock divided from clk_core then
# times the AXI ports against the pin's edge.
proc table_at {values axis load} {
    set index 1
    while {$index < [llength $axis] - 1 && [lindex $axis $index] < $load} {
        incr index
    }
    set x0 [lindex $axis [expr {$index - 1}]]
    set x1 [lindex $axis $index]
    set v0 [lindex $values [expr {$index - 1}]]
    set v1 [lindex $values $index]
    return [expr {$v0 + ($v1 - $v0) * ($load - $x0) / ($x1 - $x0)}]
}

proc numbers {text} {
    return [lmap value [split $text ,] {string trim $value}]
}

set file [open $::env(OUTPUT_LIB)]
set lines [split [read $file] "\n"]
close $file

# Read the pin capacitances and the clk_cfg_out tables
set pin ""
set tables {}
set capacitances {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*(bus|cell)\s*\(} $line]} {
        set pin ""
    } elseif {[regexp {^\s*capacitance\s*:\s*(\S+);} $line -> capacitance]} {
        dict set capacitances $pin $capacitance
    } elseif {$pin eq "clk_cfg_out" && [regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
    } elseif {$pin eq "clk_cfg_out" && [regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
    } elseif {$pin eq "clk_cfg_out" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> axis]} {
    } elseif {$pin eq "clk_cfg_out" && [regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
        dict set tables $type,$table [list [numbers $axis] [numbers $values]]
    }
}
foreach key {rising_edge,cell_rise falling_edge,cell_fall} {
    if {![dict exists $tables $key]} {
        error "write_handoff_lib: clk_cfg_out has no $key arc to itself"
    }
}
set load [expr {[dict get $capacitances clk_cfg_out] + [dict get $loads clk_cfg_out]}]
set edge_delay(rise) [table_at {*}[lreverse [dict get $tables rising_edge,cell_rise]] $load]
set edge_delay(fall) [table_at {*}[lreverse [dict get $tables falling_edge,cell_fall]] $load]

# Rewrite the arcs
# Each timing group is read whole and then written, rewritten or dropped. A
# check takes its figure as it is. An output table keeps its slope along
# the load axis and is moved to read the figure at the pin's own
# capacitance plus the SDC's load, the point at which it was measured.
proc rewritten_group {group pin} {
    global tables figures capacitances loads
    set related ""
    set type ""
    set table ""
    set axis {}
    set out {}
    foreach line $group {
        if {[regexp {^(\s*)related_pin\s*:\s*"([^"]+)";} $line -> indent related]} {
            if {$pin eq "clk_cfg_out" && $related eq "clk_cfg_out"} {
                set line [format {%srelated_pin : "clk_core";} $indent]
            }
        } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
            if {$pin eq "clk_cfg_out" && $related eq "clk_cfg_out" && $type ne "rising_edge"} {
                return {}
            }
        } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
        } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> axis]} {
        } elseif {$related eq "clk_cfg_out" && [regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent values rest]} {
            set edge [expr {[string match *fall* $table] ? "fall" : "rise"}]
            if {$pin eq "clk_cfg_out"} {
                if {$edge eq "fall"} {
                    set values [join [lindex [dict get $tables falling_edge,$table] 1] ", "]
                }
            } elseif {![string match *transition $table]} {
                if {![dict exists $figures $pin,$type,$edge]} {
                    error "write_handoff_lib: the parent's timing gives no $type $edge figure for $pin"
                }
                set figure [dict get $figures $pin,$type,$edge]
                if {$type ne "rising_edge"} {
                    set values [format %.5f $figure]
                } else {
                    set load [expr {[dict get $capacitances $pin] + [dict get $loads $pin]}]
                    set move [expr {$figure - [table_at [numbers $values] [numbers $axis] $load]}]
                    set values [join [lmap value [numbers $values] {format %.5f [expr {$value + $move}]}] ", "]
                }
                dict incr ::written $pin,$type,$edge
            }
            set line [format {%svalues("%s")%s} $indent $values $rest]
        }
        lappend out $line
    }
    return $out
}

set out {}
set pin ""
set group {}
set depth 0
set written {}
foreach line $lines {
    if {$depth == 0 && [regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set depth 1
        set group [list $line]
        continue
    }
    if {$depth > 0} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            lappend out {*}[rewritten_group $group $pin]
        }
        continue
    }
    lappend out $line
}

# Check that every figure found its arc
foreach key [dict keys $figures] {
    if {![dict exists $written $key]} {
        error "write_handoff_lib: the view has no arc for the $key figure"
    }
}

set file [open $::env(OUTPUT_LIB) w]
puts -nonewline $file [join $out "\n"]
close $file
puts [format "write_handoff_lib: clk_core to clk_cfg_out %.1f ps rise, %.1f ps fall at %.2f fF, %d AXI tables written" \
    $edge_delay(rise) $edge_delay(fall) $load [dict size $written]]
