# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set partitions $::env(FLAT_PARTITIONS)
set report $::env(FLAT_REPORT)
puts "flat_timing: $top, $mode mode, $corner corner"

# Read the cells and every level's final netlist
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $top

# Read each level's parasitics
# The partition's SPEF is read once for every instance of it.
read_spef $::env(FLAT_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Carry the partition's own crossings
# The top's SDC bounds rx_clk to clk_core only between whole clocks. Each
# bound in the partition's SDC that names its registers is applied again
# under every instance, so the elastic buffer's crossings both ways keep
# their bounds in flat timing.
proc scoped {instance patterns} {
    return [lmap pattern $patterns {string cat $instance / $pattern}]
}

if {$partitions ne ""} {
    set handle [open $::env(FLAT_PARTITION_SDC)]
    set applied 0
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*set_(max_delay|false_path)\s} $line] || ![string match {*get_cells*} $line]
            || [string match {*get_ports*} $line] || [string match {*get_clocks*} $line]} {
            continue
        }
        foreach instance $partitions {
            set scoped [regsub -all {\[get_cells \{([^\}]*)\}\]} $line "\[get_cells \[scoped $instance {\\1}\]\]"]
            eval $scoped
            incr applied
        }
    }
    close $handle
    puts "flat_timing: $applied partition exceptions applied"
}

# Free test_mode in shift
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed. clk_core and rx_clk stay held
# at 0, so scan_clk is still the only clock that reaches a register.
if {$mode eq "shift" && $partitions ne ""} {
    unset_case_analysis [get_ports test_mode]
}

# Report the worst paths
# OpenSTA returns seconds, and the report is in ps.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report.setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report.hold
puts [format "flat_timing: result %s %s setup %.1f tns %.1f hold %.1f" $mode $corner $setup $tns $hold]

# Measure the clk_core skew
# Each register's clock path is read back to the clk_core port, and the
# paths form a tree of pins. A pair of registers is credited with the late
# less the early arrival at the deepest pin their paths share, as OpenSTA
# removes common-path pessimism on a path between them. Every pin must see
# the rising clock edge as a rise, because the walk assumes a tree with no
# inverting cell.
proc clock_path {pin min_max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
    if {$path eq "NULL" || ![string match "* clk_core ^ *" [$path tag]]} {
        error "no $min_max arrival of the rising clk_core edge at [get_full_name $pin]"
    }
    return $path
}

