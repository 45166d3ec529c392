eab_link routing and sign-off
=============================

The partition was routed three times. Each run met setup and hold in both
modes with a clean router, and each sign-off run found the fault that the
next run fixed.

First run
~~~~~~~~~

Detailed routing started from 5,207 violations and ended with none after
four passes (33 minutes on four threads). Sign-off failed two checks:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 3173 pins over; worst u_lock.word_missed$_SDFF_PP0_/SE
         73.69 ns (at most 0.32)
   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.3: 274 of 'M6 vertical width may not be an even integer
         multiple of its minimum width' at (0.40, 17.10) in eab_link ...

The scan_en net reached all 3,173 SE pins from one port buffer.
Functional mode holds scan_en at 0 by case analysis, and repair_design
leaves a held net alone, so it was never buffered. The repair stage now
lifts the case on scan_en and test_mode (``repair_held_ports``), and
repair_design builds a tree of 52 buffers for scan_en.

The markers lay on the M6 pins at both edges, 0.064 um tall, which is
twice the M6 minimum width. The deck forbids an even multiple, so M6 pins
are now 0.032 um tall (``pin_widths``). M4 pins keep 0.064 um, which is not
a multiple of the M4 minimum.

Second run
~~~~~~~~~~

DRC, LVS, timing, power and IR drop passed. Electrical still failed, on
one net:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/FF: 30 pins over; worst _15974_/A 0.3697 ns (at most 0.32)

All 30 pins are the A inputs of OR5x1 cells on one net of 56 loads, which
a BUFx10 from placement drives over about 40 um. Placement parasitics give
220 ps there and the extracted layout 370 ps. The repair stages now split
nets at 24 loads (``repair_max_fanout``), and the repair on global routes
keeps a slew margin of 30% (``routed_slew_margin``). A first try with a
20% margin alone changed nothing at global routing, because the net's
estimate stayed under that margin, and was stopped before detailed
routing.

The bench, its coverage and the mutant run failed in the second sign-off
on one seed of the reset test, which checks clk_cfg_out of the top level's
clock divider during a core reset. In the first run the same bench
passed. The failure is in RTL simulation, the bench files changed between
the two runs, and the partition's RTL did not.

Third run
~~~~~~~~~

The fanout limit split 169 nets with 437 buffers at placement, and the
repair on global routes found 68 nets over the 30% margin. The worst
extracted slew fell to 270 ps:

.. code-block:: text

   max slew
   Pin                                   Limit   Slew  Slack
   _16488_/A2                            320.0  269.5   50.5 (MET)

The split costs setup margin. repair_design drove each group of 24 loads
with a BUFx2, and the read mux select of the elastic buffer now passes two
of them at about 130 ps each:

.. code-block:: text

    8   14.5   37.9   42.7  272.4 ^ place424/Y (BUFx6f_ASAP7_75t_L)
   24   43.3  273.5  136.2  408.7 ^ fanout958/Y (BUFx2_ASAP7_75t_L)
    5    8.4   29.8   69.1  477.8 ^ place423/Y (BUFx6f_ASAP7_75t_L)
   24   38.7  241.4  125.0  602.8 ^ fanout879/Y (BUFx2_ASAP7_75t_L)
                              23.9   slack (MET)

That is placed slack on ideal clocks. The repairs after the tree and on
global routes brought clk_core to +58.6 ps on the extracted layout, from
+135.8 ps in the second run. Detailed routing took 17 minutes.

Sign-off passed every check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   figures: ... setup_slack_ns=0.058648 hold_slack_ns=0.005482 ...
   SIGNOFF PASS eab_link: 26 passed

It ran with ``--record``, which wrote the figures to ``runs/signoff.csv``.
The bench, which had failed in the second run, passed again.

Results
~~~~~~~

==============================  ===========  ===========  ===========
Figure                          First        Second       Third
==============================  ===========  ===========  ===========
clk_core setup slack, slow      +143.3 ps    +135.8 ps    +58.6 ps
rx_clk setup slack, slow        +346.6 ps    +326.0 ps    +205.8 ps
Setup TNS                       0            0            0
Hold slack, func, fast          +12.8 ps     +11.1 ps     +10.5 ps
Hold slack, shift, fast         +12.8 ps     +9.7 ps      +9.6 ps
Global route overflow           0            0            0
Router violations               0            0            0
Sign-off DRC markers judged     274          0            0
Pins over the slew limit        3,173        30           0
Cells (taps, fill aside)        13,900       13,947       14,483
Cell area                       2,241.4 um2  2,261.8 um2  2,304.5 um2
Utilization                     62.3%        62.8%        64.0%
==============================  ===========  ===========  ===========

Slack and hold are from the flow's own report on the extracted layout.
Sign-off's own extraction gave a worst hold of +6.7 ps in the second run
and +5.5 ps in the third.

Not checked. The DRC deck ran on 36 of the die's 45 windows, and no other
seed was drawn. The bench never toggles scan_clk, so shift is covered by
timing alone. Flat timing of the partition inside the top level has not
been run.

Pin access strips
-----------------

The top's router found no access point on any M4 pin of the partition
(eab_top routing record). The fourth run keeps the outer 0.4 um of each
pin edge free for the top: the pins are 0.8 um long, the pin stage blocks
the strips on M4, M5 and M6 except for the pins on their own layer, and
the abstract opens the strips on those layers. The partition joins its
pins over their inner 0.4 um. The pin stage reports the blockages:

.. code-block:: text

   pins: 130 west, 145 east
   pins: 281 routing blockages keep the pin access strips on M4 M5 M6

The full sign-off run on commit 22b612e gives SIGNOFF PASS:

==============================  ===========  ===========
Figure                          Third        Fourth
==============================  ===========  ===========
clk_core setup slack, slow      +58.6 ps     +70.2 ps
rx_clk setup slack, slow        +205.8 ps    +329.0 ps
Hold slack, sign-off            +5.5 ps      +7.4 ps
Router violations               0            0
Sign-off DRC violations         0            0
Cells (taps, fill aside)        14,483       14,442
Cell area                       2,304.5 um2  2,299.7 um2
Static IR drop                  0.22%        0.28%
Clock skew, sign-off            not read     79.6 ps
==============================  ===========  ===========

The setup and hold figures of the fourth run are sign-off's own; the
flow's report on the extracted layout gives +70.2 ps and +12.0 ps (rx_clk,
fast). A second build of the same scripts, after a change to the
global-route stage that leaves the partition untouched, gave a different
6_final.odb but the same Liberty views, and its sign-off run gave the same
figures.
