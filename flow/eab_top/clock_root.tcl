# eab_top clock root

source flow/common/open.tcl
read_libraries
read_db $::env(INPUT_DB)

set block [ord::get_db_block]

# Find the top row under the clk_core pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set rows {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] <= $pin_x && [$row_box xMax] > $pin_x} {
        lappend rows [list $row [$row_box yMin]]
    }
}
set top_row [lindex [lsort -integer -decreasing -index 1 $rows] 0 0]
set site_width [[$top_row getSite] getWidth]
set pin_microns [ord::dbu_to_microns $pin_x]
set row_microns [ord::dbu_to_microns [[$top_row getSite] getHeight]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Fix the root mux under the pin
# The trunk starts at the mux, so it is fixed there before the placer can
# pull it towards its loads. The two cells stand two sites apart, which is
# the placement padding that legalization checks.
set x [expr {$pin_x - $pin_x % $site_width}]
foreach name {u_clocks.u_core_mux.u_mux u_clocks.u_core_mux.u_select_inv} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock_root: no instance $name"
    }
    $inst setOrient [$top_row getOrient]
    $inst setLocation $x [lindex [$top_row getOrigin] 1]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
    puts [format "clock_root: %s fixed at %.3f %.3f" $name \
        [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}

# Find a free spot in a row
# A fixed cell keeps clear of the taps and of the cells fixed before it by
# two sites, the padding that legalization checks. The spot is searched
# outwards from x.
proc fix_cell {inst row x} {
    global block site_width
    set row_box [$row getBBox]
    set width [[$inst getMaster] getWidth]
    set y [$row_box yMin]
    set taken {}
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ni {FIRM LOCKED COVER} && ![string match TAPCELL* [[$other getMaster] getName]]} continue
        set box [$other getBBox]
        if {[$box yMin] < [$row_box yMax] && [$box yMax] > $y} {
            lappend taken [list [expr {[$box xMin] - 2 * $site_width}] [expr {[$box xMax] + 2 * $site_width}]]
        }
    }
    set start [expr {$x - ($x - [$row_box xMin]) % $site_width}]
    for {set step 0} {$step < 200} {incr step} {
        set candidate [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
        if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} continue
        set free 1
        foreach span $taken {
            if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                set free 0
                break
            }
        }
        if {$free} {
            $inst setOrient [$row getOrient]
            $inst setLocation $candidate $y
            $inst setPlacementStatus FIRM
            puts [format "clock_root: %s fixed at %.3f %.3f" [$inst getName] \
                [ord::dbu_to_microns $candidate] [ord::dbu_to_microns $y]]
            return
        }
    }
    error "clock_root: no free spot for [$inst getName] near [ord::dbu_to_microns $x] um"
}

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && [$box yMax] > $y} {
            return $row
        }
    }
    error "clock_root: no row at [ord::dbu_to_microns $y] um"
}

proc find_cells {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "clock_root: no cell matches $pattern"
    }
    return [lsort -dictionary [lmap inst $found {$inst getName}]]
}

# Fix the clk_cfg divider beside the pin
# The divider flops, the buffer that carries the generated clock and the
# cfg mux go in the row below the root mux.
set divider_row [row_at [expr {[[$top_row getBBox] yMin] - 1}]]
set x [expr {$pin_x + 4 * $site_width}]
foreach pattern {u_clocks.core_reset_seen* u_clocks.cfg_divider* u_clocks.u_cfg_buf.* u_clocks.u_cfg_mux.*} {
    foreach name [find_cells $pattern] {
        set inst [$block findInst $name]
        fix_cell $inst $divider_row $x
        set x [expr {[[$inst getBBox] xMax] + 2 * $site_width}]
    }
}

# Find the gap between the plane 1 and plane 2 blocks
set plane1_south 1e12
set plane2_north 0
set west_edge 1e12
set east_edge 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match u_deskew1.* [$inst getName]]} {
        set plane1_south [expr {min($plane1_south, [$box yMin])}]
    } elseif {[string match u_deskew2.* [$inst getName]]} {
        set plane2_north [expr {max($plane2_north, [$box yMax])}]
        set west_edge [expr {min($west_edge, [$box xMin])}]
        set east_edge [expr {max($east_edge, [$box xMax])}]
    }
}
set gap_middle [expr {($plane1_south + $plane2_north) / 2}]
set trunk_x [expr {($west_edge + $east_edge) / 2}]
puts [format "clock_root: cluster gap %.3f to %.3f um, trunk at x %.3f um" [ord::dbu_to_microns $plane2_north] \
    [ord::dbu_to_microns $plane1_south] [ord::dbu_to_microns $trunk_x]]

