# Trunk rule widths on the routed database
#
# The kit's technology LEF gives M2 to M7 a width table (LEF58_WIDTHTABLE)
# for wires in the layer's preferred direction. A wire of the trunk rule
# on a layer whose width the table lacks breaks the layer's width rule
# (M7.W.3 for vertical M7), and the router does not see that. For every
# layer of the rule whose width is not in its table, this stage sets the
# rule's width to the largest table width below it, keeps the rule's
# spacing, and routes again in detail every net of the rule that has a
# wire on that layer. The nets keep their global routes. The other nets of
# the rule have no wire on such a layer and keep theirs.

source flow/common/open.tcl
read_db $::env(INPUT_DB)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Width tables of the technology LEF, in database units
# A table with WRONGDIRECTION or ORTHOGONAL is not one of the preferred
# direction, and a layer with such a table is refused rather than skipped.
set file [open $::env(TECH_LEF)]
set lef [read $file]
close $file
set bodies [dict create]
set name ""
foreach line [split $lef \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} continue
    if {$name ne "" && [regexp "^END\\s+$name\\s*$" $line]} {
        set name ""
    } elseif {$name ne ""} {
        dict append bodies $name "$line\n"
    }
}
set tables [dict create]
dict for {name body} $bodies {
    if {![regexp {LEF58_WIDTHTABLE\s+"([^"]*)"} $body -> rule]} continue
    if {[regexp {WRONGDIRECTION|ORTHOGONAL} $rule]} {
        error "trunk_width: $name has a width table that is not for its preferred direction: $rule"
    }
    if {![regexp {^\s*WIDTHTABLE\s+([0-9.\s]+);\s*$} $rule -> widths]} {
        error "trunk_width: cannot read the width table of $name: $rule"
    }
    dict set tables $name [lsort -integer [lmap width $widths {expr {round($width * $dbu)}}]]
}
if {![dict size $tables]} {
    error "trunk_width: no width table in $::env(TECH_LEF)"
}
puts "trunk_width: width tables on [join [dict keys $tables] {, }]"

# Bring the rule's widths into the tables
set rule [$block findNonDefaultRule $trunk_ndr_name]
if {$rule eq "NULL"} {
    error "trunk_width: no rule $trunk_ndr_name in the database"
}
set changed [dict create]
foreach name [dict keys $tables] {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    set width [$layer_rule getWidth]
    set table [dict get $tables $name]
    if {$width in $table} continue
    set new [lindex $table 0]
    foreach entry $table {
        if {$entry <= $width} {
            set new $entry
        }
    }
    $layer_rule setWidth $new
    dict set changed $name $new
    puts [format "trunk_width: %s of %s from %.3f to %.3f um, spacing %.3f um kept" $name $trunk_ndr_name \
        [expr {double($width) / $dbu}] [expr {double($new) / $dbu}] [expr {double([$layer_rule getSpacing]) / $dbu}]]
}
if {![dict size $changed]} {
    file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
    # file copy keeps the input's date, which make would read as stale
    file mtime $::env(OUTPUT_DB) [clock seconds]
    puts "trunk_width: every width of $trunk_ndr_name is in its table, database written unchanged"
    exit
}

# Remove the wires of the rule's nets on the changed layers
proc wire_widths {net layers} {
    set found {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} continue
            set layer [[$shape cget -layer] getName]
            if {$layer ni $layers} continue
            # A piece across the layer's direction is not in the table's scope
            if {[[$shape cget -layer] getDirection] eq "VERTICAL"} {
                lassign [list [$box getDY] [$box getDX]] along across
            } else {
                lassign [list [$box getDX] [$box getDY]] along across
            }
            if {$along >= $across} {
                lappend found $layer $across
            }
        }
    }
    return $found
}

set unwired {}
foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule eq "NULL" || [$net_rule getName] ne $trunk_ndr_name || [$net getWire] eq "NULL"} continue
    set widths [wire_widths $net [dict keys $changed]]
    if {![llength $widths]} continue
    puts "trunk_width: [$net getName] has wires on [lsort -unique [dict keys $widths]], its wire removed"
    odb::dbWire_destroy [$net getWire]
    lappend unwired $net
}
puts "trunk_width: [llength $unwired] nets of $trunk_ndr_name to route again"

# Route them in detail
set drc_report [report_file trunk_width_drc.rpt]
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
set markers 0
if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}
set violations [check_antennas -report_file [report_file trunk_width_antenna.txt]]
puts "trunk_width: $markers router violations, $violations antenna violations"

# Check the new wires
set wrong 0
foreach net $unwired {
    if {[$net getWire] eq "NULL"} {
        error "trunk_width: [$net getName] was not routed"
    }
    foreach {layer across} [wire_widths $net [dict keys $changed]] {
        if {$across ni [dict get $tables $layer]} {
            puts "trunk_width: [$net getName] has a $layer wire [format %.3f [expr {double($across) / $dbu}]] um wide"
            incr wrong
        }
    }
}
if {$wrong} {
    error "trunk_width: $wrong wires of the rule are still outside the width table"
}
save_stage
