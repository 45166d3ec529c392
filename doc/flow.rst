Physical design flow
====================

The link partition eab_link is hardened once and placed four times in the
top level. It is synthesized by OpenROAD-flow-scripts (ORFS) and then built
by the project's own Tcl stages, each of which reads the previous database
and writes its own under ``build/eab_link/``. The top level uses the same
stage runner, checks and conventions from ``flow/common/`` with its own
settings. This document covers the partition from RTL to its GDS, the
views that the top level reads, and the stages that both levels share.

Running the flow
----------------

Run every command from the repository root. The partition's stages run on
four threads (``LINK_THREADS`` in ``flow/eab_link/eab_link.mk``) and the top
level's on eight (``TOP_THREADS`` in ``flow/eab_top/eab_top.mk``, also
applied in ``flow/eab_top/backend.mk``), whatever ``NUM_CORES`` says,
because a stage repeats its result exactly only at the same thread count.
The partition rebuilt twice from global routing at four threads gave the
same DEF, netlist and SPEF (less the SPEF's date line), while the
``.odb`` files differ in 1,317 bytes from global routing on (run record
Partition repeatability).

==========================  ==========================================================
Target                      Result
==========================  ==========================================================
``make link-synth``         synthesized netlist ``build/eab_link/1_synth.v``
``make link-place``         placed database ``build/eab_link/3_4_detail_place.odb``
``make link-report``        placed timing, size and congestion in ``reports/``
``make ci-link``            the flow through placement, then the flow checks
``make link-early``         ``signoff run --early`` on the placed database
``make link-test-checks``   the flow checks on every bad input in ``tests/cases``
``make link-depths``        synthesis at each allowed ELASTIC_DEPTH, with cell counts
``make link-image``         ``runs/eab_link_place.png`` from the placed database
``make link-cts``           clock trees and timing repair, ``4_3_shift_hold.odb``
``make link-route``         routed and filled database ``build/eab_link/5_4_fill.odb``
``make link-final``         ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``6_final.gds`` and
                            the routed timing reports of both modes
``make link-abstract``      LEF and one Liberty view a corner in ``build/eab_link/views/``
``make link-signoff``       ``signoff run signoff/eab_link.toml`` on the final files
``make link-final-image``   ``runs/eab_link_final.png`` from the GDS
==========================  ==========================================================

A stage runs again only when the content of one of its inputs changes.
Each input has a SHA-1 stamp under ``build/eab_link/hash/`` that is rewritten
only when the file's content differs, so a new date alone (after a checkout,
for example) rebuilds nothing. The inputs of a stage are its script, the
level's settings, the functional SDC, ``flow/common/open.tcl`` and the
previous database. ORFS judges by dates, so its work folder is deleted before
each synthesis.

Synthesis takes the RTL default of ELASTIC_DEPTH. To build another depth, give
it to make (``make link-place ELASTIC_DEPTH=14``). The value is kept in
``build/eab_link/parameters.txt``, and a change reruns synthesis and every
stage after it. Sign-off compares the layout with the RTL at its default,
so the released layout must be built without this override.

Stages
------

=====================  ===================================  =============================================
Database               Script                               Work
=====================  ===================================  =============================================
1_synth.v              ORFS ``synth``                       Yosys and ABC at the slow corner
2_1_floorplan          ``flow/eab_link/floorplan.tcl``      die from the scan cell area, rows and tracks
2_2_scan_swap          ``flow/common/scan_swap.tcl``        each DFFHQN replaced by its SDFH twin
2_3_tapcell            ``flow/common/tapcell.tcl``          well taps and end caps
2_4_pins               ``flow/eab_link/pins.tcl``           pins on the west and east edges, pin access
                                                            strips, clock mux
2_5_pdn                ``flow/eab_link/pdn.tcl``            M1 and M2 rails, M5 and M6 straps
2_6_spares             ``flow/common/spares.tcl``           spare-cell clusters, fixed before placement
3_1_global_place       ``flow/common/global_place.tcl``     timing-driven global placement
3_2_scan_stitch        ``flow/common/scan_stitch.tcl``      two chains stitched by location
3_3_repair_design      ``flow/common/repair_design.tcl``    port buffers, slew, capacitance and fanout
3_4_detail_place       ``flow/common/detail_place.tcl``     legalization and mirroring
reports                ``flow/common/report_placed.tcl``    timing per clock, size, SLVT share, overflow
4_1_clock_tree         ``flow/common/clock_tree.tcl``       rx_clk and clk_core trees, clk_core root delay
4_2_repair_timing      ``flow/common/repair_timing.tcl``    setup at the slow corner, hold at both
4_3_shift_hold         ``flow/common/shift_hold.tcl``       hold in scan shift at both corners, with the
                                                            top's scan_clk lag from the shift SDC
5_1_global_route       ``flow/common/global_route.tcl``     routes, repair on routed parasitics
5_2_antenna            ``flow/common/antenna.tcl``          antenna check and jumper repair
5_3_detail_route       ``flow/common/detail_route.tcl``     detailed routing on M2 to M6
5_4_fill               ``flow/common/fill.tcl``             filler cells in every gap
6_final                ``flow/common/final.tcl``            DEF, netlist and SPEF (OpenRCX)
6_final.gds            ``stream_gds`` in ``flow.mk``         KLayout with the platform's layer map
reports                ``flow/common/report_final.tcl``     routed timing per mode, corner and clock
=====================  ===================================  =============================================

