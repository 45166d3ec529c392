Clock trunk plan
================

clk_core enters eab_top at the centre of the north edge and passes the root
mux ``u_clocks.u_core_mux``, which is fixed in the top row under the pin. A
buffered trunk then carries it to the clock cluster in the gap between the
plane 1 and plane 2 deskew blocks, at the die's mid-height. The cluster
holds the nine regional gates and their enable registers. Each gate drives
one region: a partition's clk_core pin, a plane's deskew logic and banks,
or the merge with the egress registers. Below each gate the leaf tree is
built by ``clock_tree_synthesis -clk_nets``, and every region is then
balanced with delay buffers to the latest one, which is the partitions.

The plan is built by the stages after placement (``make top-cts``):

==============================  ==================================================================
Stage                           Work
==============================  ==================================================================
``4_1_clock_trunk``             trunk, taps and partition branches, placed and fixed, with the
                                trunk rule
``4_2_clock_tree``              SRAM clock pins taken off, leaf trees on the listed nets
``4_3_clock_balance``           SRAMs hung on their region's nearest leaf, delay buffers that
                                balance the regions, the enable taps and the clk_cfg registers
``4_4`` and ``4_5``             setup and hold repair at the slow corner, then hold at the fast one
==============================  ==================================================================

The scripts find the banks, partitions and gates by name and master, so
the positions below follow the floorplan.

Trunk
-----

The trunk buffers are BUFx16f. The first stands beside the root mux, the
second in the gap between the plane 0 and plane 1 blocks, and the third at
the cluster. From the first buffer the trunk runs down the middle of the
shared channels at x = 123.576 um, which lies between the reserved M7
bands at 117.808 and 129.392 um. The trunk nets and the partition branches
carry the non-default rule ``clock_trunk``: on M6 and M7 the minimum width,
0.032 um, at twice the minimum spacing, 0.064 um. Vertical is M7's
preferred (track) direction and horizontal is M6's, and the width tables
of both allow no width between 0.032 and 0.16 um in that direction, so a
double-width wire breaks M6.W.3 or M7.W.3. The trunk stage creates the
rule from ``trunk_rule`` with M7 at 0.064 um, and the back end's trunk
width stage sets M7 to 0.032 um on the routed database and routes again
the rule's nets that had M7 wires (Physical design flow, Stages). In
global routing only the nets with that rule and the leaf trees' nets
whose pins span 40 um or more are clock nets, routed on M6 and M7
(``min_clock_layer``, ``trunk_ndr_name`` and ``clock_layer_span`` in
``flow/eab_top/backend_settings.tcl``), while the rest of the leaf trees
route as signals without the tree builder's own rule. The detailed route
does not keep every trunk net on those layers: in the final database the
lower trunk, ``clk_cluster_net5494`` from ``clk_trunk_middle`` to
``clk_cluster``, runs 55 um on M3 along x = 123.6 um, as it has since the
first detailed route (``5_3_detail_route``), and the upper trunk,
``clk_trunk_middle_net5495`` from ``clk_trunk_root``, comes down on M7 at
x = 102.7 to 103.1 um and 91.2 um (56 um of M7, 24 um of M6) before it
turns east to ``clk_trunk_middle``. The trunk tables give the delays of
the routed trunk.

===========================  ===================  ============  =====================================
Cell                         Master               x, y (um)     Drives
===========================  ===================  ============  =====================================
``clk_trunk_root``           BUFx16f              88.0, 220.6   the trunk, the north and divider taps
``clk_trunk_middle``         BUFx16f              123.6, 162.5  the lower trunk
``clk_cluster``              BUFx16f              123.6, 108.8  nine gates and four taps
``clk_free_tap``             BUFx6f               123.6, 106.7  587 ungated registers south of the
                                                                north strip
``clk_north_tap``            BUFx6f               91.6, 220.6   427 ungated registers of the north
                                                                strip and the schedule SRAM
``clk_divider_tap``          BUFx6f               91.2, 220.3   the clk_cfg divider
``clk_enable_link_tap``      BUFx6f               111.6, 106.7  four partition enable registers
``clk_enable_deskew_tap``    BUFx6f               120.6, 106.7  four deskew enable registers
``clk_enable_merge_tap``     BUFx6f               129.6, 106.7  the merge enable register
===========================  ===================  ============  =====================================

The taps use BUFx6f because the tree builder skips a net that one of its
own buffers (BUFx4, BUFx8, BUFx12) already drives. Names carry the number
that ``insert_buffer`` appends, and ``build/eab_top_be/reports/trunk_positions.txt``
lists the legalized positions of every trunk, tap, gate and enable cell.

Cluster
-------

The gates stand in one row at y = 108.27 um, partition gates to the west
of the trunk, and each enable register stands in the row above its gate.
The placement stage fixes them there. An enable register is clocked from
its tap, which is delayed until the register is clocked with the leaves of
its regions, so the logic that feeds it from leaf flops has a full cycle.
Its enable then reaches a gate that is clocked about 420 ps earlier, at the
cluster, which leaves most of the next cycle for the short wire.

