Metal-only changes
==================

From release 1.3 on, both levels carry clusters of spare cells in their
base layers. A functional change after the release is made by wiring
those spares into the logic, so that only wires and vias change and every
cell, filler and tap of the release stays where it is. The masks of the
base layers can then be kept.

Spare cells
-----------

Each level holds clusters of spare cells, fixed by the spare stage
(``flow/common/spares.tcl``, stage 2_6_spares of the partition and
2_8_spares of the top) before global placement, so that the placer works
around them. A cluster holds the same 17 cells at both levels:

=============  =====  ==============================================================
Cell (LVT)     Count  Use in the design it stands for
=============  =====  ==============================================================
SDFHx1         2      every register of both levels is an SDFHx1
AOI21x1        2      the most common logic cell of both levels
OAI21x1        1      the OR-AND form of the same
NAND2x1        2      two-input NAND
NOR2x1         1      two-input NOR
INVx1          2      inverter
XOR2x2         1      comparators, descrambler and HEC
AO22x1         1      a two-input mux in its AND-OR form, with an inverter for the select
BUFx8          1      the repeater and clock buffer size of the flow
TIELOx1        4      ties for the inputs, eight loads each
=============  =====  ==============================================================

A cluster takes 2.07 um2 and about 8 um of row in two rows. Every cell is
LVT, the flavour of the registers, so a fix can reach the speed of the
logic it joins.

Where they stand
~~~~~~~~~~~~~~~~

Each level's settings give its regions, as a box, a number of clusters and
the clock of their flops. The clusters of a region stand on a grid over
its box, each cell on the nearest free site two sites clear of taps,
macros and the cells fixed before them. The regions are denser where late
fixes usually land. The pictures ``runs/eab_link_spares.png`` and
``runs/eab_top_spares.png`` show every spare cell of the final databases
in its region's colour (``make link-spare-image``, ``make top-spare-image``).

=============  ========  =====  ======  ====================================  ====================================
Region         Clusters  Cells  um2     Box (um)                              Clock of the flops
=============  ========  =====  ======  ====================================  ====================================
eab_link
lock           4         68     8.28    17.0 8.0 29.0 34.0                    rx clock (``u_rx_clock_mux.u_mux/Y``)
marker         3         51     6.21    5.0 22.0 17.0 38.0                    rx clock
elastic_write  4         68     8.28    44.0 8.0 56.0 34.0                    rx clock
elastic_read   3         51     6.21    80.0 6.0 87.5 36.0                    clk_core
spread_rx      6         102    12.42   2.0 2.0 60.0 40.0                     rx clock
spread_core    3         51     6.21    60.0 2.0 87.5 40.0                    clk_core
total          23        391    47.62   2.0% of release 1.2's 2,376 um2
eab_top
registers      10        170    20.70   95.0 212.5 172.0 221.5                free clk_core (``u_core_mux``)
axi            2         34     4.14    105.0 215.0 128.0 221.5               clk_cfg_out
cluster_w      3         51     6.21    98.0 104.5 108.0 112.5                free clk_core
cluster_e      3         51     6.21    139.0 104.5 149.0 112.5               free clk_core
merge          14        238    28.99   151.0 6.0 172.0 178.0                 merge gate
deskew0 to 3   4 each    68     8.28    116.0 to 131.0, each plane's block    the plane's deskew gate
north          6         102    12.42   5.0 212.5 93.0 221.5                  plane 0 deskew gate
gap01          5         85     10.35   98.0 158.5 149.0 166.5                plane 1 deskew gate
gap23          5         85     10.35   98.0 50.5 149.0 58.5                  merge gate
south          4         68     8.28    95.0 0.6 170.0 5.0                    plane 3 deskew gate
total          68        1,156  140.78  2.0% of release 1.2's 7,013 um2
=============  ========  =====  ======  ====================================  ====================================

In the partition the lock, marker and write-side boxes stand where
release 1.2 placed that logic, and the read-side box beside the output
registers. At the top the regions follow the strips of the floorplan: the
AXI and register strip, both ends of the clock cluster gap (clear of the
gate row and the trunk taps around x = 123.6 um), the merge and egress
strip, each plane's deskew channel, and the north strip, the south strip
and the gaps between the other planes, where release 1.2 placed deskew
and merge registers. Each region's flops take the clock of the registers
placed there. No spare stands in a partition channel. The outline, the
partition column, the channels, the bank columns and the M7 bands are
those of release 1.2.