On a clean checkout the run to placement takes about three minutes, and
the run to GDS about 25 minutes on four threads, two thirds of it in
detailed routing.

The top level runs the common stages with its own settings and adds its
own scripts in ``flow/eab_top/``. Its spare cells are fixed in stage
2_8_spares, after the clock cluster (2_7_clock_root) and before global
placement. Its back end (``flow/eab_top/backend.mk``)
has these stages after placement:

=====================  ===================================  =============================================
Database               Script                               Work
=====================  ===================================  =============================================
4_1_clock_trunk        ``clock_trunk.tcl``                  trunk, cluster taps, partition branches, scan
                                                            clock gates beside the partition pins, test_mode
                                                            and scan_en trees split
4_2_clock_tree         ``clock_tree.tcl``                   leaf trees below every gate and tap
4_3_clock_balance      ``clock_balance.tcl``                each SRAM clock on a leaf of its own, delay
                                                            buffers by region
4_4_scan_clock         ``scan_clock.tcl``                   scan_clk delayed at the configuration mux by
                                                            the divider's lag
4_5_repair_timing      ``repair_timing.tcl``                func, slow corner, setup and hold
4_6_repair_hold        ``repair_timing.tcl``                func, fast corner, hold
4_7_shift_hold         ``repair_timing.tcl``                shift, slow corner, hold
4_8_shift_hold_fast    ``repair_timing.tcl``                shift, fast corner, hold
4_9_retime             ``repair_timing.tcl``                func, slow corner again, after shift's buffers
5_1 to 5_4             common scripts                       global route, antenna, detailed route, fill
5_5_eco_trim,          ``flow/common/eco.tcl``              timing ECO on the extracted routed database,
5_5_eco_shift_slow,                                         one corner and mode a pass, routed by the last
5_5_eco_shift_fast,                                         two (``make top-eco``). The first pass also
5_5_eco_func_slow,                                          trims the early clk_core leaves.
5_5_eco_route,
5_5_eco
5_6_slew_eco           ``slew_eco.tcl``                     pins over the slew limit on the extracted
                                                            routes: driver sized up and a buffer halfway;
                                                            registers far from their clock leaf moved to
                                                            the nearest leaf of their tap
5_7_eco_setup          ``flow/common/eco.tcl``              func, slow corner, setup and hold once more on
                                                            the slew ECO's routes, routing what it changes
5_8_trunk_width        ``trunk_width.tcl``                  each width of the trunk rule that its layer's
                                                            width table lacks set to the table's next width
                                                            below; the rule's nets with wires on that layer
                                                            routed again in detail
6_final                ``flow/common/final.tcl``            DEF, netlist and SPEF of the trunk width stage's
                                                            database
6_final.gds            ``flow/eab_top/backend.mk``          KLayout stream, kept only if the width table
                                                            check passes
=====================  ===================================  =============================================

The technology LEF gives M2 to M7 a width table (LEF58_WIDTHTABLE) for
wires in the layer's preferred direction: vertical on M3, M5 and M7,
horizontal on M2, M4 and M6. M6 and M7 allow 0.032, 0.16, 0.288, 0.416
and 0.544 um, so a vertical M7 wire 0.064 um wide breaks M7.W.3, and the
router does not see that. The trunk rule is created in 4_1_clock_trunk
with the widths of ``trunk_rule`` (0.064 um on M7), and 5_8_trunk_width
sets M7 to 0.032 um, keeps the spacing at 0.064 um, and routes again the
rule's nets that had M7 wires, on their global routes. The stream of the
final database becomes ``6_final.gds`` only if
``flow/common/check_width_table.py`` passes on it: the check reads every
drawn shape of M2 to M7 through every cell, the partitions' included, and
fails on a piece in the layer's preferred direction whose width is not in
the table and on a shape that is not a rectangle. It reads shapes one by
one, without merging those that abut, and reads the drawing datatype
only, as the kit's deck does. Its report is
``build/eab_top_be/reports/width_table.txt``, and ``make width-table-test``
(part of ``make ci``) runs it on a layout with six faults, which must
fail, and on a clean one, which must pass.