Partition branches
------------------

Each partition's clk_core pin is driven through two BUFx12. The first
stands at the west end of the cluster gap, and the second in the channel
between the partitions and the banks. The second is placed so that every
branch has about 114 um of wire, the length of the branches to partitions
0 and 3, so the branches to partitions 1 and 2 run beyond their pins and
back. The channels between partitions are blocked, so legalization moves
those two buffers to the gaps between the deskew blocks, which changes
their lengths by less than 10 um.

Balancing
---------

The partition view carries the partition's own clk_core insertion (167.9
to 207.1 ps slow, 96.7 to 125.3 ps fast, from its routed database), so a
partition's flops are clocked that long after its pin. The balance stage
takes the latest group as its target, which is the partitions at their
pin arrival plus the latest internal insertion, since skew compares late
arrivals and the partitions' clk_core flops sit at the late end of that
range. It adds BUFx4 delay buffers after each gate or tap until the
group's mean leaf arrival is within 8 ps of it. It then delays each enable
tap to its regions' leaves.

The balance works on placement estimates with every clock wire on M5.
Routed, with the long roots on M6 and M7, most regions then come within
8 ps of the estimate, but some arrive later, and each of those is aimed
off the target by its routed offset (``routed_offset`` in
``flow/eab_top/backend_settings.tcl``): +37 ps for plane 3's edge
registers, +11 ps for plane 3's banks, +9 ps for the north tap and +7 ps
for the partition flops, measured on the extracted routes of the layout
at 3243b25 before its ECO and, for the partitions, in its flat timing.
A region that routes early, such as the south and west taps there (10 and
29 ps), is not aimed late, because a late region cannot be mended after
routing, while the ECO's leaf trim lifts an early one. Where a tap or root buffer drives a
region, its delay buffers stand ahead of it, so that the buffer drives the
wire to the tree, and the taps and roots whose trees hang 100 um or more
away (west, south and the deskew edge roots) are BUFx12f. After the
regions, every leaf whose registers come more than half a
step before its region's aim gets delay buffers ahead of its driver, as
many as the gap holds steps, since the tree builder leaves parts of a
region up to 40 ps apart. The step is the mean delay of the delay buffers
placed so far, measured on the same estimate (26.8 ps at SS on the trial
of release 1.3). The tree builder also hangs registers on nets that drive
further buffers. On such a net only the registers are delayed, by a buffer
on their own clock pins (137 registers on early branch nets of the trial were
trimmed so), since a delay
ahead of the net's driver delays its whole subtree: in the release 1.3
candidate, which still trimmed by a fixed 16 ps and delayed such drivers,
two trim buffers for one register on a deskew 3 branch net put 13 leaves
about 50 ps after the rest of the region.