# Fix the regional gates and their enable registers
# The gates stand in one row at the middle of the gap, centred on the trunk,
# partition gates to the west. Each enable register and the inverter after
# it stand in the row above their gate.
set gates {}
foreach group {u_clocks.u_gate_link* u_clocks.u_gate_deskew* u_clocks.u_gate_merge*} {
    foreach name [find_cells $group] {
        if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} {
            lappend gates [$block findInst $name]
        }
    }
}
if {[llength $gates] != $regional_gates} {
    error "clock_root: found [llength $gates] regional gates, expected $regional_gates"
}
set gate_row [row_at $gap_middle]
set enable_row [row_at [expr {$gap_middle + [[$gate_row getSite] getHeight]}]]
set pitch [ord::microns_to_dbu $cluster_pitch]
set x [expr {$trunk_x - ([llength $gates] - 1) * $pitch / 2}]
foreach gate $gates {
    fix_cell $gate $gate_row $x
    set enable_net [[$gate findITerm ENA] getNet]
    set driver ""
    foreach iterm [$enable_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    set register $driver
    if {[regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set register [$iterm getInst]
            }
        }
    }
    if {![string match SDFH* [[$register getMaster] getName]]} {
        error "clock_root: [$gate getName] has no enable register"
    }
    fix_cell $register $enable_row $x
    if {$driver ne $register} {
        fix_cell $driver $enable_row [expr {[[$register getBBox] xMax] + 2 * $site_width}]
    }
    set x [expr {$x + $pitch}]
}

# Fix a group's registers in a box
# The registers are spread evenly over every other row of the box, so
# that the placer puts their logic between them and cannot pull the group
# out of its strip. Taps and cells fixed before them are kept clear.
proc fix_group {pattern llx lly urx ury} {
    global block site_width
    lassign [lmap value [list $llx $lly $urx $ury] {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set registers {}
    foreach name [find_cells $pattern] {
        set inst [$block findInst $name]
        if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
            lappend registers $inst
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            lappend rows [list $row [$box yMin]]
        }
    }
    set rows [lmap entry [lsort -integer -index 1 $rows] {lindex $entry 0}]
    set used {}
    foreach {row skipped} $rows {
        lappend used $row
    }
    # Two spare places a row make up for the taps and fixed cells skipped
    set per_row [expr {int(ceil(double([llength $registers]) / [llength $used])) + 2}]
    set pitch [expr {(($x1 - $x0) / $per_row) / $site_width * $site_width}]
    set width [[[lindex $registers 0] getMaster] getWidth]
    if {$pitch < $width + 4 * $site_width} {
        error "clock_root: [llength $registers] registers of $pattern do not fit in the box"
    }
    set taken [dict create]
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ni {FIRM LOCKED COVER} && ![string match TAPCELL* [[$other getMaster] getName]]} continue
        set box [$other getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        dict lappend taken [$box yMin] [list [expr {[$box xMin] - 2 * $site_width}] [expr {[$box xMax] + 2 * $site_width}]]
    }
    set index 0
    foreach row $used {
        set y [[$row getBBox] yMin]
        set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        set x [expr {$x0 - ($x0 - [[$row getBBox] xMin]) % $site_width}]
        while {$index < [llength $registers] && $x + $width <= $x1} {
            set clash 0
            foreach span $spans {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set clash 1
                }
            }
            if {$clash} {
                incr x $site_width
                continue
            }
            set inst [lindex $registers $index]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr index
            incr x $pitch
        }
    }
    if {$index < [llength $registers]} {
        error "clock_root: only $index of [llength $registers] registers of $pattern fit in the box"
    }
    puts [format "clock_root: %d registers of %s fixed in %.3f %.3f %.3f %.3f, %d a row" \
        [llength $registers] $pattern $llx $lly $urx $ury $per_row]
}

# Fix release in the cluster gap
# Release reads all four planes, so it sits with the clock cluster in the
# gap between the plane 1 and plane 2 blocks.
set gap_low [expr {[ord::dbu_to_microns $plane2_north] + $macro_halo}]
set gap_high [expr {[ord::dbu_to_microns $plane1_south] - $macro_halo}]
fix_group u_release.* [expr {[ord::dbu_to_microns $west_edge] + 1}] $gap_low [expr {[ord::dbu_to_microns $east_edge] - 1}] $gap_high

# The configuration registers are left to the placer
# Fixed every other row of the north strip, over the top partition, their
# logic overflowed the strip's horizontal tracks in global routing, since
# only M7 crosses the partition. Placed by timing and wire length, they
# stay in the north strip and beside it, and route without overflow.

save_stage