Each repair and ECO pass runs in a session with one corner loaded, because
with both corners loaded clk_cfg and clk_cfg_out take latency from both.
In shift, OpenSTA passes no clock edge through an ICG whose SE is held at
1, so these sessions leave test_mode free and hold only the clock muxes
and the partition scan clock gates at their shift values
(``open_shift_gates``). The ECO pass removes the fillers, repairs slew and
capacitance, then setup (slow corner) and hold, legalizes only new and
moved cells, routes incrementally in a child session (starting again
without the offending wire after DRT-1231 or DRT-0206) and fills again.
Every pass repairs slew, because case analysis hides different nets in
each mode: the scan outputs are held at 0 in functional mode. Every pass
also drives each macro clock pin from the largest buffer of the clock
list, which the balance stage has normally done already. The first route
takes up every net that the earlier passes left unwired, and in one run it
lost 14.8 ps of hold at FF on them, so a second functional pass at the
fast corner (``5_5_eco_route`` before ``5_5_eco``) repairs hold on the
extracted routes and routes only its own changes. The first pass (``ECO_TRIM=clk_core``) balances clk_core on the
extracted parasitics, because the tree was balanced on placement
estimates. It aims at the partitions' flops, their pins' mean late
arrival plus the view's latest insertion and the routed offset. A region
whose latest register comes more than a step after the aim loses
delay buffers at its root, one a step, and then every leaf whose registers
come more than half a step before the aim gets one BUFx4 ahead of its
driver for each step in the gap, three at most. The step is the mean delay
of the balance's delay buffers on the same parasitics, and the leaf of the
clk_cfg divider, which drives a generated clock, is left as it is. The later passes repair the hold that this moves. A pass with
nothing to repair copies its input. The clock trunk, tree and balance
stages (``clock_trunk.tcl``, ``clock_tree.tcl`` and ``clock_balance.tcl``)
share the procedures ``find_inst``, ``pin_net``, ``tap_net`` and
``clock_regions``, which stand in ``flow/eab_top/clock_procs.tcl``. The
top's repair on global routes keeps a slew margin of 30%, as the
partition's does.

The test ports are repaired on placement estimates only, since every later
repair sees them held, and on their long nets the routed slew came to up
to 3.5 times the estimate. The clock trunk stage therefore splits each test_mode net
to 40 um wires once the scan clock gates have moved, and cuts each scan_en
net of more than 32 loads along its longer side into even groups, each
driven by a copy of the net's driver at its centre. The balance stage
hangs each SRAM clock pin on a leaf of its own, pairing SRAMs and leaves
nearest first, and sizes that leaf's driver to BUFx12 there, before the
stage legalizes.

Synthesis
~~~~~~~~~

``flow/eab_link/config.mk`` sets the ORFS variables. Mapping is done at the
slow corner (``CORNER = WC``) for the clk_core period of 889 ps. The stock
adder map and ABC inside ``synth`` are turned off (``ADDER_MAP_FILE`` empty,
``SYNTH_ARGS = -noabc``), and cells come from LVT, RVT and SLVT, with LVT
first so that flops, taps and clock buffers are LVT. The platform's list of
cells not to use is replaced on make's command line by one that also bars
DFFHQx4, so that every flop maps to a DFFHQN, which has a scan twin. SLVT must
stay at or below 25% of the cells. The placed report gives the share, which
is 5.5%.

Floorplan
~~~~~~~~~

The partition is 42.12 um tall, which is 156 rows of 0.27 um and fits the
42 um slot of the partition column. The core keeps two rows at the top and
bottom and 1.08 um (20 sites) at each side, so the M6 straps stop short of the
edge pins. The width follows from the synthesized cell area, counted with
every DFFHQN already replaced by its SDFH, at 58% utilization.

===================================  ===================================
Quantity                             ELASTIC_DEPTH 14
===================================  ===================================
Synthesized cells                    12,658 (3,172 flops)
Cell area with scan flops            2,087.2 um2
Core area at 58%                     2,087.2 / 0.58 = 3,598.6 um2
Core height                          42.12 - 2 x 0.54 = 41.04 um
Core width                           3,598.6 / 41.04 = 87.686 um,
                                     rounded up to 1,624 sites of
                                     0.054 um = 87.696 um
Die                                  89.856 x 42.120 um
===================================  ===================================

The plan's first estimate was 110 x 42 um for 20,000 cells. The partition
synthesizes to about 12,700 cells, so the die is narrower and the top level
gains about 20 um of width.

Pins
~~~~

Ports are found by name in the database and spread evenly along their edge
in the order below, from north to south. Neighbouring pins alternate between
M4 and M6, so pins on one layer are two spacings apart (0.63 um on the west
edge, 0.57 um on the east edge). Each pin is 0.8 um long, and its outer
0.4 um lies in a pin access strip that the pin stage keeps free for the top
level (Kalamazoo-EAB link partition document, section Pins and abstract).
M4 pins are 0.064 um wide, and M6 pins are one M6 wire (0.032 um) wide,
because the kit's deck forbids an M6 width that is an even multiple of the
minimum (rule M6.W.3).

======  ============================================================================
Edge    Ports
======  ============================================================================
west    rx_data[127:64], rx_clk, rx_rst_n, rx_data[63:0]
east    lnk_data[127:64], lnk_valid, lnk_marker, lnk_first, clk_core, scan_clk,
        core_rst_n, lnk_locked, lnk_event[3:0], lnk_data[63:0], scan_en, test_mode,
        scan_in[1:0], scan_out[1:0]
======  ============================================================================

The test ports sit at the south end of the east edge, towards the top
level's test pins, except scan_clk, which stands beside clk_core because
the top drives both from one branch net. scan_clk and test_mode would pull
the rx clock mux
to the east corner, and the functional rx clock would cross the partition
twice. The pin stage therefore fixes ``u_rx_clock_mux.u_mux`` in the row of
the rx_clk pin, 20 sites inside the core.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails on every row, M5 straps (0.12 um wide, 5.4 um
pitch) and M6 straps (0.288 um wide, 5.4 um pitch). The M6 straps are the
supply pins, which the top level reaches from its M7 straps. Each stage that
adds cells reconnects their supplies before it saves the database.

