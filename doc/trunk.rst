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
carry the non-default rule ``clock_trunk``, twice the width and spacing of
M6 and M7 (0.064 um each). In global routing only the nets with that rule
are clock nets, routed on M6 and M7 (``min_clock_layer`` and
``trunk_ndr_name`` in ``flow/eab_top/backend_settings.tcl``), so the
vertical trunk can take only M7, while the leaf trees route as signals
without the tree builder's own rule.

===========================  ===================  ============  =====================================
Cell                         Master               x, y (um)     Drives
===========================  ===================  ============  =====================================
``clk_trunk_root``           BUFx16f              88.0, 220.3   the trunk, the north and divider taps
``clk_trunk_middle``         BUFx16f              123.6, 162.5  the lower trunk
``clk_cluster``              BUFx16f              123.6, 108.8  nine gates and four taps
``clk_free_tap``             BUFx6f               123.6, 106.7  244 ungated registers south of the
                                                                north strip
``clk_north_tap``            BUFx6f               91.4, 220.6   770 ungated registers of the north
                                                                strip and the schedule SRAM
``clk_divider_tap``          BUFx6f               91.4, 220.3   the clk_cfg divider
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
pin arrival plus the mean internal insertion, and adds BUFx4 delay buffers
after each gate or tap until the group's mean leaf arrival is within 8 ps
of it. It then delays each enable tap to its regions' leaves.

The clk_cfg tree is built on the output of the shift-mode mux
``u_clocks.u_cfg_mux``, which follows the divider buffer ``u_clocks.u_cfg_buf``
where clk_cfg is defined. The same net drives the port buffer of
clk_cfg_out, so the forwarded clock leaves from the north strip beside its
pin. The clk_cfg divider ``u_clocks.cfg_divider`` gets its own tap and is
clocked early on purpose. Paths between clk_cfg and clk_core are timed in one
clk_core period, so the divider is delayed only until the clk_cfg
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

Measured results
----------------

The figures below are from ``make top-clocks CLOCK_DB=build/eab_top_be/4_5_repair_hold.odb
CLOCK_SPEF=``, on placement parasitics with the clock wires estimated on M5,
each corner in a session of its own. They rest on the partition abstract
and the typical-only SRAM views, so they are estimates. The routed figures
replace them once the top is routed (``make top-clocks``).

Arrival at the partition clk_core pins, earliest and latest, in ps:

===============  ===============  ===============
Pin              Slow             Fast
===============  ===============  ===============
u_link0          271.7 to 326.3   174.4 to 206.0
u_link1          265.5 to 319.0   167.4 to 198.1
u_link2          268.5 to 322.0   168.3 to 198.9
u_link3          278.7 to 333.1   175.9 to 207.3
spread (late)    14.1             9.2
===============  ===============  ===============

Setup slack of each gate enable at its ICG ENA pin, in ps:

===============  =======  =======
Gate             Slow     Fast
===============  =======  =======
u_gate_link0     377.0    596.3
u_gate_link1     376.8    596.0
u_gate_link2     376.3    595.4
u_gate_link3     375.6    594.8
u_gate_deskew0   372.4    594.0
u_gate_deskew1   376.3    596.0
u_gate_deskew2   375.4    595.8
u_gate_deskew3   378.1    597.0
u_gate_merge     383.0    600.1
===============  =======  =======

Against the specification's limits:

==========================================  ===========  ===========  ==========
Figure                                      Slow         Fast         Limit
==========================================  ===========  ===========  ==========
clk_core insertion, latest flop             554.9        333.9        595
clk_core skew, late arrivals                67.9         44.5         100
partition pin spread                        14.1         9.2          25
clk_cfg insertion, latest register          529.3        286.0        714
==========================================  ===========  ===========  ==========

Skew compares late arrivals, with the partition flops taken from their pin
and the partition's own insertion range. It leaves out the clk_cfg divider,
which is clocked 324 ps (slow) before the latest register as described
above. The divider's only clk_core paths are its reset and toggle inputs,
which gain that much hold margin and lose as much setup margin.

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
