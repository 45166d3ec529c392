# eab_top pins

source flow/common/open.tcl
source flow/common/ports.tcl
read_libraries
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pin_length 0.4
set placed {}

# Pin widths
# An M6 shape may not be an even multiple of its 0.032 um minimum wide, so
# M6 pins are one wire wide, as in the partition.
set pin_widths {M4 0.064 M5 0.064 M6 0.032}

proc place_port {name layer x y} {
    global block pin_length pin_widths placed
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: no port $name"
    }
    set width [dict get $pin_widths $layer]
    set size [expr {$x == 0 || $x >= $::die_width ? [list $pin_length $width] : [list $width $pin_length]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    lappend placed $name
}


# Place the plane links opposite their partition pins
# Each rx port takes the height of the partition pin that it drives, so its
# wire runs straight across the pin strip. The ports are all on M4, which
# leaves M6 in the strip to the power grid.
set west 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eab_link"} continue
    set west_edge [[$inst getBBox] xMin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
        set box [$iterm getBBox]
        if {[$box xMin] != $west_edge} continue
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        place_port [[lindex [$net getBTerms] 0] getName] M4 0 $y
        incr west
    }
}

# Place the egress bus on the east edge in bit order
# The credit return sits in the middle of the bus, beside its register.
set east [expand_ports {eg_tag[5:0] eg_valid[3:0] eg_data[511:256] eg_credit eg_data[255:0]}]
set top [expr {$die_height - $north_strip}]
set pitch [expr {($top - $south_strip) / [llength $east]}]
set index 0
foreach port $east {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    place_port $port $layer $die_width [expr {$top - ($index + 0.5) * $pitch}]
    incr index
}

# Place the core and AXI4-Lite ports on the north edge
# clk_core enters at the centre, and the AXI ports run east from it
# towards the AXI slave beside the schedule SRAM.
set centre [expr {$die_width / 2}]
place_port clk_core M5 $centre $die_height
place_port rst_core_n M5 [expr {$centre - 1.0}] $die_height
set north [expand_ports {clk_cfg_out s_axi_aresetn s_axi_awaddr[11:0] s_axi_awvalid s_axi_awready
    s_axi_wdata[31:0] s_axi_wstrb[3:0] s_axi_wvalid s_axi_wready s_axi_bresp[1:0] s_axi_bvalid s_axi_bready
    s_axi_araddr[11:0] s_axi_arvalid s_axi_arready s_axi_rdata[31:0] s_axi_rresp[1:0] s_axi_rvalid s_axi_rready}]
set start [expr {$centre + 2.0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        set end [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] - 1.0}]
    }
}
set pitch [expr {($end - $start) / [llength $north]}]
set index 0
foreach port $north {
    place_port $port M5 [expr {$start + ($index + 0.5) * $pitch}] $die_height
    incr index
}

# Place the test ports on the south edge
set south [list scan_clk scan_en test_mode]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set pitch [expr {($die_width - 20.0) / [llength $south]}]
set index 0
foreach port $south {
    place_port $port M5 [expr {10.0 + ($index + 0.5) * $pitch}] 0
    incr index
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $placed $name] < 0 && [$bterm getSigType] eq "SIGNAL"} {
        error "pins: port $name is on no edge"
    }
}
puts "pins: $west west, [llength $east] east, [expr {[llength $north] + 2}] north, [llength $south] south"

save_stage
