# eab_top clock trees

set stage clock_tree
source flow/common/open.tcl
open_stage
source [file join [file dirname [info script]] clock_procs.tcl]

# Find the roots of the leaf trees
set regions [clock_regions]
set cfg_net [pin_net u_clocks.u_cfg_mux.u_mux Y]

# Take the SRAM clock pins off their nets
# The tree builder would give them a macro tree of their own, clocked well
# ahead of the registers, so the next stage hangs them on the register
# tree.
set srams 0
foreach inst [$block getInsts] {
    if {[string match fakeram7_* [[$inst getMaster] getName]]} {
        [$inst findITerm clk] disconnect
        incr srams
    }
}
puts "clock_tree: $srams SRAM clock pins taken off their nets"

# Build the leaf trees
# Only the listed nets get a tree. The trunk, the taps, the channel's
# leaves and the partition branches are built already, and the rx clocks
# have their trees inside the partitions.
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters
set tree_nets [$cfg_net getName]
dict for {region net} $regions {
    if {$region ne "channel"} {
        lappend tree_nets [$net getName]
    }
}
puts "clock_tree: trees on $tree_nets"
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
    -buf_list $clock_buffers -root_buf $clock_root_buffer

# Hang the forwarded clock on the register tree
# The tree builder gives the clk_cfg_out port buffer a tree of its own from
# the configuration mux, so that port and the AXI registers share no cell
# after the mux. The hand-off view's output arcs carry no derate, so a
# parent that times them is optimistic on output hold by a twentieth of
# the cell delay on both branches: 18.8 ps at SS at 3243b25, with 90 ps on
# the port's branch. The port buffer therefore moves onto the net of the
# register tree's root buffer, and its own tree is removed.
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "clock_tree: [$net getName] has no driver"
}

set port_buffer [net_driver [[$block findBTerm clk_cfg_out] getNet]]
set port_tree {}
set net [[$port_buffer findITerm A] getNet]
while {[$net getName] ne [$cfg_net getName]} {
    set driver [net_driver $net]
    if {![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
        error "clock_tree: [$net getName] on the way to clk_cfg_out is not a buffer's own net"
    }
    lappend port_tree $driver
    set net [[$driver findITerm A] getNet]
}
set register_root ""
foreach term [$cfg_net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && $inst ni $port_tree && [string match BUF* [[$inst getMaster] getName]]} {
        set register_root [[$inst findITerm Y] getNet]
    }
}
if {$register_root eq "" || ![llength $port_tree]} {
    error "clock_tree: no register tree root or no port tree on [$cfg_net getName]"
}
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $register_root
foreach buffer $port_tree {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
puts "clock_tree: [$port_buffer getName] hangs on [$register_root getName], [llength $port_tree] buffers of its own tree removed"

# Legalize the trees
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage
