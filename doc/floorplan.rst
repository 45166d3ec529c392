Top-level floorplan
===================

The top level eab_top follows its data flow from west to east. Each plane's
link enters on the west edge, crosses its partition, is written into the
four deskew banks east of the partition, and leaves the merge as 512-bit
beats on the east edge. The four partitions stand in one column flush with
the rx pin strip, plane 0 at the north. The AXI4-Lite slave sits in the
north strip beside the clk_core pin, the configuration registers in the
north strip and the plane 0 block, and the schedule SRAM at the north end
of the merge strip. The test ports are on the south edge.

The floorplan is built by the stages ``2_1_floorplan`` to ``2_7_clock_root``
of the top-level flow (``make top-floorplan``, then ``make top-place``). Its
scripts find the partitions, banks, clock cells and release registers by
their masters and instance names, so they follow the netlist rather than
fixed coordinates. The sizes below are the settings in
``flow/eab_top/settings.tcl`` and the partition abstract of 89.856 x 42.12
um. Placed figures are given in the run record eab_top placement.

Outline
-------

The die is built up from the regions that the data flow crosses, and rounded
up to whole sites (0.054 um) and rows (0.27 um).

===============================  ==========  ===========================================
Region, west to east             Width (um)  Holds
===============================  ==========  ===========================================
rx pin strip                     3.0         rx ports and their input buffers
partition                        89.856      u_link0 to u_link3
partition channel                5.0         lnk_* wires into the deskew channel
west bank column                 16.72       banks 0 and 1 of the plane, mirrored
shared channel                   18.0        packer, staging and read registers
east bank column                 16.72       banks 2 and 3 of the plane
merge strip                      24.08       merge, egress and credit registers,
                                             schedule SRAM at the north end
die                              173.394     3,211 sites
===============================  ==========  ===========================================

===============================  ===========  ===========================================
Region, north to south           Height (um)  Holds
===============================  ===========  ===========================================
north strip                      12.0         AXI slave, configuration registers,
                                              clk_cfg divider
partition                        42.12        four of them
partition channel                12.0         three of them, 11.832 um once placed
south strip                      6.0          test port buffers, 6.5 um once placed
die                              222.48       824 rows
===============================  ===========  ===========================================

The core is the die less two sites at the east and west edges and one row
at the north and south edges, so no rail or strap reaches the die edge,
where it would become a supply pin below M7.

Utilization at the top is the area of the standard cells with scan flops
plus the SRAM area, over the core less the partition footprints. The
outline is the one frozen with the RTL, and the merge strip takes up the
rounding (Kalamazoo-EAB specification, section Outline at RTL freeze). The
core is 173.178 x 221.94 um. With the synthesized top (9,109 flops,
5,979.1 um2 of cells with scan flops) and 6,129.6 um2 of SRAMs, this gives:

.. code-block:: text

   core           173.178 x 221.94                 = 38,435.1 um2
   partitions     4 x 89.856 x 42.12               = 15,138.9 um2
   top area       38,435.1 - 15,138.9              = 23,296.2 um2
   utilization    (5,979.1 + 6,129.6) / 23,296.2   = 52.0%

The plan's first outline of 167 x 222 um assumed 2,850 um2 of top cells and
a 110 um partition. With the synthesized areas, its widths (2 um pin strip,
8 um shared channel, 8.6 um merge strip) give a 146.9 um die at about 69%.
At 52% the die must be about 173.4 um wide at this height. The extra width
went where the logic is: 10 um to each shared channel, 15.48 um to the
merge strip and 1 um to the pin strip. The deskew logic of a plane is about
670 um2 and the merge with the egress registers about 1,920 um2, so the
merge strip holds its group at about 40% and each plane's two channels and
half gaps hold theirs at about 60%.

The floorplan check counts every placed standard cell, taps and repair
buffers included, so its figure is a little above the synthesis estimate.
It must lie between 50% and 58% on the placed database.

Partitions and banks
--------------------

The partitions are placed in R0 at x = 3.0 um, u_link0 at the north with
its top edge 12 um below the die edge. place_macro puts a partition on a
multiple of 0.192 um, the common pitch of its M4 and M6 pin tracks, so the
column pitch of 54.12 um is rounded down to 53.952 um (281 x 0.192). The
channels between partitions are therefore 11.832 um, inside the 12 um of the
plan, and the south strip grows to 6.5 um.

Each channel between partitions is a hard placement blockage from the die's
west edge to the keep-out of the west bank column (x = 97.356 um). The tap
stage cuts the rows under it, so the channels hold no tap, end cap or
logic and carry only the top's wires.

Each plane's deskew block is two columns of two fakeram7_128x64 banks,
centred on its partition. The west column is mirrored (MY), so the pins of
both columns, which the macro has on its west edge, face the shared channel.
Banks 0 and 1 of ``u_deskew<p>`` form the west column and banks 2 and 3 the
east column, the lower-numbered bank at the north. The blocks are 43.2 um
tall, which leaves a 10.752 um gap between neighbouring blocks.

