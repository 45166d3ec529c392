eab_top placement
=================

The top level was placed on the plan's first outline, then on an outline
sized from the synthesized areas at 52% top utilization. The second meets
the placed targets with room to spare and routes globally without overflow.
Every figure is at the slow corner with 5% OCV, the clock uncertainties,
scan flops and clock gates, on ideal clocks, and rests on the partition
abstract and the typical-only SRAM views, so it is an estimate.

=============================  ==============  ==============  ==============  ========
Figure                         A: plan         C: widened      F: core inset   Target
=============================  ==============  ==============  ==============  ========
Die (um)                       167.1 x 222.2   173.7 x 222.5   173.7 x 222.5
Partition abstract (um)        110 x 42,       89.9 x 42.1     89.9 x 42.1
                               stand-in
Top flops                      7,281           9,103           9,103
Top utilization at floorplan   59.8%           51.4%           51.4%           52%
clk_core worst setup slack     +12.6 ps        +76.6 ps        +68.2 ps        -44 ps
clk_cfg worst setup slack      not recorded    +539.8 ps       +540.3 ps       -89 ps
Failing endpoints              0               0               0
Worst hold slack               +36.1 ps        +35.2 ps        +35.1 ps
Global route overflow          82,253          0               0
Global wire length             788,765 um      395,401 um      393,234 um
Global route time              35 min          3 min           4 min
=============================  ==============  ==============  ==============  ========

Run A was made while the RTL and the partition were still being written,
on the RTL of that time and a stand-in partition LEF of the planned 110 x
42 um. Its timing passed, but global routing ended with 82,253 overflows,
most of them on M3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              290751        205102           70.54%            11 /  2 / 13281
   M3              423870        354310           83.59%             3 / 44 / 49790
   Total          1891933       1058838           55.97%            46 / 69 / 82253

The placement picture showed the cause. The plan's outline was drawn from
2,850 um2 of top cells, and synthesis gave about twice that. The 8 um
shared channels and the 8.6 um merge strip could not hold the deskew and
merge logic, so the placer spread it through the 12 um channels between
the partitions, up to 100 um from its banks. Its wires then ran
vertically through the narrow channels on M2 and M3.

The outline was sized again from the synthesized areas. The die at 52% is
38,396 um2 with the partition abstract that arrived in the meantime (89.9 x
42.1 um), which gives 172.6 um of width. The shared channels went from 8 to
18 um and the merge strip from 8.6 to 24.4 um, where the logic is, and the
rx pin strip from 2 to 3 um (below). Run C placed the deskew logic in and
around its shared channel and the merge in the east strip, and routed
globally with no overflow in a tenth of the time, at half the wire length.

Three faults were met on the way:

* With a 2 um pin strip, the power grid stopped with ``[ERROR PDN-0179]
  Unable to repair all channels`` after ``Remaining channel (0.0000,
  6.4230) - (1.3560, 49.9110) on M6``, once for each partition. The M6
  straps left in the strip west of a partition had no room for their
  repair. At 3 um the grid builds without a warning of that kind.
* The first phase of the M7 bands put one band across the west edge, over
  the pin strip. The phase is now chosen among those that keep every band
  off the strip and whole within the die.