How they are left
~~~~~~~~~~~~~~~~~

Every input of a spare gate is tied low to a tie net of its cluster
(``spare_<region>_<cluster>_low<k>``, driven by the TIELOx1 cell
``spare_<region>_<cluster>_tie<k>``), and every gate output is open. The
gates, tie cells and tie nets are FIRM and dont_touch, so no repair sizes
or removes them.

A spare flop has its D pin tied low like a gate input, and its other pins
connected as those of a working register:

- CLK is on its region's clock net before the tree is built, so the tree
  builder gives it a leaf like every other register of that clock. Its
  arrival is inside the skew figures that sign-off measured, and a fix
  that uses it needs no new clock wiring. A flop with a tied clock is not
  possible here: the sign-off command's check constrained failed such a
  partition with "46 registers are clocked in no mode".
- SE is on scan_en, and the chains take SI and QN in by location like
  any other flop, so every spare flop is on a chain and the scan flush
  shifts through it. A fix that uses one leaves SE, SI and QN as they
  are, so the chain and the flush stay as they were, and the flop then
  captures its new D in capture mode.
- SDFHx1 has no reset pin, and neither have the design's registers, whose
  resets are synchronous logic in front of D. A fix that needs a reset
  builds it from spare gates in the same way.

The flops are FIRM but not dont_touch, because the tree builder stops on
a dont_touch flop.

A fix that needs a flop on a clock other than its region's takes one from
a region of that clock. Moving a flop's CLK pin to another leaf is a
metal-only change too, but it adds a load to that leaf and changes its
arrival, so it needs the flat timing and skew checks again and is not
planned.

How they are counted
~~~~~~~~~~~~~~~~~~~~

The flow's reports and the own target check count spare cells apart from
the working logic:

- The cell counts (``cells`` in the placed and final summaries and in the
  targets) leave spares out, and give them as ``spare_cells``.
- The SLVT share is taken over the working cells only. The spares are all
  LVT, so counting them would lower the share.
- The utilization at the floorplan is read from the database before the
  spare stage, so it stays the frozen netlist's figure (58.0% and 52.0%).
  The placed and final utilization is given with the spares, and the
  target check also gives it without them: 67.5% and 66.2% in the
  partition, 57.3% and 56.7% at the top, in the release 1.3 candidate.
- The share of clk_core flops behind a regional gate counts the spare
  flops like any register of their clock: those of the deskew, merge and
  gap regions as gated, those of the register strip and the cluster gap
  as free.

Procedure
---------

Starting database
~~~~~~~~~~~~~~~~~

A change starts from the final database of the release (release 1.3's
``6_final.odb`` of the level), not from a rebuild. A rebuild from RTL
places every cell again and gives new base layers. Keep a copy of the
release database, because ``make link-final`` overwrites
``build/eab_link/6_final.odb``.

Net and instance names are those of the final netlist (``6_final.v``).
Synthesis names most nets (``_11039_``) and the flow names its buffers,
so a change file is written for one database and holds for no other.

Spare cells are named ``spare_<region>_<cluster>_<kind><n>``, for example
``spare_lock_0_nand20`` (section Spare cells gives the ties and the flops'
pins).

Change file
~~~~~~~~~~~

You describe the change in a Tcl file of plain commands:

=================================  =====================================================
Command                            Effect
=================================  =====================================================
``eco_net NET``                    creates a signal net
``eco_connect INST PIN NET``       moves the pin from its net onto NET
``eco_disconnect INST PIN``        leaves the pin open
``eco_tie INST PIN``               ties the pin low to the net of the nearest TIELO cell
=================================  =====================================================

The stage lifts the dont_touch flag of each spare, tie cell and tie net
that a command edits, and sets it again once the file has run. An input
that a change frees must be tied again with ``eco_tie``, because the stage
refuses an input left on no net, and a net that has loads and no driver
or two drivers. A new net may not take an instance's name, because
Verilog forbids it. The trial's change file
(``tests/cases/metal_eco_trial.tcl``) shows the form:

