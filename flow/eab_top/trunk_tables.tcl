# eab_top trunk tables

set stage trunk_tables
source flow/common/open.tcl
set corner $::env(TABLE_CORNER)
set mode $::env(TABLE_MODE)

# Open the database at one corner in one mode
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
if {$mode eq "shift"} {
    read_sdc $shift_sdc
    open_shift_gates
} else {
    read_sdc $func_sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
source [file join [file dirname [info script]] clock_procs.tcl]
puts "trunk_tables: $corner corner, $mode mode, $parasitics parasitics"

# Values go to a temporary file that is renamed only once every one is read.
set values_path $::env(TABLE_VALUES)
set values [open $values_path.part w]
puts $values "session $corner $mode"
puts $values "parasitics $parasitics"
puts $values "database $::env(INPUT_DB)"

proc record {args} {
    puts $::values [join $args " "]
}

# A pin the timer cannot reach reads +-INF, which must never become a number
# in the tables.
proc pin_value {pin property} {
    set pins [get_pins -quiet $pin]
    if {[llength $pins] != 1} {
        error "trunk_tables: no pin $pin"
    }
    set value [get_property $pins $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "trunk_tables: $property at $pin reads '$value'"
    }
    return $value
}

proc find_tap {name} {
    set cells [get_cells -quiet ${name}*]
    if {[llength $cells] != 1} {
        error "trunk_tables: [llength $cells] instances named ${name}*"
    }
    return [find_inst [get_full_name $cells]]
}

# Collect the clock pins below a net
# The walk passes buffers and stops at any other cell. A buffer or
# inverter without an output net is a dummy load of the tree builder and is
# not counted. The buffers passed go to the caller's list, when it names one.
proc clock_sinks {root {buffers_var ""}} {
    if {$buffers_var ne ""} {
        upvar 1 $buffers_var buffers
    }
    set buffers {}
    set sinks {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next eq "NULL"} continue
                if {[string match BUF* $master]} {
                    lappend buffers [$inst getName]
                    lappend pending $next
                    continue
                }
            }
            lappend sinks [$inst getName]/[[$term getMTerm] getName]
        }
    }
    return $sinks
}

# Collect the register and SRAM clock pins below a net
# Any other load on a tree would make its counts and arrivals wrong. The
# timer's names carry no escapes, where the database's do.
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}

proc register_sinks {root} {
    set sinks [clock_sinks $root]
    foreach pin $sinks {
        if {![dict exists $::register_pins [string map {\\ ""} $pin]]} {
            error "trunk_tables: $pin below [$root getName] is not a register clock pin"
        }
    }
    if {[llength $sinks] == 0} {
        error "trunk_tables: [$root getName] reaches no clock pin"
    }
    return $sinks
}

# Read the partition clock pins
# In shift scan_clk reaches the same pins through the root mux.
set late_arrivals {}
foreach plane {0 1 2 3} {
    set pin u_link$plane/clk_core
    set early [pin_value $pin arrival_min_rise]
    set late [pin_value $pin arrival_max_rise]
    lappend late_arrivals $late
    record partition_pin u_link$plane [format %.1f $early] [format %.1f $late]
    puts [format "trunk_tables: %s at %.1f to %.1f ps" $pin $early $late]
}
set spread [expr {[tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$late_arrivals]}]
record partition_spread [format %.1f $spread]
puts [format "trunk_tables: partition pin spread %.1f ps" $spread]

# Read the gate enables
set gates {link0 link1 link2 link3 deskew0 deskew1 deskew2 deskew3 merge}
foreach gate $gates {
    set pin u_clocks.u_gate_$gate.u_icg/ENA
    if {[llength [get_pins -quiet $pin]] != 1} {
        error "trunk_tables: no pin $pin"
    }
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0]
    if {$path eq ""} {
        error "trunk_tables: no setup path to $pin"
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "trunk_tables: setup slack at $pin reads '$slack'"
    }
    record enable_slack u_gate_$gate [format %.1f $slack]
    puts [format "trunk_tables: u_gate_%s enable setup slack %.1f ps" $gate $slack]
}