Scan
~~~~

Scan flops are swapped in by an odb script, since ``scan_replace`` fails on
this kit. Each SDFH keeps its name, D, CLK and QN nets, and its SE pin goes
to scan_en. After global placement the flops are stitched by location into
two chains, one for each clock domain.

=====  ===========  ============  ===================================  ======
Chain  Input        Output        Flops                                Count
=====  ===========  ============  ===================================  ======
0      scan_in[0]   scan_out[0]   clocked by ``u_rx_clock_mux.u_mux``  3,013
1      scan_in[1]   scan_out[1]   clocked by clk_core                  205
=====  ===========  ============  ===================================  ======

The counts include the spare flops, 34 on the rx chain and 12 on the
clk_core chain (Kalamazoo-EAB metal-only changes, section Spare cells).

A chain runs west to east and back in bands of 20 rows. The chain output goes
through an AND2 with test_mode and a buffer to its port, so scan_out is 0 in
functional mode. SDFH has only QN, so each chain inverts at every flop.
Every synchronizer's first stage is followed in its chain by its own second
stage, so the first stage never drives a third flop. The tie cells that
drove scan_out after synthesis are removed.

Electrical repair
~~~~~~~~~~~~~~~~~

repair_design buffers the ports and repairs slew, capacitance and fanout
on placement parasitics. Two settings go beyond the stock repair. The
case analysis on scan_en and test_mode is lifted for the repair, because
repair_design leaves a held net unbuffered, and scan_en alone reaches
3,173 SE pins. Sign-off judges the slew of every pin in both modes. A
fanout limit of 24 is set for the repair alone (the SDC sets none),
because the extracted slew of a long net with many loads came out up to
1.7 times the estimate. The split costs about 150 ps on the read mux
select of the elastic buffer at placement, which the repair after the
tree partly recovers. The repair on global routes keeps a slew margin
of 30%.

Clock tree
~~~~~~~~~~

The tree builder makes one H-tree for each clock net: ``rx_clock``, the
output of ``u_rx_clock_mux.u_mux`` with 2,979 flops, and ``clk_core`` with
193. It uses LVT BUFx4, BUFx8 and BUFx12, with a BUFx12 at each root.
Clock wires are estimated on M5 (19 ohm/um), where the trunks route,
because the platform's mean of 51 ohm/um overstates the tree's delay.

Four BUFx4 are placed between the clk_core pin and its tree. In scan
shift, scan_clk enters at both clk_core and scan_clk, and the rx flops
get it through the mux and the larger tree, so scan_clk's mean arrival
is set by the rx flops. The lnk outputs leave clk_core flops and must
hold until that mean. Without the delay, they miss it by 86 ps at the
slow corner and 57 ps at the fast one, and hold buffers that cover the
fast corner are about three times slower at the slow corner. They would
take the whole functional output budget. The root delay moves every
clk_core flop by the same amount, so functional timing, which counts
from clk_core's own mean arrival, does not change. The cost is about
90 ps more insertion at the slow corner, which the top level carries in
its 595 ps.

==========================  =============  ==========  ==========
Tree                        Target         Slow        Fast
==========================  =============  ==========  ==========
rx_clk insertion            350 ps         224.0 ps    127.3 ps
rx_clk skew                 80 ps          39.4 ps     24.2 ps
clk_core insertion          low            207.2 ps    125.0 ps
clk_core skew               80 ps          38.7 ps     28.7 ps
==========================  =============  ==========  ==========

Insertion is the latest register clock pin and skew the spread of all of
them, both from the clock pin of the partition, on the extracted layout.

Timing repair
~~~~~~~~~~~~~

Once the tree is built, every later stage reads the slow and the fast
corner, propagates clocks and reads the SDC with ``::clock_tree_built``
set to 1. The port budgets then count from the mean register arrival
of the built tree (``at_mean_arrival``), as sign-off counts them.
Setup is repaired with a margin of 20 ps at the slow corner and hold
with a margin of 15 ps at both corners.

Functional mode holds scan_en at 0, so it never times the SI pins. The
stage ``4_3_shift_hold`` therefore reads the shift SDC and repairs hold
once more. It adds buffers on the chains, on the outputs that the root
delay leaves a few picoseconds short at the fast corner, and on the
path from ``u_elastic.core_hold`` to its synchronizer, which shift times
as a path within scan_clk. Global routing repairs both setup and hold
again on routed parasitics, in functional mode.

==================  ==============  ===================
Stage               Hold buffers    Endpoints repaired
==================  ==============  ===================
4_2_repair_timing   909             561
4_3_shift_hold      260             151
5_1_global_route    36              36
==================  ==============  ===================

Routing
~~~~~~~

Signals route on M2 to M6 and clocks on M4 to M6, with a global routing
adjustment of 0.25 on every layer. The global router stops the flow on
any overflow. The kit's LEF gives no antenna rules, so the antenna stage
checks the global routes and would repair with jumpers only, having no
diode. Filler cells (FILLER and FILLERxp5) close every gap in the rows
after detailed routing. They are used in every threshold flavour, because
a gap takes the implant of the cells in its row. The taps stay in place.

