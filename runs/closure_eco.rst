Timing ECO on the routed top
============================

The top had no stage after routing that could repair timing, so every miss
found on the extracted layout needed a new run from the clock tree. The
ECO stage ``5_5_eco`` (``flow/common/eco.tcl``, ``make top-eco``) now runs
between fill and the final database. It is four passes, each in a
session with one corner loaded: hold in shift at SS and at FF, then setup
and hold in functional mode at SS and hold at FF. Each pass extracts the
database it reads in a child session, so the routed nets are timed on
their extracted parasitics and the nets of earlier passes on placement
estimates.

A pass removes the fillers, repairs, legalizes only the new and moved
cells (every other cell is locked), and routes the changed nets globally.
Only the last pass routes in detail, because the router's first iteration
sweeps the whole die whatever the change (about 12 minutes on the top).
It removes the wires of the changed cells' neighbours in their rows, and
if the router still stops on a net without access (DRT-1231 or
DRT-0206), the child session removes that net's wire and routes again.
A pass with nothing to do copies its input.

First trial
-----------

The first version routed after every pass. On the first routed top, whose
shift mode had never been repaired, the slow shift pass placed 932 hold
buffers, and detailed routing stopped after 25 minutes with DRT-0206 on
``s_axi_wdata[5]``, where an old hold buffer in the north pin strip was
packed in by four new ones. That top had misses of several hundred ps,
which belong to the flow before routing, not to an ECO.

Trial on the fixed top
----------------------

On the routed trial of the fixed flow (commit cc80b94), all four passes
ran, and the last one routed 402 nets with no router marker in 14
minutes:

.. code-block:: text

   eco: slow shift setup 5073.0 ps, hold -37.8 ps before repair
   eco: slow shift 3 cells added, 0 resized, 0 moved, 0 removed, 5 nets changed
   eco: fast shift setup 5286.8 ps, hold -15.4 ps before repair
   eco: fast shift 101 cells added, 0 resized, 0 moved, 0 removed, 198 nets changed
   eco: slow func setup 2.1 ps, hold 4.9 ps before repair
   eco: slow func setup 5.1 ps, hold 8.1 ps after repair, on estimates for the changed nets
   eco: fast func setup 230.1 ps, hold 2.4 ps before repair
   eco: fast func 0 router violations, 0 antenna violations
   eco: fast func setup 230.1 ps, hold 5.0 ps after the route, 3 cells added

On the partition, all four passes found nothing to repair and wrote
their input unchanged, so the partition keeps ``5_4_fill`` as the input
of its final database.

Release 1.0
-----------

In the release run the passes read:

.. code-block:: text

   eco: slow shift setup 5066.6 ps, hold -10.7 ps before repair
   eco: fast shift setup 5347.4 ps, hold -3.5 ps before repair
   eco: fast shift 24 cells added, 0 resized, 0 moved, 0 removed, 48 nets changed
   eco: slow func setup 15.7 ps, hold 10.7 ps before repair
   eco: slow func 16 cells added, 0 resized, 0 moved, 0 removed, 28 nets changed
   eco: fast func setup 241.1 ps, hold 0.1 ps before repair
   eco: fast func DRT-1231 on net4438, its wire removed for the next attempt
   eco: fast func DRT-1231 on net4461, its wire removed for the next attempt
   eco: fast func 0 router violations, 0 antenna violations
   eco: fast func setup 241.0 ps, hold 5.3 ps after the route, 1 cells added

The first release build (commit dba98a9) had no slew repair in the ECO,
and sign-off found 35 pins over the 0.32 ns slew limit at SS and 55 at
FF, on long nets that the repair on global routes had judged with no slew
margin. The functional passes now run repair_design on the extracted
nets (commit 5aad003). That took all but 4 pins at SS and 2 at FF: the
port buffers of scan_out[2] and scan_out[3], whose nets functional mode
holds at 0 by case analysis, so the functional passes never see them.
Repairing slew in the shift passes too, and keeping a slew margin in the
top's repair on global routes as the partition does, are left open.