* Run D added placement regions for the deskew logic of each plane and for
  the merge and egress registers. Global placement diverged in every trial,
  even with a single region whose box holds no macro and no keep-out:

  .. code-block:: text

     [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
     Automatically adjusting to uniform density -0.1100.
     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

  The region's free area is computed as negative, which is a fault of the
  placer, so the regions were left out. Placement by timing alone already
  keeps each plane's deskew logic beside its banks. Part of the merge
  spills into the shared channels of planes 2 and 3.

Run E added the 0.5 um keep-outs as placement blockages and fixed the root
clock mux under the clk_core pin. The floorplan check then failed with
``FAIL supply pin VSS has a shape on M1`` (and on M2 and M6) about 3,200
times: with the core as wide as the die, the rails and M6 straps touched
the east and west edges and became supply pins below M7. Run F keeps
the core two sites inside those edges. A local copy of the floorplan check
then passed on everything but the scan chains, while the committed check
stopped on its first macro keep-out (below).

The worst clk_core path of run F runs inside the merge, from the slot key
to the egress registers through the word select, which fans out to over
1,000 loads behind four buffers:

.. code-block:: text

   Startpoint: u_merge.slot_key[6]$_DFFE_PP_
   Endpoint: u_egress.data_register[114]$_DFFE_PP_
     52   48.1   51.2   35.9  468.6 v place1548/Y (BUFx10_ASAP7_75t_L)
                             757.8   data arrival time
                              68.2   slack (MET)

In runs C and E the same select, from ``u_merge.pending`` to
``u_egress.data_register`` and ``u_merge.slot_cells``, was the worst path
(+76.6 and +60.9 ps). These are the paths to watch once the clock tree
adds skew. The worst clk_cfg path is an AXI input at its 710 ps budget, with
540 ps to spare.

The picture shows the deskew logic (grey) in and around each shared
channel, the merge (red) in the east strip and in the shared channels of
planes 2 and 3, and the egress registers (green) along the east edge. The
regional gates (``u_clocks``) were placed by timing in the channel between
partitions 0 and 1, next to the partitions' clock pins, and not in the gap
between the plane 1 and plane 2 blocks that the clock plan gives them. They
must be fixed there, as the root mux is, before the clock tree is built.

Plain channels, clock cluster and scan
--------------------------------------

Run F left three faults of the floorplan plan. The placer spread top logic
into the channels between partitions (3,900 cells, among them 552 of the
700 ``u_regs`` registers in the channel between partitions 0 and 1), the
regional gates and release sat by the partitions' clock pins rather than in
the gap between the plane 1 and plane 2 blocks, and the top's eight chains
were not stitched. The floorplan check could not report any of this,
because it stopped on its first macro keep-out (``dbBox`` has no
``overlaps`` or ``getBox``), and the flow check stopped the same way on its
macro overlap test.

The fixes, in the order of the runs:

* Run G made each partition channel a hard placement blockage up to the
  west bank column and cut the rows under it at the tap stage. It fixed the
  nine ICGs of ``u_clocks.u_gate_*`` in one row of the gap, each enable
  register and its inverter above its gate, and the clk_cfg divider beside
  the root mux. It added the stitch stage with eight chains and lifted the
  case on scan_en for the electrical repair, as in the partition. The
  column pitch was rounded down to the 0.192 um pin grid, since
  place_macro had left the channels at 12.024 um.
* Run H also fixed the 141 release registers in the gap and the 700
  ``u_regs`` registers every other row over 64 um of the north strip west
  of the clk_core pin.
* Run I widened the register strip to 80 um, and run J to 120 um on both
  sides of the pin.

=============================  ==============  ==============  ==============  ==============  ==============
Figure                         F: before       G: channels     H: groups       I: 80 um        J: final
=============================  ==============  ==============  ==============  ==============  ==============
clk_core worst setup slack     +68.2 ps        -36.0 ps        +101.0 ps       +97.5 ps        +104.7 ps
clk_cfg worst setup slack      +540.3 ps       +527.6 ps       +527.0 ps       +539.5 ps       +525.8 ps
clk_core TNS                   0               -236.3 ps       0               0               0
Worst hold slack               +35.1 ps        +40.0 ps        +40.1 ps        +40.5 ps        +40.2 ps
Global route overflow          0               0               757             170             241
Global wire length             393,234 um      433,889 um      501,464 um      485,794 um      488,193 um
Cells in partition channels    3,900           0               0               0               0
Top chains stitched            0               8               8               8               8
=============================  ==============  ==============  ==============  ==============  ==============

Runs G to J used the views of the routed partition. The utilization column
of the run table keeps its earlier definition (cells without taps and
SRAMs over the die less the partitions). The floorplan check counts taps
and uses the core, as the specification does, and reads 52.9% on run J.

The blockages alone cost nothing in routing but moved the deskew logic
that had used the channels into the shared channels, and the merge's word
select, which fans out to over 1,000 registers, missed by 36 ps in run G
(29 endpoints, inside the placed target of -44 ps):

.. code-block:: text

   Startpoint: u_merge.slot_key[6]$_DFFE_PP_
   Endpoint: u_merge.slot_cells[1952]$_DFFE_PP_
     56   41.5   93.6  102.0  729.6 ^ place1491/Y (BUFx6f_ASAP7_75t_L)
                             874.8   data arrival time
                             -36.0   slack (VIOLATED)

Fixing the release and register groups took them out of the merge's way,
and the same path met with about 100 ps to spare in runs H to J. The
dense register strip of run H overflowed in global routing, mostly on M2
to M5 over the north strip:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              603331        252977           41.93%             1 /  2 / 185
   M5              507918        133490           26.28%             1 /  3 / 196
   Total          2621192        711652           27.15%            10 /  6 / 757

Spreading the registers over an 80 um strip brought the overflow down to
170 (run I), but the 120 um strip of run J gave 241 again, mostly on M2
and M4, so the remaining overflow does not come from the register strip
alone. Its place was not found. Run G, without the fixed groups, had none,
so the release registers in the narrow gap beside the clock cluster are the
next suspect. The overflow must be cleared before the top is routed.

Two faults were met on the way. The stitch took every register with
stage1 in its name for a synchronizer's first stage and stopped on the
deskew pipeline register ``u_deskew0.stage1_data[85]``, which has no
second stage. Both the stitch and the check now take only a register named
exactly stage1. In shift mode ``check_setup`` reported 14,398 unconstrained
endpoints, because OpenSTA passes no clock edge through an ICG whose SE is
held at 1 and the partition views carry no shift clock. The flow check now
skips ``check_setup`` in shift mode with a note, and leaves those endpoints
to the early sign-off, which passed them.

Checks on run J: ``make ci-top`` passes (the flow check in both modes and
the floorplan check, which reports 52.9% utilization, 11.832 um channels,
910 of 2,714 M7 tracks reserved in 10 bands and 9,103 flops on eight
chains). ``make top-test-checks`` catches all nine bad inputs. ``make
top-early`` gives SIGNOFF PARTIAL with placement, constrained, exceptions
and sdc passing.
It notes that the partitions' scan_out[7:0] have no driver in the views,
which only an early run allows.

Not checked yet: the clock tree, routing and the fast corner have not been
run at the top from this placement, and the fixed register groups have not
been judged against the clock plan's skew targets. Setup in shift mode is
judged only by the early sign-off.

Free registers, upright schedule SRAM and the frozen outline
-------------------------------------------------------------

A global route of the run J placement with its full extra iterations
left 233 overflows, every one of them in the north strip over partition
0 (x = 40 to 100 um, y = 200 to 222 um). Over the partition only M7
crosses, so all of the fixed registers' logic had to run along the
strip's horizontal tracks. Run K leaves the configuration registers to
the placer and keeps the release group fixed. The registers settle in the
north strip and the plane 0 block, and two event capture registers
(``u_regs.event_seen[16]`` and ``[19]``) stand beside partitions 2 and 1,
where their events arrive.

Detailed routing then showed that the schedule SRAM, turned on its side,
cannot be reached: its pins lie along its south edge and ``rd_out[0]`` sits
24 nm from the end of one of the macro's own M4 VSS rails.

.. code-block:: text

   [ERROR DRT-0073] No access point for u_schedule.u_sram.u_macro/rd_out[0] (fakeram7_256x32).

Moving the macro off the east edge's M5 strap, or onto the M4 and M5
tracks, did not help. Run L stands the SRAM upright and mirrored at the
north end of the merge strip, pins facing east, and narrows the merge
strip from 24.4 to 24.08 um, which gives the outline of the frozen
netlist at 52% (173.394 x 222.48 um). It also uses the partition abstract
with open pin access strips (eab_link routing record).

=============================  ==============  ==============  ==============
Figure                         J: fixed regs   K: free regs    L: final
=============================  ==============  ==============  ==============
Die (um)                       173.718         173.718         173.394
Schedule SRAM                  R90, north      R90, north      MY, merge strip
clk_core worst setup slack     +104.7 ps       +76.8 ps        -18.7 ps
clk_core TNS                   0               0               -35.5 ps
clk_cfg worst setup slack      +525.8 ps       +544.5 ps       +480.7 ps
Worst hold slack               +40.2 ps        +39.7 ps        +39.5 ps
Global route overflow          241             0               0
Global wire length             488,193 um      not read        440,476 um
Cells                          35,849          36,174          35,995
=============================  ==============  ==============  ==============

The worst path of run L runs from ``u_planes.u_plane0.plane_locked`` to
``u_release.counted[0]``, across some 80 um from partition 0's lock
synchronizer to release in the cluster gap (3 failing endpoints, inside
the placed target of -44 ps). ``make ci-top`` passes on run L, with the
plan check's groups for the registers (``u_regs.counter*`` and
``u_regs.access*``) north of the plane 1 block.

.. image:: eab_top_place.png