The top level routes globally with the same script and settings of its
own. A level may give the procedure ``open_route_stage`` to open the
database. The top's opens the slow corner only, without its SDC, and
leaves the hold of the rx data ports to the partition; the stage reads
the SDC once the route is done (``constrain_route_stage``), for the
repair. The router takes as clock nets all nets that the timing graph
reaches from a clock source, whatever their signal type, so with the SDC
read it would put every upper level of every tree on the clock layers.
Where a level names its trunk's non-default rule (``trunk_ndr_name``,
``clock_trunk`` in ``flow/eab_top/backend_settings.tcl``), only the nets
with that rule, and the nets of the leaf trees whose pins span at least
``clock_layer_span`` (40 um) of half perimeter, stay clock nets for the
route; they go on M6 and M7. The shorter upper levels of the leaf trees
route like signals, without the tree builder's own rule. The leaf nets are
clock nets again in the saved database. With every upper level on M6 and
M7, M7 overflowed (2,636 overflows on M7 before the extra iterations on
the mended RTL), and with the clock layers from M4 the router took the
trunk down to M5; a long root routed as a signal went to the lower layers
and put 127 ps on its wire. The top routes with an adjustment of 0.18 and
30 extra iterations a round (``global_route_adjustment``,
``global_route_iterations``).

Final database and GDS
~~~~~~~~~~~~~~~~~~~~~~

``6_final`` writes the database, DEF and netlist before it extracts
parasitics, because extraction drops the router's patches. OpenRCX runs
with the platform's rules, which serve both corners. The GDS is streamed
by KLayout from the DEF, with each cell kept as an instance of the kit's
GDS. A copy of the platform's ``.lyt`` is written next to the DEF,
because its LEF paths count from the DEF's folder and a GDS streamed with
the wrong paths loses its vias with only a warning.

Partition views
~~~~~~~~~~~~~~~

``make link-abstract`` writes ``eab_link.lef`` and ``eab_link_slow.lib``,
``eab_link_fast.lib`` and ``eab_link_typical.lib`` into
``build/eab_link/views/``. The LEF is written with
``write_abstract_lef -bloat_occupied_layers``, so the top level routes
over the partition only on M7 and above. The view step then opens the pin
access strips on M4 to M6 and writes each signal pin as its part inside
its strip. Each Liberty view is written in a session of its own with only
that corner loaded, because with several corners loaded the fast view gets
the slow clock-to-output and hides hold misses at the top level. The
views are written from the functional SDC with ``port_drivers`` set to 0
and the source latency set to 0, and each view's SDC as read is kept
beside it. One view a corner serves both modes at the top, so the view
step lifts the case analysis on test_mode, scan_en and scan_clk and makes
scan_clk a clock (``view_free_ports``). The chain outputs then carry their
shift arcs, and the rx inputs carry arcs against both clock pins. The view step fails if that SDC
still sets a driving cell.

By default the views come from ``6_final`` with its SPEF. The top level
can start earlier with ``make link-abstract ABSTRACT_SOURCE=4_3_shift_hold``,
which uses the built tree and placement parasitics. A placed database
(``3_4_detail_place``) has no tree, and its views give rx_clk the delay
of the unbuffered clock net in ``max_clock_tree_path`` (6.8 ns at the
slow corner), so the top level must not balance its tree to them.

Constraints
-----------

``constraints/eab_link_func.sdc`` and ``constraints/eab_link_shift.sdc``
hold the two modes. Times are in ps and loads in fF. Both modes derate cells
and nets by 5% early and late, drive every input with BUFx4_ASAP7_75t_R and
load every output with 4 fF. Timing views must be written with the Tcl
variable ``port_drivers`` set to 0, because write_timing_model adds the
driving cell into every arc.

====================  ==========  =============  ============================================
Clock                 Mode        Period         Source
====================  ==========  =============  ============================================
rx_clk                func        1,204.7        rx_clk, through ``u_rx_clock_mux``
clk_core              func        888.9          clk_core
scan_clk              shift       10,000         clk_core
scan_clk_pin          shift       10,000         scan_clk, through the mux, 20 to 55 ps late
====================  ==========  =============  ============================================

scan_clk_pin has scan_clk's waveform, and its source latency is the lag
of the top's scan clock gate, so the paths between the two pins are timed
as synchronous with the lag in force. Setup uncertainty is 36 ps on
rx_clk, 27 ps on clk_core and 300 ps on both scan clocks, and hold
uncertainty is 8 ps. In func, test_mode, scan_en and
scan_clk are held at 0. In shift, test_mode and scan_en are held at 1, and
rx_clk is held at 0 because the mux passes scan_clk.

Partition budgets
~~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the partition's registers
(``at_mean_arrival``). Each one is the top level's budget, less what the
top level spends between its own register or port and the partition pin.

==================  =============  ==========================================================
Port                Budget         Derivation
==================  =============  ==========================================================
rx_data[127:0]      input 0 to     the top takes rx_clk straight to the pin (2.3 ps of wire)
                    510 + L        while each data bit passes an input buffer (24 to 28 ps at
                                   SS on the first routed top): 480 ps at the port plus that
                                   path gives 510. The minimum counts from the rx_clk pin, as
                                   the top's sign-off, which sees no rx register, counts it,
                                   so the partition pads its own inputs for hold (2,162
                                   buffers in release 1.2). The maximum counts from L, the
                                   late clock arrival at the rx register nearest the mean, as
                                   the block's flat timing counts the top's budget from those
                                   registers. The partition keeps 1,204.7 - 510 - 36 =
                                   658.7 ps after its registers' clock.
core_rst_n          input 400      launched by the top's flop in the clock cluster: about
                                   60 ps clock to output, up to 130 um of buffered wire
                                   (about 150 ps) and up to 100 ps of skew between the
                                   cluster and the partition. The partition keeps
                                   888.9 - 27 - 400 = 461.9 ps.
lnk_* (registered)  output 480     registered again at the plane's deskew channel, about
                                   26 um from the partition's east edge on the plan. The top
                                   needs its wire, setup and up to 100 ps of skew between
                                   the partition's and the deskew region's gates. The
                                   partition keeps 888.9 - 27 - 480 = 381.9 ps from its
                                   output registers.
lnk_locked          max 400        asynchronous, synchronized by the top on clk_core. One
                                   clk_core period is split into 400 ps in the partition
                                   and 488.9 ps at the top.
rx_rst_n            max 600        asynchronous, bounded to half an rx_clk period from the
                                   pin to the first synchronizer stage.
scan_in[0]          input 482      40% of rx_clk, the clock of chain 0, in func.
scan_in[1]          input 356      40% of clk_core, the clock of chain 1, in func.
every port, shift   40%            4,000 ps in and out, as at the top level. The inputs
                                   count from scan_clk_pin and the outputs from the clock
                                   pins.
==================  =============  ==========================================================

In shift the inputs count from the register nearest scan_clk_pin's mean
arrival, an rx flop, since the rx flops are most of the scan flops. The
outputs mostly leave clk_core flops, and counted from that register they
would take scan_clk_pin's late latency and ask for hold delay that costs
their functional setup at SS (12.6 ps short on lnk_data[102] in a trial
build), so they count from the clk_core pin's edge and are judged against
the pin (``against = "pin"``).

The minimum delays are 0, which is no easier than the top level's. The
rx_data entry is judged against the pin (``against = "pin"``). OpenSTA
keeps one reference pin for a port's input delay, so the SDC reads L as a
number in ``rx_data_budget``. The number holds the parasitics known when the
SDC is read, so the flow calls the procedure again once a stage has
estimated them (``latency_budgets`` in ``flow/eab_link/settings.tcl``), and
the final report once it has read the SPEF. The flow also times the
rx_data minimum 20 ps later than sign-off: the hold repair stacks its
buffers at one spot, legalization spreads them along the wire, and every
routed rx_data path of the release 1.3 candidate had at least 16.6 ps of
hold slack beyond the repair's 15 ps margin at FF, at about 4 ps of SS
delay for each. A trial at 12 ps left 19.5 ps of routed hold at FF, and
1.9 ps of setup at SS on one chain whose buffers legalization had spread
over 15 um. Counted from the pin, the
padding for hold left the release 1.3 candidate's flat timing 17.2 ps
short at SS, on rx0_data[48]. The same
figures are held by ``signoff/eab_link.toml`` under ``[[timing.port]]``.

Crossings
~~~~~~~~~

Every crossing between rx_clk and clk_core is bounded by ``set_max_delay
-ignore_clock_latency`` on its own registers, with ``set_false_path -hold``
on the same paths. There is no false path between whole clocks.

===================================  ==================================  ======  =================================
From                                 To                                  Bound   Reason
===================================  ==================================  ======  =================================
``u_elastic.write_pointer``          ``u_write_pointer_sync.stage1``     888.9   Gray write pointer
``u_elastic.rx_stop``, ``rx_park``   ``u_write_state_sync.stage1``       888.9   clear handshake state
``u_elastic.entries``                ``read_word``, ``read_marker``,     888.9   words read two clk_core edges or
                                     ``read_first``                              more after their pointer step
``u_elastic.core_hold``              ``u_core_hold_sync.stage1``         888.9   clear request to the write side
``u_status.*.rx_code``               ``u_code_sync.stage1``              888.9   Gray event counts
rx_rst_n                             ``u_rx_reset_sync.u_sync.stage1``   600     asynchronous reset
rx_clk registers                     lnk_locked                          400     asynchronous output
===================================  ==================================  ======  =================================

Placed results
--------------

The placed report estimates parasitics from placement, at the slow corner
with 5% OCV and the uncertainties above, on ideal clocks.

============================  ==============  ==============
Figure                        Target          ELASTIC_DEPTH 14
============================  ==============  ==============
clk_core worst setup slack    -44 ps or more  +24 ps
rx_clk worst setup slack      -60 ps or more  +226 ps
Failing endpoints (TNS)       none wanted     none (0 ps)
Worst hold slack              0 or more       +11.9 ps
Cells (taps aside)                            12,527
Cell area                                     2,086.2 um2
Utilization                   58%             58.0% (58.4% with taps)
SLVT share                    25% or less     5.3%
Global route overflow         none            none
============================  ==============  ==============