=========  ============  ===========  ============  =========
Plane      Partition y   Bank rows y  West x (MY)   East x (R0)
=========  ============  ===========  ============  =========
0          168.384       189.456,     97.856        132.576
                         167.856
1          114.432       135.504,     97.856        132.576
                         113.904
2          60.480        81.552,      97.856        132.576
                         59.952
3          6.528         27.600,      97.856        132.576
                         6.000
=========  ============  ===========  ============  =========

The 256x32 schedule SRAM (8.36 x 42 um) stands upright at the north end of
the merge strip, beside the plane 0 east bank column, at x = 150.296 um and
y = 179.904 um (to 158.656 and 221.904 um). It is mirrored (MY), so its pins,
which the macro has on its west edge, face east into the merge. The
placement asks for 0.6 um below the north edge (``schedule_margin``), and
the snap to the pin tracks leaves 0.576 um.

Do not turn the SRAM on its side. The kit's SRAM views are reached along
M4 from their pin edge only, and turned (R90) in the north strip the pins
lay along the south edge. rd_out[0] sits 24 nm from the end of one of the
macro's own M4 VSS rails, and the detailed router found no access point on
it:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_schedule.u_sram.u_macro/rd_out[0] (fakeram7_256x32).

Macro positions are snapped so that their M4 and M6 pins lie on the
routing tracks.

Clock root and cluster
----------------------

The clock cells and the release registers are fixed by
``flow/eab_top/clock_root.tcl`` before global placement, so the placer
cannot pull them towards their loads. Each cell is put on the nearest free
site of its row, two sites clear of taps and of the cells fixed before it.

=====================================  =========================================================
Cells                                  Place
=====================================  =========================================================
``u_clocks.u_core_mux``                top row under the clk_core pin at the middle of the
                                       north edge
core reset flop, ``cfg_divider``,      the row below, east of the pin
``u_cfg_buf``, ``u_cfg_mux``
nine ``u_clocks.u_gate_*`` ICGs        one row at y = 108.27 um in the gap between the plane 1
                                       and plane 2 blocks, 3.24 um apart and centred on the
                                       trunk column (x = 123.58 um), partition gates to the west
nine enable registers and their        the row above their gate
inverters
141 ``u_release`` registers            evenly over every other row of the same gap
=====================================  =========================================================

The gates are found as the ICG cells under ``u_clocks.u_gate_*``, and each
enable register by tracing the gate's ENA pin back through its inverter.
The trunk column runs down the middle of the shared channels to the
cluster.

The AXI slave (``u_axi``) and the 700 configuration registers (``u_regs``)
are not fixed. The ports pull the slave into the north strip east of the
pin. The placer puts the registers in the north strip and the plane 0
block, north of the plane 1 block, and two event capture registers
(``u_regs.event_seen[16]`` and ``[19]``) beside partitions 2 and 1, where
their events arrive. The floorplan check holds the counters and access
registers (``u_regs.counter*``, ``u_regs.access*``) north of the plane 1
block.

Do not fix the configuration registers in the north strip. Only M7 crosses
the partitions, so over the top partition the registers' logic has nothing
but the strip's own horizontal tracks. Fixed over 120 um of the strip (run
J), they left 241 overflows in global routing at placement, all in the
north strip over the top partition (x = 40 to 100 um, y = 200 to 222 um).
Placed freely (run K), the top shows no overflow in global routing at
placement and +76.8 ps of clk_core setup slack (slow corner, ideal clocks).

Placement regions (``dbRegion``) would be the natural way to hold the
release group, but global placement diverged with any region (see the
placement record), so its registers are fixed and their logic is left to
the placer.

Pins
----

=====  ========  ===========================================================
Edge   Layers    Ports and order
=====  ========  ===========================================================
west   M4        rx_clk<p>, rx<p>_rst_n and rx<p>_data at the height of the
                 partition pin that each drives
east   M4, M6    from the north: eg_tag[5:0], eg_valid[3:0],
                 eg_data[511:256], eg_credit, eg_data[255:0], at a 0.39 um
                 pitch between the north and south strips
north  M5        rst_core_n, clk_core at the centre, then clk_cfg_out,
                 s_axi_aresetn and the AXI ports in interface order, ending
                 1 um short of the schedule SRAM
south  M5        scan_clk, scan_en, test_mode, then scan_in and scan_out of
                 each chain in turn
=====  ========  ===========================================================

The rx ports are all on M4 even where the partition pin is on M6, which
leaves M6 in the pin strip to the power grid.

Keep-outs
---------

Every macro has a 0.5 um keep-out. The rows are cut to it when the taps are
placed, and a placement blockage of the macro box grown by 0.5 um makes it
explicit. The narrow keep-out leaves 2.5 um of rows in the rx pin strip for
the port buffers. The stacked banks of a column abut, and so do the
keep-outs of the schedule SRAM and the plane 0 east column. The partition
channels are blocked as described under Partitions and banks.