# Name the level and the gates above a register
proc region {sink} {
    set level $::top
    foreach instance $::partitions {
        if {[string match $instance/* [get_full_name $sink]]} {
            set level $instance
        }
    }
    set gates {}
    foreach pin [lreverse [[clock_path $sink max] pins]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [get_property $pin direction] eq "output"
            && [string match ICG* [get_property $cell ref_name]]} {
            lappend gates [get_full_name $cell]
        }
    }
    if {$gates eq {}} {
        return "$level, ungated"
    }
    return "$level, [join $gates { then }]"
}

proc clock_skew {sinks} {
    set parent [dict create]
    set depth [dict create]
    set late [dict create]
    set early [dict create]

    # Build the tree from the sinks' clock paths
    foreach sink $sinks {
        set pins [lreverse [[clock_path $sink max] pins]]
        if {$pins ne [lreverse [[clock_path $sink min] pins]]} {
            error "early and late clock paths to [get_full_name $sink] differ"
        }
        set above ""
        set level 0
        foreach pin $pins {
            if {![dict exists $parent $pin]} {
                dict set parent $pin $above
                dict set depth $pin $level
                dict set late $pin [expr {[[clock_path $pin max] arrival] * 1e12}]
                dict set early $pin [expr {[[clock_path $pin min] arrival] * 1e12}]
            } elseif {[dict get $parent $pin] ne $above} {
                error "the clock reaches [get_full_name $pin] by two paths"
            }
            set above $pin
            incr level
        }
    }
    set children [dict create]
    dict for {pin above} $parent {
        dict lappend children $above $pin
    }
    if {[llength [dict get $children ""]] != 1} {
        error "the clock paths start at [llength [dict get $children {}]] roots"
    }

    # Combine the subtrees from the leaves up
    # Each pin keeps the latest late and the earliest early arrival below
    # it. The pairs that part at the pin take the two from different
    # children, so the best two of each are kept.
    set below [dict create]
    set worst [list -1e9 "" "" "" 0.0]
    foreach {pin level} [lsort -integer -decreasing -stride 2 -index 1 $depth] {
        if {![dict exists $children $pin]} {
            dict set below $pin [list [dict get $late $pin] $pin [dict get $early $pin] $pin]
            continue
        }
        set latest {{-1e9 "" ""} {-1e9 "" ""}}
        set earliest {{1e9 "" ""} {1e9 "" ""}}
        foreach child [dict get $children $pin] {
            lassign [dict get $below $child] child_late late_sink child_early early_sink
            if {$child_late > [lindex $latest 1 0]} {
                set latest [lrange [lsort -real -decreasing -index 0 \
                    [linsert $latest 0 [list $child_late $late_sink $child]]] 0 1]
            }
            if {$child_early < [lindex $earliest 1 0]} {
                set earliest [lrange [lsort -real -increasing -index 0 \
                    [linsert $earliest 0 [list $child_early $early_sink $child]]] 0 1]
            }
        }
        dict set below $pin [list {*}[lrange [lindex $latest 0] 0 1] {*}[lrange [lindex $earliest 0] 0 1]]
        set credit [expr {[dict get $late $pin] - [dict get $early $pin]}]
        foreach {first second} {0 0 0 1 1 0} {
            lassign [lindex $latest $first] late_value late_sink late_child
            lassign [lindex $earliest $second] early_value early_sink early_child
            if {$late_sink eq "" || $early_sink eq "" || $late_child eq $early_child} {
                continue
            }
            set skew [expr {$late_value - $early_value - $credit}]
            if {$skew > [lindex $worst 0]} {
                set worst [list $skew $late_sink $early_sink $pin $credit]
            }
        }
    }

    if {[lindex $worst 1] eq ""} {
        error "fewer than two clk_core sinks"
    }

    # Spread the late arrivals alone
    set latest [lindex $sinks 0]
    set earliest [lindex $sinks 0]
    set earliest_early [lindex $sinks 0]
    foreach sink $sinks {
        if {[dict get $late $sink] > [dict get $late $latest]} {
            set latest $sink
        }
        if {[dict get $late $sink] < [dict get $late $earliest]} {
            set earliest $sink
        }
        if {[dict get $early $sink] < [dict get $early $earliest_early]} {
            set earliest_early $sink
        }
    }
    return [dict create skew $worst pins [dict size $parent] \
        spread [list [expr {[dict get $late $latest] - [dict get $late $earliest]}] $latest $earliest] \
        uncredited [expr {[dict get $late $latest] - [dict get $early $earliest_early]}]]
}

if {$mode eq "func"} {
    # Leave out the clock dividers
    # A register that drives a generated clock's source belongs to that
    # clock's tree and is clocked early on purpose.
    set dividers {}
    foreach clock [get_clocks *] {
        if {[get_property $clock is_generated]} {
            foreach source [get_property $clock sources] {
                foreach start [get_fanin -to $source -flat -startpoints_only] {
                    lappend dividers [get_full_name $start]
                }
            }
        }
    }

    # Sort the sinks
    # The skew target counts registers only, so the SRAMs are measured
    # apart. all_registers also finds the partitions' rx registers through
    # the scan clock gate, which test_mode holds shut, so a pin counts only
    # where clk_core arrives.
    set flops {}
    set srams {}
    set held 0
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
            incr held
        } elseif {[get_full_name $pin] in $dividers} {
            puts "flat_timing: [get_full_name $pin] drives a generated clock and is no sink"
        } elseif {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
            lappend srams $pin
        } else {
            lappend flops $pin
        }
    }
    puts "flat_timing: clk_core sinks: [llength $flops] registers, [llength $srams] SRAMs apart, $held clock pins that clk_core does not reach"

    # Report the registers' figures
    set started [clock milliseconds]
    set result [clock_skew $flops]
    lassign [dict get $result skew] skew late_sink early_sink common credit
    lassign [dict get $result spread] spread latest earliest
    puts [format "flat_timing: skew %s %s %.1f late %s \[%s\] early %s \[%s\] common %s credit %.1f" \
        $mode $corner $skew [get_full_name $late_sink] [region $late_sink] [get_full_name $early_sink] \
        [region $early_sink] [get_full_name $common] $credit]
    puts [format "flat_timing: spread %s %s %.1f latest %s \[%s\] earliest %s \[%s\]" \
        $mode $corner $spread [get_full_name $latest] [region $latest] [get_full_name $earliest] [region $earliest]]
    puts [format "flat_timing: %d sinks, %d clock pins, %.1f ps with no credit, %.1f s" [llength $flops] \
        [dict get $result pins] [dict get $result uncredited] [expr {([clock milliseconds] - $started) / 1000.0}]]

    # Report the figure with the SRAMs
    if {$srams ne {}} {
        set result [clock_skew [concat $flops $srams]]
        puts [format "flat_timing: with the SRAMs, skew %.1f ps and late spread %.1f ps" \
            [lindex [dict get $result skew] 0] [lindex [dict get $result spread] 0]]
    }
}