The worst clk_core path is ``u_elastic.read_pointer`` through the read mux
to ``read_word``, where the fanout split of the mux select puts two BUFx2
levels of about 130 ps each. Before that split the path had +218 ps. The
worst rx_clk path is the write enable from ``u_delineator.marker_out`` to
the elastic buffer's entries. The run records
in ``runs/`` give the history.

Flow checks
-----------

``make ci-link`` runs the flow through detailed placement and then two
scripts that the top level calls with its own files.

``scripts/check_flow.tcl`` reads the placed database and one mode's SDC. It
fails on a query in the SDC that matches nothing, on any complaint of
``check_setup`` (unconstrained endpoints, ports without delays, unclocked
registers), on an unplaced cell or a ``check_placement`` error, on a macro
that leaves the die, sits off the manufacturing grid, is not fixed or
overlaps another, and on a supply pin that is not on a supply net of its
kind or a supply net without a block pin.

``scripts/check_floorplan.tcl`` holds the placed database and the flow
settings to the level's plan in ``flow/LEVEL/plan.tcl``: utilization, die
height, pin edges and layers, supply pin layer, routing layers, macros and
their orientation, keep-outs, reserved tracks on a layer, and the scan
chains (one clock root each, every scan flop on a chain, each ending at its
scan_out, synchronizer stages kept together). The partition's plan has no
macros, keep-outs or reserved tracks.

``make link-test-checks`` runs both scripts on the placed database, which must
pass, and then on each bad input below, each of which must fail with its
message.

=====================================  ================  =========================================
Bad input                              Check             Expected failure
=====================================  ================  =========================================
``eab_link_unmatched.sdc``             check_flow        a register name that matches nothing
``eab_link_clocks_only.sdc``           check_flow        check_setup finds unconstrained ports
``misplace_cell.tcl``                  check_flow        a flop moved off its site
``stray_macro.tcl``                    check_flow        a macro that overhangs the die
``disconnect_supply.tcl``              check_flow        a VDD pin left unconnected
``eab_link_plan_swapped.tcl``          check_floorplan   the plan's pin edges swapped
``break_chain.tcl``                    check_floorplan   one SI pin cut
=====================================  ================  =========================================

``make link-early`` runs ``signoff run signoff/eab_link.toml --early`` on
the placed database. It checks the constraints in both modes and the tap
rule, and ends with SIGNOFF PARTIAL.

Routed results
--------------

``make link-final`` reports the routed layout with parasitics from
OpenRCX, in both modes, at the slow corner (setup) and the fast corner
(hold), with 5% OCV and the uncertainties above.

============================  ==============  ==============
Figure                        Target          Result
============================  ==============  ==============
clk_core worst setup slack    0 or more       +58.6 ps
rx_clk worst setup slack      0 or more       +205.8 ps
Failing endpoints (TNS)       none            none (0 ps)
Worst hold slack, func        0 or more       +10.5 ps
Worst hold slack, shift       0 or more       +9.6 ps
Cells (taps, fill aside)                      14,483
Cell area                                     2,304.5 um2
Utilization                                   64.0%
Global route overflow         none            none
Router violations             none            none
Signal wire length                            78,863 um
============================  ==============  ==============

The clock trees are in the table under Clock tree. Utilization rises from
58% at the floorplan to 64% here, because the hold repair adds about 1,200
buffers, most of them for the fast corner, and the fanout split about 440.
The worst clk_core path is still the read mux select.

Sign-off
--------

``make link-signoff`` runs ``signoff run signoff/eab_link.toml`` on
``1_synth.v``, ``6_final.odb`` and ``6_final.gds``. It extracts the layout
again, times every mode at the SS, TT and FF corners and runs the kit's
DRC deck, LVS, power and IR drop. After a change that moves the main
figures, run it once with ``--record`` to renew ``runs/signoff.csv``.

The released layout ends with SIGNOFF PASS (26 checks passed). Frozen,
macros, antenna, rebuilt, levels, goals and faults have nothing to judge
here.

==========================  ==========================================
Figure                      Sign-off
==========================  ==========================================
Worst setup slack           +58.6 ps (clk_core, SS)
Worst hold slack            +5.5 ps (FF)
Timed endpoints             12,962
Exceptions                  20, covering 300 endpoints
Cell area                   2,304.5 um2 in a core of 3,599.0 um2
Signal wire length          78,864 um
Power                       9.05 mW
DRC                         no judged marker (13,590 in stock rules)
==========================  ==========================================

Sign-off extracts its own parasitics, so its hold slack is about 4 ps
below the flow's report. Note that hold inside the partition can read a
few picoseconds worse in flat timing at the top level, so the 5.5 ps
margin is thin. Flat timing of the partition inside the top level has not
been run yet.

Note that the DRC deck runs on 36 of the die's 45 windows of 10 um, and
``--seed`` draws others. ASAP7 has no antenna rules and no LVS deck, so
LVS traces metal and vias to the cells' pins and extracts no device.

Hand-off
--------

