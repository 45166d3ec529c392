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

# Legalize the trees
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage
