Trunk rule widths and the width table check
===========================================

The top's back end of layout commit e4fea64 met the block-wide skew and
the slow view's check, and its sign-off failed on two drc markers of
M7.W.3 on ``clk_free``. This record gives the cause, the mend on the
routed database, the check that now guards the top's GDS, and the
sign-off of the mended layout.

The fault
---------

The technology LEF gives M2 to M7 a width table (LEF58_WIDTHTABLE) for
wires in the layer's preferred direction. Vertical is M7's preferred
(track) direction, and M7's table, like M6's, is 0.032, 0.16, 0.288,
0.416 and 0.544 um. The trunk rule ``clock_trunk`` (``trunk_rule`` in the
top's back-end settings) gave M7 0.064 um, so every vertical M7 wire of a
net with the rule was outside the table. The deck codes M7.W.3 as a
width check below 641 nm, so it marks only pieces shorter than that,
and the flow's router does not see the rule at all.

The check
---------

``flow/common/check_width_table.py`` reads the width tables and
directions from the technology LEF and every drawn shape of M2 to M7
from the GDS, flattened through every cell, the partitions' included.
A piece in the layer's preferred direction (at least as long that way as
it is wide) must have a width in the table, and every shape must be a
rectangle. On the GDS of the layout at e4fea64 it fails:

.. code-block:: text

   width_table: M7 (vertical, table 32 160 288 416 544 nm): 3375 shapes, 1666 in the table,
     1702 across the direction, 7 outside the table, 0 not rectangles
   width_table: fault M7 64 nm wide at (102.832, 162.480) to (102.896, 193.392) um, in cell eab_top
   width_table: fault M7 64 nm wide at (102.704, 194.480) to (102.768, 198.448) um, in cell eab_top
   width_table: fault M7 64 nm wide at (103.024, 198.384) to (103.088, 203.824) um, in cell eab_top
   width_table: fault M7 64 nm wide at (102.704, 203.760) to (102.768, 211.120) um, in cell eab_top
   width_table: fault M7 64 nm wide at (91.120, 213.168) to (91.184, 220.592) um, in cell eab_top
   width_table: fault M7 64 nm wide at (126.640, 106.288) to (126.704, 106.928) um, in cell eab_top
   width_table: fault M7 64 nm wide at (123.952, 105.520) to (124.016, 106.928) um, in cell eab_top
   width_table: FAIL, 7 shapes outside the width table or not rectangles

M2 to M6 had no fault. The last two pieces are the two of ``clk_free``,
of which the deck marked the 0.64 um one. The first five are the upper
trunk, ``clk_trunk_middle_net5495`` (from ``clk_trunk_root`` to
``clk_trunk_middle``), 3.9 to 30.9 um long, which the deck could not
mark. Of the rule's 56 nets, only these two had M7 wires.

The lower trunk was not among them: ``clk_cluster_net5494``, from
``clk_trunk_middle`` to ``clk_cluster``, runs 55 um on M3 along
x = 123.6 um, in the first detailed route (``5_3_detail_route``) as in
the final database, and the partition branches run on M2 to M6. The
trunk plan had said that the vertical trunk could take only M7; the plan
now says where the router laid it.

``make width-table-test``, part of ``make ci``, builds a layout with six
faults (vertical M7 pieces 0.064 um wide and 0.576, 1.344 and 20 um
tall, a horizontal M6 piece 0.064 um tall, an L-shaped M5 polygon, and a
horizontal M7 piece 0.064 um tall in a cell turned by 90 degrees) and a
clean one (``tests/cases/width_table_cases.py``). The check must find
exactly the six faults on the first and pass the second.

The check reads each drawn shape on its own. Two shapes that abut side
by side and make a wider wire together would not be seen; none of the
flow's writers draws wires so, but that was not checked.

The mend
--------

The new stage ``5_8_trunk_width`` (``flow/eab_top/trunk_width.tcl``)
runs on the routed database of ``5_7_eco_setup``. For each layer of the
rule whose width is not in its table, it sets the rule's width to the
table's next width below and keeps the spacing; it then removes the
wires of the rule's nets that have wires on that layer and routes them
again in detail on their global routes, and fails if any of their pieces
is still outside the table. ``6_final`` reads its database, and the
top's stream becomes ``6_final.gds`` only once the width table check
passes on it. The tree stages still create the rule from
``trunk_rule``, with 0.064 um on M7, since every back-end stage reads
those settings and a change there would lay the whole back end out
again.

The run, on the build of the layout at e4fea64 (the flow of commit
08769f1, eight threads):