.. code-block:: tcl

   eco_net eco_trial_observe
   eco_connect spare_lock_0_inv0 A _11039_
   eco_connect spare_lock_0_inv0 Y eco_trial_observe
   eco_connect spare_lock_0_buf0 A eco_trial_observe

Running the stage
~~~~~~~~~~~~~~~~~

Run the stage from the repository root:

.. code-block:: text

   make metal-eco LEVEL=eab_link ECO_CHANGE=path/to/change.tcl \
       METAL_ECO_INPUT=path/to/release/6_final.odb

=====================  ===========================================  ==================================
Variable               Meaning                                      Default
=====================  ===========================================  ==================================
``LEVEL``              level to change (only eab_link so far)       eab_link
``ECO_CHANGE``         change file                                  none, it must be given
``METAL_ECO_INPUT``    database that the change starts from         ``build/LEVEL/6_final.odb``
``METAL_ECO_START``    release database for the frozen check        ``METAL_ECO_INPUT``
``METAL_ECO_SYNTH``    netlist for the equivalence check            ``build/LEVEL/1_synth.v``
``METAL_ECO_DIR``      output folder                                ``build/LEVEL_metal_eco``
=====================  ===========================================  ==================================

The stage (``flow/common/metal_eco.tcl``) runs on four threads, the
partition's count. It opens the routed database, starts an incremental
global route and sources the change file. It then compares every cell
with the database it read, and stops without writing anything if a cell
was added, removed, resized, moved or turned. It neither places nor fills.

The wires of every net whose pins changed are removed, and the
incremental global route routes those nets. Antenna violations are
repaired by layer jumpers only, since a diode would be a new cell. The
detailed router then routes the changed nets. It works over the whole die
and may move wires of other nets too. The stage fails if the router leaves
a marker, if an antenna violation remains, or if a changed net has no
wire, and it names the rerouted nets outside the change in
``reports/metal_eco_rerouted.txt``.

The stage writes ``6_final.odb``, ``.def``, ``.v`` and ``.spef`` to
``METAL_ECO_DIR``, as the final stage of the flow does, and make streams
``6_final.gds`` from the DEF. The log gives a summary, here the trial's:

.. code-block:: text

   metal_eco: summary: 4 nets changed, 13 wires rerouted (9 of them on unchanged nets),
       0 router violations, 0 antenna violations, 0 changed nets without wires

Acceptance
~~~~~~~~~~

The change is accepted by three sign-off results, all on the files in
``METAL_ECO_DIR``. ``make metal-eco-config`` writes
``METAL_ECO_DIR/LEVEL.toml``, which is the level's sign-off configuration
with the ECO's netlist, database and GDS, and a frozen section. With the
defaults it reads:

.. code-block:: toml

   [frozen]
   start = "build/eab_link/6_final.odb"
   keep = ["base_layers"]
   reason = "a metal-only ECO on spare cells changes only wires and vias"

1. ``make metal-eco-frozen`` runs the frozen check alone. It must pass
   with cells_added, cells_removed, cells_resized and cells_moved at 0
   against release 1.3's final database. nets_rerouted counts the nets
   whose wires changed.
2. The equivalence check compares the ECO's netlist with the RTL of the
   change, synthesized again. Give that netlist as ``METAL_ECO_SYNTH``,
   and run the check alone with ``signoff run METAL_ECO_DIR/LEVEL.toml
   --only equiv --out METAL_ECO_DIR/equiv``.
3. ``make metal-eco-signoff`` runs every check on the ECO's files, into
   ``METAL_ECO_DIR/signoff``. It must end with SIGNOFF PASS, as the
   release did.

Trial
-----

The trial on eab_link (run record Metal-only ECO trial on eab_link) used
the spare inverter and buffer of lock cluster 0 to observe one net of the
lock logic, with the buffer's output left open. The stage routed it
cleanly in 418 s on four threads. The frozen check passed in 38 s with
every cell figure at 0 and 13 nets rerouted. Four of them are the changed
nets. The nine others, two clock nets among them, follow from the
router's sweep over the die. The same change with one logic cell moved
four sites was refused by the stage, and a copy of the trial's result
with that cell moved failed the frozen check on base_layers.