Registers west of the banks in the north strip, down to the partitions'
top edge, are on the north tap. The channel between the partitions and
the west bank column holds the planes' lock synchronizers and valid flags,
beside each partition's lnk pins, and some event flags, 15 registers in a
column 5 um wide and up to 180 um long. On the free tap's tree, whose
leaves stand east of that bank column, plane 3's valid flag hung on a
plane 2 leaf 66 um away (89.0 ps of clock slew at TT in the release 1.3
candidate, and the block's latest clk_core arrival). The channel has a tap
of its own, ``clk_channel_tap`` (BUFx12f), and no tree: its registers are
grouped by the partition they stand beside, and each group gets one BUFx8
leaf, ``clk_channel_leafN``, at the group's mean position. On a trial, the
tree builder gave the channel two leaves of 77 um each instead (78 ps of
clock slew at SS on the placement estimate). The deskew logic of planes 0 and 3 has
registers beside its partition's output pins, west of the banks, in the
north and south strips. Their gates drive two roots each,
``clk_deskewN_edge_root`` (BUFx12f) for those registers and
``clk_deskewN_bank_root`` (BUFx6f) for the rest, and the balance delays
each root apart. In one tree with the
banks, plane 0's edge registers were clocked up to 55 ps after its bank
registers in release 1.0.

The clk_cfg tree is built on the output of the shift-mode mux
``u_clocks.u_cfg_mux``, which follows the divider buffer
``u_clocks.u_cfg_buf`` where clk_cfg is defined. The tree builder gives
the port buffer of clk_cfg_out a tree of its own from that net, and the
tree stage moves the port buffer onto the net of the register tree's root
buffer and removes that tree. The forwarded clock then leaves from the
north strip beside its pin and shares the root buffer with the AXI
registers. The hand-off view's output arcs carry no derate, so the less
cell delay the two branches have apart, the closer its output hold comes
to the routed block's (Kalamazoo-EAB integration notes, Hand-off views).
The clk_cfg divider ``u_clocks.cfg_divider`` gets its own tap and is
clocked early on purpose. Paths between clk_cfg and clk_core are timed in
one clk_core period, so the divider is delayed only until the clk_cfg
registers, which come a clock-to-output, the divider buffer, the cfg mux
and a tree later, are clocked with the clk_core leaves.

=====================  ========================  ======================
Group                  Delay buffers             Mean arrival, slow (ps)
=====================  ========================  ======================
partitions (flops)     0 on each branch          512.6 (target)
free tap               6                         521.0
north tap              10                        506.0
u_gate_merge           4                         524.3
u_gate_deskew0 to 3    5, 5, 6, 5                514.4 to 530.0
enable taps            12, 12, 12                523.1 to 528.7
clk_cfg registers      5 on the divider tap      524.7
=====================  ========================  ======================

First routed run
----------------

The figures below are from ``make top-clocks`` on the first routed top
(``build/eab_top_be/6_final.odb`` with its extracted parasitics, commit
17da0fb), each corner in a session of its own, before the taps behind the
partitions, the scan clock gates and the scan_clk buffering. Release
1.0's figures are in the generated tables below. They rest on the partition
abstract and the typical-only SRAM views, so they are estimates.

Arrival at the partition clk_core pins, earliest and latest, in ps:

===============  ===============  ===============
Pin              Slow             Fast
===============  ===============  ===============
u_link0          230.5 to 278.5   141.5 to 168.0
u_link1          229.2 to 276.9   138.4 to 164.4
u_link2          232.0 to 279.6   137.8 to 163.8
u_link3          231.9 to 279.5   137.6 to 163.4
spread (late)    2.7              4.6
===============  ===============  ===============

Setup slack of each gate enable at its ICG ENA pin, in ps:

===============  =======  =======
Gate             Slow     Fast
===============  =======  =======
u_gate_link0     373.6    594.9
u_gate_link1     373.0    594.3
u_gate_link2     368.5    592.0
u_gate_link3     376.2    594.9
u_gate_deskew0   367.6    591.4
u_gate_deskew1   375.2    595.5
u_gate_deskew2   374.3    595.0
u_gate_deskew3   374.6    595.1
u_gate_merge     380.3    598.1
===============  =======  =======

At the typical corner the targets check reads a pin spread of 3.1 ps and
a worst gate enable slack of +508.8 ps.

Against the specification's limits:

==========================================  ===========  ===========  ==========
Figure                                      Slow         Fast         Limit
==========================================  ===========  ===========  ==========
clk_core insertion, latest flop             586.5        370.6        595
clk_core skew, late arrivals                144.6        110.5        100
partition pin spread                        2.7          4.6          25
clk_cfg insertion, latest register          528.0        283.5        714
==========================================  ===========  ===========  ==========

On the routed top the skew misses its limit. The earliest register at the
slow corner is ``u_deskew0.record_valid`` at 441.9 ps and the latest
``u_planes.u_plane3.idle_cycles[4]`` at 586.5 ps; at the fast corner the
earliest are the partition 3 flops at 260.1 ps. The tree of the earlier
placement (commit e26f2e0) read 554.9 ps of insertion and 67.9 ps of skew
(slow) on placement parasitics. The balance delays are chosen on such
estimates before routing, and the routed wires moved the regions apart.

Skew compares late arrivals, with the partition flops taken from their pin
and the partition's own insertion range. It leaves out the clk_cfg divider,
which is clocked 324 ps (slow) before the latest register as described
above. The divider's only clk_core paths are its reset and toggle inputs,
which gain that much hold margin and lose as much setup margin.

Generated tables
----------------

You regenerate the tables below with ``make trunk-tables``. It times the
routed top (``build/eab_top_be/6_final.odb`` with its extracted
parasitics) at SS, TT and FF in both modes, each in an openroad session of
its own, and stops with an error when a trunk object is missing or a figure
cannot be read. Another database can be given on the command line, and an
empty SPEF estimates the parasitics from the placement (``make trunk-tables
CLOCK_DB=build/eab_top_be/5_1_global_route.odb CLOCK_SPEF=``).

.. include:: trunk_tables.rst

Known limits
------------

* The router takes the wide rule off congested clock nets between rounds
  of its extra iterations. On the routed top, five of the eight partition
  branch nets (both stages of planes 1 and 2, the second of plane 0) and
  ``clk_free`` lost it; the trunk from the root to the cluster kept it.
  The eab_top routing record gives the details.
* Hold on the rx data ports, about 90 ps short at the partition pins, is
  left out of repair (``hold_repair_skipped``), because the buffers would
  not fit in the 3 um pin strip. The input budget counts from the ideal
  rx clock, while the partition captures its own insertion later.
* With both corners in one openroad session, clk_cfg and clk_cfg_out take
  latency from both, and their paths read over 300 ps of hold violation
  that neither corner shows alone. The back-end stages therefore repair and
  report one corner a session.
