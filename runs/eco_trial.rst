Metal-only ECO trial on eab_link
================================

The metal-only ECO stage (``flow/common/metal_eco.tcl``, ``make
metal-eco``) was tried on a scratch copy of the partition's final database
with spare cells, as release 1.3's build made it (its DEF equals that of
the empty-build run at 0c196ae byte for byte). The database holds 58,193
instances, 391 of them spare cells with their 92 tie cells, and 15,576
nets. The change file ``tests/cases/metal_eco_trial.tcl`` connects the
input of ``spare_lock_0_inv0`` to ``_11039_``, the output of the OR5x1
``_14517_`` 1.6 um away, and drives the input of ``spare_lock_0_buf0``
from the inverter over a new net. The buffer's output stays open, so no
output of the partition changes. Every run was on four threads. Neither
the change nor its result belongs to a release.

Tie nets named like their cells
-------------------------------

The first try ran on an earlier build of the spare stage, which gave each
tie net the name of its TIELOx1 cell. The stage routed the change cleanly,
but the frozen check could not read the netlist:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 19 s
           error run: yosys exited with 1: .../frozen/start.v:96653: ERROR: Cannot add cell
           `\spare_core_0_tie0' because a signal with the same name was already created at
           .../frozen/start.v:12611.7-12611.24!

Verilog does not allow a net and an instance of one name in a module, and
the partition's sign-off run on that build stopped the same way in
gatesim, equiv, rtl, structure, crossings, power and IR. The spare stage
now names the tie nets ``spare_<region>_<cluster>_low<k>``, and the ECO
stage refuses a new net whose name an instance already has. The trial
below ran on the database built after that change.

Trial
-----

.. code-block:: text

   metal_eco: 4 nets changed, 0 removed: _11039_ eco_trial_observe spare_lock_0_low2 spare_lock_0_low3
   metal_eco: summary: 4 nets changed, 13 wires rerouted (9 of them on unchanged nets), 0 router violations,
       0 antenna violations, 0 changed nets without wires
   [eab_link] metal_eco done in 418 s

   PASS  frozen       1 of 1 items passed, 38 s

=================  ========  ==========================================
Figure             Value     Note
=================  ========  ==========================================
cells_added        0
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      13        equal to the stage's own count
stage run time     418 s
frozen run time    38 s
=================  ========  ==========================================

The frozen check ran with ``make metal-eco-frozen``, whose configuration
has ``keep = ["base_layers"]`` and the scratch copy of the final database
as its start. The detailed router went over the whole die (20 markers
after its first passes, none at the end), which is most of the run time.
Besides the four changed nets it rerouted nine others, among them the
clock nets ``clknet_0_clk_core`` and ``clknet_0_rx_clock`` and the chain
net ``spare_spread_core_1_flop0_qn``. They follow from the router's sweep,
not from the change, and are listed in ``reports/metal_eco_rerouted.txt``.

Moved cell
----------

``tests/cases/metal_eco_moved.tcl`` makes the trial change and then moves
``_14517_`` four sites to the right. The stage stops before it routes or
writes anything:

.. code-block:: text

   metal_eco: _14517_ moved from 22194 12690 MX to 22410 12690 MX
   Error: metal_eco.tcl, 214 metal_eco: refused, 1 base-layer changes in tests/cases/metal_eco_moved.tcl, nothing written

odb itself refuses to move a spare, since spares are FIRM (ODB-0359), so
the file moves a cell of the logic, which only the stage's own comparison
catches.

For the frozen check, ``tests/cases/metal_eco_shift_cell.tcl`` made the
same move in a copy of the trial's result, and the check failed on it:

.. code-block:: text

   FAIL  frozen       0 of 1 items passed, 35 s
           fail base_layers: 2 changes: _14517_ (OR5x1_ASAP7_75t_L gone from 22.194 12.69 MX),
           _14517_ (OR5x1_ASAP7_75t_L new at 22.41 12.69 MX)

Other refusals
--------------

On the earlier build, a probe change that only disconnected
``spare_lock_0_nand20/A`` from its tie net was at first routed and
written, because the driver check looked only at nets, and an open pin is
on none. The stage now refuses it:

.. code-block:: text

   metal_eco: spare_lock_0_nand20/A is left open
   Error: metal_eco.tcl, 277 metal_eco: refused, 0 changed nets without exactly one driver and 1 open inputs, nothing written

Two more probes were refused in the same way there: ``spare_lock_0_inv1/Y``
connected to ``_11039_`` (two drivers), and a new net named
``spare_lock_0_tie0`` (the name of a tie cell). These probes were not run
again on the final build.

Not checked
-----------

Equivalence, timing and the whole sign-off run were not run on the trial.
The kit's LEF has no antenna rules, so the antenna checks read 0 whatever
the wires, and the stage's jumper repair has never run. The top level is
not taken by ``make metal-eco``, because its back end runs in a work
folder of its own.