``make handoff`` writes the views that chip integration takes, for both
levels, into ``build/handoff/eab_link/`` and ``build/handoff/eab_top/``,
and lists them in ``build/handoff/MANIFEST.txt``. It reads the final files
that are there (``build/eab_link/6_final`` and ``build/eab_top_be/6_final``
with their ``.odb``, ``.spef`` and ``.gds``) and never rebuilds them, so
run ``make link-final`` and ``make top-final`` first. Each view is written
in an OpenROAD session of its own on four threads, whatever ``NUM_CORES``
says, and is written again only when the content of one of its inputs
changes. The whole run takes about five minutes. The views are build
products and are never committed.

==========================  ===========================================  ==========================================
File (LEVEL is the level)   Written by                                   Use
==========================  ===========================================  ==========================================
``LEVEL.gds``               copy of ``6_final.gds``                      stream-out, DRC and LVS of the chip
``LEVEL.lef``               ``write_abstract_lef`` and the level's       placement and routing over the block
                            openings (below)
``LEVEL_slow.lib``,         ``write_timing_model``, one corner a         block timing at SS, TT and FF
``LEVEL_typical.lib``,      session, on the final database and SPEF
``LEVEL_fast.lib``
``LEVEL.v``                 ``write_verilog``                            static timing and simulation
``LEVEL_pg.v``              ``write_verilog -include_pwr_gnd``           LVS and supply checks
``LEVEL.spef``              copy of ``6_final.spef``                     timing with the netlist at every corner
``LEVEL_func.sdc``,         ``write_sdc`` of the mode's SDC, read on     the block's clocks, budgets and
``LEVEL_shift.sdc``         the final database with its SPEF             exceptions in each mode
``MANIFEST.txt``            ``flow/common/write_manifest.py``            size, SHA-1 and source of every file,
                                                                         and ``git describe --always --dirty``
==========================  ===========================================  ==========================================

The partition's LEF and Liberty come from the scripts of ``make
link-abstract`` (``write_abstract.tcl`` and ``write_views.tcl``), so they
match ``build/eab_link/views/`` when both are written from the same final
database. The top's Liberty is written by the same view step. It reads the
hand-off's partition views and the SRAMs' typical view at every corner,
and ``set_driving_cell`` does nothing in its session, because the top's
SDC sets a driving cell on every input and ``write_timing_model`` would
count it into every arc.

The top's LEF blocks the whole of M1 to M6 and leaves each reserved M7
band open. The opening is 16 nm wider than the band's blockage on each
side, so that a minimum-width wire on the band's outer track keeps its
0.032 um spacing to the obstruction. The step fails if the database holds
another number of bands than ``reserved_bands``, or if any M7 wire, strap
or pin of the top lies in an opening.

The top's signal pins stand in the outer 0.4 um of each edge on M4 to M6,
where the top's own wires and straps also run. The step therefore opens
that strip on every pin layer along all four edges and obstructs in it
only the metal that a second abstract, written without bloat
(``write_abstract_lef -bloat_factor 0`` into the hand-off's work folder),
shows there. Metal that overlaps a pin of its layer belongs to the pin's
net and is cut back to the outside of the pin. The strip's depth and
layers are read from the pins, and a pin that touches no edge stops the
step. Last, the step fails if any signal pin of the written LEF, of
either level, overlaps an obstruction of its layer.

The top's Liberty is written with clk_cfg defined on both its buffer and
the clk_cfg_out port. ``write_timing_model`` writes an arc only against a
clock defined on a port of the block, and without this the AXI ports,
whose registers clk_cfg clocks, would get none. The writer then counts
the AXI arcs from the clk_core edge and relates clk_cfg_out to itself.
The step turns that self-arc into a rising-edge arc from clk_core and
shifts every AXI arc by its delay at the pin's own capacitance plus the
4 fF of the SDC, so that the AXI arcs count from the edge at the
clk_cfg_out pin.

The SDC files are written with propagated clocks after the SPEF is read at the
slow and fast corners. A budget that counts from ``at_mean_arrival`` is
written against the register clock pin nearest the mean arrival
(``-reference_pin``), so the files no longer call that procedure. A budget
against a clock that reaches no register of the level (the rx clocks and
clk_cfg_out at the top) counts from the clock's edge at its port. The kit
has one set of extraction rules, so one SPEF a level serves all three
corners, and the manifest says so.

The manifest writer fails, and writes no manifest, if a listed file is
missing or empty, or if a level's folder holds a file that is not listed.
``make handoff-test`` feeds it a hand-off with an empty and a missing
file, and the abstract step a top with an M7 strap down the middle of its
first band. Each must fail with its message.

``make handoff-lib-check`` times every AXI port through the top's SS and FF
Liberty in a parent netlist and on the routed top, and fails where the view
is optimistic beyond the limits of the integration notes (section Hand-off
views).

Note the following limits of the present views:

* The top's Liberty holds the functional arcs only. Its AXI arcs are
  exact only at the SDC's 4 fF on clk_cfg_out, and, like every arc that
  ``write_timing_model`` writes, they carry no derate.
* The top's abstract keeps its own metal in the pin strips, so a pin may
  have fewer access points than a partition pin.
* The top's GDS holds the SRAMs as empty cells, since the kit has no
  layout for them.