.. code-block:: text

   trunk_width: M7 of clock_trunk from 0.064 to 0.032 um, spacing 0.064 um kept
   trunk_width: clk_free has wires on M7, its wire removed
   trunk_width: clk_trunk_middle_net5495 has wires on M7, its wire removed
   trunk_width: 2 nets of clock_trunk to route again
   trunk_width: 0 router violations, 0 antenna violations
   5_8_trunk_width 916 s

   width_table: M7 (vertical, table 32 160 288 416 544 nm): 3383 shapes, 1681 in the table,
     1702 across the direction, 0 outside the table, 0 not rectangles
   width_table: PASS, every piece in a preferred direction is in its layer's width table

The upper trunk came back with 56 um of M7 at 0.032 um and 24 um of M6,
``clk_free`` with 6 um of M7 in four vertical pieces.

Results
-------

Sign-off and the own scripts, on the same build at 7728178 (the flow
files of 08769f1):

.. code-block:: text

   SIGNOFF PASS eab_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     drc: 3 of 3 items passed; the deck ran on 83 of the die's 414 windows
     figures: ... power_mw=181.6 setup_slack_ns=0.012439 hold_slack_ns=0.009796
   SIGNOFF PASS eab_link: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eab_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (--release)

   flat_timing: eab_top: func slow: setup 12.4 ps (TNS 0.0), hold 16.4 ps
   flat_timing: eab_top: func fast: setup 233.1 ps (TNS 0.0), hold 6.7 ps
   flat_timing: eab_top: shift slow: setup 4971.1 ps (TNS 0.0), hold 19.0 ps
   flat_timing: eab_top: shift fast: setup 5312.1 ps (TNS 0.0), hold 6.7 ps
   flat_timing: eab_top: clk_core skew 89.9 ps at slow (44.2 ps on late arrivals), limit 100.0 ps, met
   targets: eab_top: clk_core spread over the partition pins at slow: 13.6 ps, limit 25.0 ps, met
   targets: eab_top: clk_core insertion, partition flops included at slow: 558.1 ps, limit 595.0 ps, met
   targets: eab_top: clk_cfg insertion at slow: 593.1 ps, limit 714.0 ps, met
   targets: eab_top: utilization at the floorplan (...): 53.4 %, limit 52 +/- 1 %, missed
   scan_flush: PASS eab_top: 16 chains, 22471 flops, 3053 shift cycles, 4 toggled
   check_handoff_lib: PASS: the AXI arcs of build/handoff/eab_top/eab_top_slow.lib and
     build/handoff/eab_top/eab_top_fast.lib are within the limits of the routed top

The narrower M7 did not slow the trunk: the partition pins' arrivals at
SS moved 0.7 to 1.0 ps earlier (trunk tables), and the clock-pin slew at
TT stayed at 46.4 ps.

==========================================  ==================  ==================
Figure                                      e4fea64             This layout
==========================================  ==================  ==================
vertical M7 pieces outside the width table  7                   0
drc markers at sign-off                     2 (M7.W.3)          0
top setup, func, SS / TT / FF               +12.4 / +161.6 /    +12.4 / +161.6 /
                                            +232.2 ps           +232.6 ps
top hold, func, SS / FF / shift, FF         +16.2 / +9.8 /      +16.4 / +9.8 /
                                            +9.8 ps             +9.8 ps
clk_core skew, block-wide, flat, SS         90.0 ps             89.9 ps
late spread, flat, SS                       44.2 ps             44.2 ps
spread over the partition pins, SS          13.6 ps             13.6 ps
clk_core insertion with the partitions, SS  559.1 ps            558.1 ps
clk_cfg insertion, SS                       594.0 ps            593.1 ps
clock-pin slew, TT                          46.4 ps             46.4 ps
AXI output hold, view optimism, SS / FF     14.9 / 6.9 ps       14.9 / 6.9 ps
top power, TT                               181.6 mW            181.6 mW
==========================================  ==================  ==================

What is open
------------

* The top's utilization at the floorplan, 53.4% against 52 +/- 1%,
  follows from the mended RTL's cells in the outline fixed at RTL freeze
  and stays listed.
* The back-end settings still give ``trunk_rule`` with M7 at 0.064 um,
  which the tree stages use and the trunk width stage narrows, and the
  comments beside it in ``flow/eab_top/backend_settings.tcl`` and
  ``flow/eab_top/clock_trunk.tcl`` still call the rule double width on
  M7: both files are inputs of every back-end stage, and editing them
  would lay the whole back end out again. A new run of the back end
  from its trunk stage could give the rule its final widths there; that
  was not run.
* The lower trunk runs on M3, not on M7 as the trunk plan had intended.
  Its timing is in every figure above; why the router laid it on M3
  was not looked into.
* The drc check samples windows; the width table check reads every
  shape, but only for the width table and rectangles.
