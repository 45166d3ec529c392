Static IR drop at the top
=========================

The first full sign-off of the routed top gave 7.39% of static drop on VSS
and 1.03% on VDD. Every one of the worst VSS points lies on the north edge
rail of the core, the VSS rail at y = 222.21 um, and the drop along it
climbs from 3.4 mV at x = 122 um to 51.7 mV at x = 149.3 um, where the
rail ends at the halo of the schedule SRAM. The row below it never passes
2.2 mV:

.. code-block:: text

   Net              : VSS
   Worstcase IR drop: 5.17e-02 V
   Percentage drop  : 7.39 %

   clkbuf_leaf_12_clk_north_tap_net4460  VSS  M1  149.256  222.21  0.051743

Cause
-----

The north ports (clk_core, rst_core_n and the 108 AXI4-Lite ports, from
x = 85.7 to 149.0 um) are M5 pins 0.064 um wide and 0.4 um deep, so they
reach down to y = 222.08 um, over the outermost core rail. pdngen stops
each M5 strap that would pass near a port on the rail below, at
y = 221.69 um. Eleven of the twelve VSS straps under the ports were cut
back so (those within 0.14 um of a port), and only the strap at
x = 124.55 um, 0.18 um clear, reached the edge rail. The north VSS rail
kept 20 via stacks against 31 on the VSS rail below, and its segment from
x = 124.6 to 149.8 um hung on one stack at its west end. In the solution,
0.12 mA of the top row's current came through that stack and ran 25 um
along the M1 and M2 rails (about 28 ohm per um in parallel).

VDD does not meet the ports. Its outermost rail is one row lower, at
y = 221.94 um, and its M5 straps end at 221.963 um, clear of the ports'
lower edge at 222.08 um. The two nets are otherwise alike:

======================  =================================  =================================
Layer                   VDD                                VSS
======================  =================================  =================================
M1, M2 rails            1,389, 0.018 um                    1,390, 0.018 um
Outermost north rail    y = 221.94 um, 30 via stacks        y = 222.21 um, 20 via stacks
M5 straps               0.12 um at 5.4 um, all reach the   0.12 um at 5.4 um, 11 end one
                        north rail                         rail short under the ports
M6 straps               0.288 um at 5.4 um, 73 pieces      0.288 um at 5.4 um, 74 pieces
M7 straps (pins)        30, 0.544 um                       30, 0.544 um
V4, V5, V6              5,969, 800, 859                    6,360, 861, 847
======================  =================================  =================================

Each net is fed at its 30 M7 pin shapes, 20 full-height straps and ten
short ones over the partition column, in sign-off and in these runs
alike. The partitions and SRAMs are joined alike on both nets: their worst
points (SRAM pins at x = 106.2 um, 7.2 mV) are the same on both. The
south VSS rail lost four stacks the same way to the scan ports, but with
35 ports over 153 um its drop stayed at 1.4 mV.

Fix
---

After pdngen, ``flow/eab_top/pdn.tcl`` finds each M5 strap that stops on
the rail next to an edge rail of its net, and joins that strap's via stack
to the edge rail with an M3 link (0.09 um wide, the width of the stack's
own M3 pad) and a VIA23 on the edge rail. M3 is clear of the M5 ports.
The stage reports:

.. code-block:: text

   pdn: 0 M3 links from the edge rails of VDD
   pdn: 15 M3 links from the edge rails of VSS
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Eleven links are on the north rail and four on the south one. Both edge
rails now have as many stacks as the rails beside them (31 and 33). The
nearest VDD shape on M3 is 0.097 um from a link. Nothing else in the grid
changed.

Check
-----

The grid stage was rebuilt by hand from ``2_5_pins.odb``, once with the
committed script and once with the fix. The committed script gave exactly
the grid of the routed database. Each grid's supply wiring was then put
into the routed database in place of its own, and sign-off's own drop
script ran on it with the same instance powers, resistances and M7
sources. With the committed grid the VSS and VDD maps equalled
sign-off's byte for byte, and with the links the VDD map did not change.

==========================  ================  ================
Figure                      Committed grid    With the links
==========================  ================  ================
VSS worst drop              51.7 mV, 7.39%    7.3 mV, 1.05%
VSS worst point             north rail,       SRAM pin,
                            x = 149.3 um      x = 106.2 um
VSS north rail, worst       51.7 mV           5.6 mV
VSS mean drop               0.907 mV          0.893 mV
VDD worst drop              7.2 mV, 1.03%     7.2 mV, 1.03%
==========================  ================  ================

The east end of the north rail, beside the clock's north tap buffers, is
now at 5.6 mV (0.80%), fed by the link at x = 146.2 um.

Result
------

The trial above was made by hand, outside make. In release 1.0's
``make signoff`` the grid stage built the links as part of the flow, and
sign-off read:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   Percentage drop  : 1.02 %   (VDD, 7.17 mV)
   Percentage drop  : 1.03 %   (VSS, 7.24 mV)

=========  ====================  ====================
Rail       First routed top      Release 1.0
=========  ====================  ====================
VDD        1.03%                 1.02%
VSS        7.39%                 1.03%
=========  ====================  ====================

The limit at the top is now 2.5%. The grid stage's log shows 15 links on
VSS and none on VDD, and the routed top has no DRC or router marker.