# Find the taps and regions
set taps {free west south channel north divider enable_link enable_deskew enable_merge}
set regions {}
foreach gate $gates {
    dict set regions u_gate_$gate [pin_net u_clocks.u_gate_$gate.u_icg GCLK]
}
foreach tap $taps {
    set inst [find_tap clk_${tap}_tap]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        error "trunk_tables: [$inst getName] drives no net"
    }
    dict set regions clk_${tap}_tap $net
    lassign [$inst getLocation] x y
    set count [llength [register_sinks $net]]
    record tap clk_${tap}_tap [$inst getName] [format %.3f [expr {$x / double($dbu)}]] \
        [format %.3f [expr {$y / double($dbu)}]] $count
}

# Measure each region in functional mode
# The link gates' regions are the partitions, whose flops the abstract view
# hides, so only their pins are read above. Skew compares late arrivals, so
# that the derates do not count as skew.
if {$mode eq "func"} {
    set covered [dict create]
    dict for {region root} $regions {
        if {[string match u_gate_link* $region]} continue
        set sinks [register_sinks $root]
        foreach pin $sinks {
            dict set covered [string map {\\ ""} $pin] 1
        }
        set earliest 1e9
        set latest -1e9
        set earliest_late 1e9
        foreach pin $sinks {
            set earliest [expr {min($earliest, [pin_value $pin arrival_min_rise])}]
            set late [pin_value $pin arrival_max_rise]
            set latest [expr {max($latest, $late)}]
            set earliest_late [expr {min($earliest_late, $late)}]
        }
        set skew [expr {$latest - $earliest_late}]
        record region $region [llength $sinks] [format %.1f $earliest] [format %.1f $latest] [format %.1f $skew]
        puts [format "trunk_tables: %s %d clock pins from %.1f to %.1f ps, skew %.1f ps" $region \
            [llength $sinks] $earliest $latest $skew]
    }

    # Check that the regions hold every clk_core register of the top
    set missed {}
    set core_pins [all_registers -clock clk_core -clock_pins]
    if {[llength $core_pins] == 0} {
        error "trunk_tables: no clk_core register"
    }
    foreach pin $core_pins {
        set name [get_full_name $pin]
        if {![string match u_link* $name] && ![dict exists $covered $name]} {
            lappend missed $name
        }
    }
    if {[llength $missed]} {
        error "trunk_tables: [llength $missed] clk_core registers in no region, first [lindex $missed 0]"
    }
    puts "trunk_tables: the regions hold every clk_core register of the top ([llength $core_pins] with the partitions)"
}

# Measure the scan clock tree in shift
# The buffers from the port are counted apart from the configuration mux's
# delay chain, which scan_clock.tcl names scan_cfg_delay.
if {$mode eq "shift"} {
    set port [$block findBTerm scan_clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "trunk_tables: no scan_clk port net"
    }
    set sinks [clock_sinks [$port getNet] buffers]
    foreach pin {u_clocks.u_core_mux.u_mux/B1 u_clocks.u_cfg_mux.u_mux/B1} {
        if {[lsearch -exact $sinks $pin] < 0} {
            error "trunk_tables: scan_clk does not reach $pin through buffers"
        }
    }
    set port_buffers 0
    set delay_buffers 0
    foreach buffer $buffers {
        if {[string match scan_cfg_delay* $buffer]} {
            incr delay_buffers
        } else {
            incr port_buffers
        }
    }
    if {$delay_buffers == 0} {
        error "trunk_tables: no scan_cfg_delay buffer on scan_clk"
    }
    record scan_buffers $port_buffers $delay_buffers
    puts "trunk_tables: scan_clk through $port_buffers buffers, $delay_buffers more to the configuration mux"
    set scan_pins {u_clocks.u_core_mux.u_mux/B1 u_clocks.u_cfg_mux.u_mux/B1}
    foreach plane {0 1 2 3} {
        lappend scan_pins u_link$plane/scan_clk
    }
    foreach pin $scan_pins {
        set arrival [pin_value $pin arrival_max_rise]
        set slew [pin_value $pin slew_max_rise]
        record scan_pin $pin [format %.1f $arrival] [format %.1f $slew]
        puts [format "trunk_tables: %s at %.1f ps, slew %.1f ps" $pin $arrival $slew]
    }
}

close $values
file rename -force $values_path.part $values_path
