# Spare cells

source flow/common/open.tcl
read_libraries
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set db [ord::get_db]

# Cluster contents
# The mix follows the design's own cell histogram: AOI21 and NAND2 lead
# its logic, every register is an SDFHx1, and BUFx8 is both a repeater and
# a clock buffer of the flow. All are LVT, the flavour of the registers.
set spare_flavour L
set spare_cluster {
    SDFHx1  flop   2
    AOI21x1 aoi21  2
    OAI21x1 oai21  1
    NAND2x1 nand2  2
    NOR2x1  nor2   1
    INVx1   inv    2
    XOR2x2  xor2   1
    AO22x1  ao22   1
    BUFx8   buf    1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_flavour]
set tie_loads 8

# Find the free spans of every row
# Taps, macros with their halos, placement blockages and the cells fixed
# before this stage are kept clear by two sites, the padding that
# legalization checks. Rows are found by their height from the lowest.
set rows_at [dict create]
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    dict lappend rows_at [[$row getBBox] yMin] $row
}
set row_base [tcl::mathfunc::min {*}[dict keys $rows_at]]
set padding [expr {2 * $site_width}]
set taken [dict create]
proc take {x0 y0 x1 y1 padding} {
    global taken row_base row_height
    set first [expr {$row_base + max(0, ($y0 - $row_base) / $row_height) * $row_height}]
    for {set y $first} {$y < $y1} {incr y $row_height} {
        if {$y + $row_height > $y0} {
            dict lappend taken $y [list [expr {$x0 - $padding}] [expr {$x1 + $padding}]]
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} && ![string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] $padding
    } else {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax] $padding
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
}

# Place a cell on the nearest free site
# The six rows nearest the cluster's are tried, and in each row the
# search runs outwards from x.
proc place_spare {inst x y} {
    global rows_at taken site_width padding row_base row_height
    set width [[$inst getMaster] getWidth]
    set centre [expr {$row_base + max(0, ($y - $row_base) / $row_height) * $row_height}]
    set best ""
    foreach offset {0 1 -1 2 -2 3 -3} {
        set row_y [expr {$centre + $offset * $row_height}]
        if {![dict exists $rows_at $row_y]} continue
        set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        foreach row [dict get $rows_at $row_y] {
            set box [$row getBBox]
            set start [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
            set start [expr {$start - ($start - [$box xMin]) % $site_width}]
            for {set step 0} {$step < 800} {incr step} {
                set candidate [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
                if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
                set free 1
                foreach span $spans {
                    if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set cost [expr {abs($candidate - $x) + 4 * abs($row_y - $y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $row $candidate]
                    }
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free site for [$inst getName] near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
    }
    lassign $best cost row candidate
    set y0 [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $candidate $y0
    $inst setPlacementStatus FIRM
    dict lappend taken $y0 [list [expr {$candidate - $padding}] [expr {$candidate + $width + $padding}]]
}

# Tie every free input of a cell but the scan input
proc tie_inputs {inst prefix} {
    global block tie_master tie_loads tie_net tie_count cluster_x cluster_y
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "SI"} continue
        if {[[$inst findITerm [$mterm getName]] getNet] ne "NULL"} continue
        if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] > $tie_loads} {
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$tie_count]
            set tie_net [odb::dbNet_create $block ${prefix}_low$tie_count]
            $tie_net setSigType SIGNAL
            lappend ::tie_nets $tie_net
            [$tie findITerm L] connect $tie_net
            lappend ::held $tie
            place_spare $tie $cluster_x $cluster_y
            incr tie_count
        }
        [$inst findITerm [$mterm getName]] connect $tie_net
    }
}

# Find a region's clock net
# The clock is named by the pin that drives it or by its port.
proc clock_net {source} {
    global block
    if {[regexp {^(.+)/([^/]+)$} $source -> name pin]} {
        set inst [$block findInst $name]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
    } else {
        set port [$block findBTerm $source]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    }
    if {$net eq "NULL"} {
        error "spares: no clock net at $source"
    }
    return $net
}

# Make the clusters of each region
# The clusters of a region stand on a grid over its box. Outputs stay
# open, but for the flops' QN, which the chains take up. Each flop hangs
# on its region's clock and on scan_en now, so that the tree is built and
# balanced with it and the chains take it in. Flops are not marked
# dont_touch, because the tree builder stops on one.
set scan_enable [$block findNet scan_en]
set tie_nets {}
set held {}
set report [open [report_file spares.txt] w]
set total_cells 0
set total_area 0.0
set type_counts [dict create]
foreach {region llx lly urx ury clusters clock} $spare_regions {
    set region_clock [clock_net $clock]
    lassign [lmap value [list $llx $lly $urx $ury] {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set columns [expr {max(1, int(round(sqrt($clusters * double($x1 - $x0) / ($y1 - $y0)))))}]
    set grid_rows [expr {int(ceil(double($clusters) / $columns))}]
    set region_cells 0
    set region_area 0.0
    for {set index 0} {$index < $clusters} {incr index} {
        set column [expr {$index % $columns}]
        set grid_row [expr {$index / $columns}]
        set cluster_x [expr {$x0 + int(($column + 0.5) * ($x1 - $x0) / $columns)}]
        set cluster_y [expr {$y0 + int(($grid_row + 0.5) * ($y1 - $y0) / $grid_rows)}]
        set prefix spare_${region}_$index
        set tie_net NULL
        set tie_count 0
        foreach {cell kind count} $spare_cluster {
            set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
            if {$master eq "NULL"} {
                error "spares: no cell ${cell}_ASAP7_75t_$spare_flavour"
            }
            for {set number 0} {$number < $count} {incr number} {
                set inst [odb::dbInst_create $block $master ${prefix}_$kind$number]
                place_spare $inst $cluster_x $cluster_y
                if {$kind eq "flop"} {
                    [$inst findITerm CLK] connect $region_clock
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_$kind${number}_qn]
                }
                tie_inputs $inst $prefix
                if {$kind ne "flop"} {
                    lappend held $inst
                }
                dict incr type_counts ${cell}_ASAP7_75t_$spare_flavour
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[string match spare_${region}_* [$inst getName]]} {
            incr region_cells
            set region_area [expr {$region_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        }
    }
    set region_area [expr {$region_area / 1e6}]
    set line [format "spares: %-13s %3d clusters, %4d cells, %6.2f um2 in %.1f %.1f %.1f %.1f, flops on %s" \
        $region $clusters $region_cells $region_area $llx $lly $urx $ury [$region_clock getName]]
    puts $line
    puts $report $line
    incr total_cells $region_cells
    set total_area [expr {$total_area + $region_area}]
}
# Mark the cells and tie nets once every pin is connected
# global_connect skips a dont_touch cell, so the supplies come first.
global_connect
foreach net $tie_nets {
    $net setDoNotTouch 1
}
foreach inst $held {
    $inst setDoNotTouch 1
}
dict set type_counts TIELOx1_ASAP7_75t_$spare_flavour [expr {$total_cells - [::tcl::mathop::+ {*}[dict values $type_counts]]}]
foreach {cell count} $type_counts {
    set line [format "spares: %-22s %4d" $cell $count]
    puts $line
    puts $report $line
}
set line [format "spares: %d cells, %.2f um2" $total_cells $total_area]
puts $line
puts $report $line
close $report

save_stage