Routing layers and the M7 reservation
-------------------------------------

The partitions route on M1 to M6, and the top on M2 to M7. The top reaches
a partition pin in the outer 0.4 um of the partition's pin edge, which the
partition keeps free on M4 to M6 and its abstract leaves open
(Kalamazoo-EAB link partition document, section Pins and abstract).
Elsewhere the top crosses a partition on M7 only.

A third of the M7 tracks is reserved for the chip's cross-port buses as
routing blockages in ten evenly spaced vertical bands over the full die
height. Each band is a whole number of tracks, rounded up so that the ten
together cover at least a third. The floorplan stage places the bands from
the die width. Their phase keeps them off the rx pin strip and whole within
the die, and leaves the trunk column as far as it can from the nearest
band. On the 173.718 um die of the placement record the bands were 91
tracks (5.824 um) wide at a pitch of 271.4 tracks, 33.5% of the M7 tracks,
with the trunk column 5.8 um clear.

The merge's vertical buses (at least 512 wires across mid-height) use M5 and
M3, which pass over the banks because their obstructions stop at M4.

Power grid
----------

================  ===================================================================
Layer             Shapes
================  ===================================================================
M1, M2            rails on every row, 0.018 um
M5                VDD and VSS straps, 0.12 um wide at a 5.4 um pitch, as in the partition
M6                straps 0.288 um wide at a 5.4 um pitch, cut round the partitions
M7                supply pins: a VDD and VSS pair of 0.544 um straps, 0.5 um apart,
                  0.5 um clear of each side of every reserved band
================  ===================================================================

Over a partition only the M7 straps remain, and they reach the partition's
M6 supply pins directly. Vias between M6 and M7 use a cut pitch of 0.078 um
in the core grid and in the partition grid, because the default via arrays
break the deck's V6 spacing. The banks and the schedule SRAM have their
supply on M4, which the M5 straps cross, and they share one macro grid
joined from M4 to M5. The M7 straps leave the middle of every gap between
bands to the trunk and the egress wires. The pdn stage fails if a strap lies in a band.

The static IR drop budget at the top is 2.0% of the supply, with 4 mW for
each bank and 2 mW for the schedule SRAM.

Scan chains
-----------

The top has eight chains of its own on scan_in[15:8] and scan_out[15:8].
The partitions hold scan_in[7:0] and scan_out[7:0], two chains each. The
stitch stage (``3_2_scan_stitch``, after global placement) orders each
chain's flops in bands of 20 rows, west to east and back, and keeps every
synchronizer's first stage followed by its second. Each scan_out is driven
through an AND gate with test_mode, so it is constant in functional mode.

========  ==========================================  ======
Chain     Clock net                                   Flops
========  ==========================================  ======
8         clk_free (``u_clocks.u_core_mux``)          1,023
9 to 12   deskew gate of plane 0 to 3                 1,080 each
13        clk_merge, south half of the band order     1,830
14        clk_merge, north half of the band order     1,830
15        clk_cfg (``u_clocks.u_cfg_mux``)            100
========  ==========================================  ======

Every chain stays on one clock net, so it lies in one clock domain and needs
no lockup latch. clk_merge is split by location because it is the only
domain with more than twice the flops of the others.

Checks
------

``make ci-top`` runs the flow through legal placement and then the project's
checks on ``build/eab_top/3_4_detail_place.odb``:

* ``scripts/check_flow.tcl`` in each mode. Every SDC query must find its
  objects, the cells must be placed legally, the macros must be fixed on the
  manufacturing grid without overlap, and every supply pin must be on its
  net. ``check_setup`` must be clean in functional mode.
* ``scripts/check_floorplan.tcl`` holds the database to
  ``flow/eab_top/plan.tcl``: die height, utilization, pin sides and layers,
  macro orientations, keep-outs, the partition column and its plain
  channels, the fixed clock cells and release registers, the
  configuration registers north of the plane 1 block, routing layers, the
  M7 reservation (tracks covered, number of bands, equal widths and pitch)
  and the eight chains.

Note that ``check_setup`` is not run in shift mode. OpenSTA passes no clock
edge through an ICG whose SE is held at 1, and the partition views carry
only their functional clocks, so every register behind a regional gate and
every partition pin would read as unconstrained. ``make top-early`` runs
``signoff run --early``, which judges constrained endpoints in both modes.

``make top-test-checks`` feeds the checks nine bad inputs from
``tests/cases`` (a stale SDC name, an SDC without port budgets, a cell off
its site, a macro overhanging the die, an unconnected supply pin, pins on
swapped edges, a broken chain, a west bank turned to R0 and a register in a
partition channel) and requires each to fail with its message. ``make
top-image`` draws ``runs/eab_top_place.png`` from the placed database.

Known limits
------------

The merge and the deskew logic are placed by timing. Part of the merge
spills from its strip into the shared channels of planes 2 and 3.

All figures rest on the partition abstract and on the typical-only SRAM
views, so they are estimates.
