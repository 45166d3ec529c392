Release 1.3: the candidate's three misses
=========================================

The release 1.3 candidate (d9c0e92, run record Spare cells at both
levels) missed three targets: the top's clock-pin slew at TT, the block's
flat setup at SS and the block-wide clk_core skew. This record follows
their causes, the fixes, the trials that decided them, and the empty-build
``make signoff`` of release 1.3.

The candidate's misses
----------------------

From the candidate's sign-off run and its own flat timing:

.. code-block:: text

   eab_top:clocks:slew/*   89.0 ps (TT) at u_planes.u_plane2.valid_seen/CLK, limit 60 ps,
                           6 of 9,245 clock pins on clknet_leaf_67_clk_free_tap_net4645
   flat_timing: FAIL worst setup -17.2 ps (func, slow), worst hold 4.5 ps (shift, fast);
                clk_core skew 145.8 ps at slow (105.9 ps on late arrivals), limit 100.0 ps, missed

Clock-pin slew
~~~~~~~~~~~~~~

The channel between the partitions (east edge at x = 92.856 um) and the
west bank column (x = 97.856 um) holds 15 ungated registers: each plane's
valid flag and lock synchronizer beside its partition's lnk pins, and
seven event flags. The clock trunk stage put them on the free tap, whose
tree has its leaves east of the bank column. clknet_leaf_67, a BUFx8 at
115.3, 72.6 um, took plane 2's registers and plane 3's valid flag at
93.6, 28.4 um, 66 um away round the banks. Its six clock pins had 89.0 ps
of slew at TT, and the leaf was the latest clk_core arrival of the block
(561.9 ps at SS).

Fix (78884cb): the channel's registers get a tap of their own,
``clk_channel_tap``, and no tree. They are grouped by the partition they
stand beside, and each group gets one BUFx8 leaf at its mean position. A
first trial gave the channel tap to the tree builder: it built two leaves
of 77 um each, and the placement estimate at SS gave the channel's
registers up to 77.9 ps of clock slew (57.9 ps on the candidate). With
one leaf a partition, the valid flags of planes 1 to 3 came to 13.7 to
15.3 ps on the same estimate (plane 0's, on the north tap, 24.5 ps).

Flat setup on the rx data inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's SDC counts the 480 ps rx budget from the mean clock arrival at
the rx registers (``at_mean_arrival``). The top's sign-off sees each
partition as a macro and finds no rx register, so it counts from the
rx_clk port. The flat timing finds the partition's registers, 216.9 ps
after the port at SS, so the data come 696.9 ps after the port edge. The
partition counted both its limits from its rx_clk pin. Its hold repair
padded every rx_data input with about 14 RVT BUFx2 (167 ps at FF, with
31.6 ps of routed hold slack against the repair's 15 ps margin), which
take 600 to 640 ps at SS, where the falling edges are slow:

.. code-block:: text

   696.9   input external delay (rx_clk0 mean register arrival + 480)
   727.9 v input3339/Y (BUFx2_ASAP7_75t_L)       top's input buffer
   774.6 v u_link0/hold2775/Y (BUFx2_ASAP7_75t_R)
   ...                                           13 more hold buffers
  1357.0 v u_link0/u_capture.present_word[48]$_DFF_P_/D
  1339.8   data required time                    slack -17.2

Fix (8b1ed0f): the partition's rx_data maximum counts from the late clock
arrival at the rx register nearest the mean, as the flat block counts the
top's budget, and its minimum stays at the pin, as the top's sign-off
counts it. OpenSTA keeps one reference pin for a port's input delay, so
the latency is read as a number by the SDC's procedure ``rx_data_budget``,
which the flow calls again once a stage has estimated parasitics (at SDC
time no wire is known: 153.1 ps against 232.4 ps once estimated) and the
final report once it has read the SPEF.

A trial of the partition at 8b1ed0f built the same hold chains as the
candidate: the hold repair judged setup on parasitics of its own in which
the new buffers, stacked at one spot, had no wire (28 ps a buffer at SS),
and legalization then spread them along the wire (45 to 55 ps a buffer
routed). Its final report gave rx_data[48] 0.1 ps of setup slack against
the new maximum. The flow therefore times the rx_data minimum later than
sign-off does (6520270 at 12 ps, 14194c0 at 20 ps). At 12 ps the partition
of the stopped release run (below) used 2,104 hold buffers in place of
2,243; its routed rx_data hold at FF was 19.5 ps at worst, and one chain,
rx_data[52], whose 13 buffers legalization had scattered over 15 um, kept
1.9 ps of setup at SS while the next paths kept 38 ps.

Block-wide skew
~~~~~~~~~~~~~~~

Without the channel's registers the candidate's flat skew was still
124.4 ps at SS (own flat timing rerun on the candidate's build with those
registers left out; not a committed script): late at
u_deskew3.in_data[121] (540.5 ps), early at u_deskew0.stage1_data[94]
(456.0 ps). On the balance stage's own estimate, plane 3's bank region
spread from 486.6 to 567.4 ps. The balance stage had trimmed
clknet_3_7__leaf, a branch net of the tree builder that drives 13 leaf
buffers and one register, as if it were a leaf: two delay buffers ahead of
its driver for that one register delayed all 13 leaves by about 55 ps.

.. code-block:: text

   402.5 ^ clkbuf_2_3_0_clk_deskew3_bank_root_net4656/Y (BUFx12_ASAP7_75t_L)
   431.1 ^ clk_deskew3_trim5248/Y (BUFx4_ASAP7_75t_L)
   458.0 ^ clk_deskew3_trim5249/Y (BUFx4_ASAP7_75t_L)
   500.1 ^ clkbuf_3_7__f_clk_deskew3_bank_root_net4656/Y (BUFx12_ASAP7_75t_L)   15 loads
   561.4 ^ clkbuf_leaf_8_clk_deskew3_bank_root_net4656/Y (BUFx12_ASAP7_75t_L)

The trim also counted 16 ps for a BUFx4 delay buffer that takes 26.8 ps
at SS, so a leaf 32 ps early got two and ended 22 ps late.

Fix (6520270): the trim step is measured on the delay buffers already
placed, and on a net that drives further buffers only the registers get
delay buffers, on their own clock pins. On a trial of the top's clock
stages (the candidate's placement, 4_1 to 4_3), plane 3's bank region came
to 483.1 to 514.2 ps on the estimate.

The same trial, carried to global routing (5_1, release 1.2's partition
views), showed two more groups off on the global routes:

.. code-block:: text

   clk_deskew0_edge_root   leaves 36   min 533.4  median 536.5  max 539.4 ps
   clk_deskew3_edge_root   leaves 18   min 483.8  median 485.1  max 486.6 ps
   u_gate_deskew2          leaves 120  min 467.1  median 484.0  max 511.9 ps

Plane 0's edge registers, reached in the north strip, came 43 ps later
relative to the other regions than on the estimate, as the north and
south taps do. Fix (14194c0): they get the same 42 ps routed offset, and
the trim acts from half a step (13.4 ps), not three quarters.

The stopped release run
-----------------------

``make signoff`` started at 6520270 in a fresh clone with an empty build
(folder release8). Its partition gave the figures above. It was stopped
in the top's scan clock stage, once the global routes of the trial showed
plane 0's edge registers late, and the run below started at 14194c0.

The second candidate's run
--------------------------

``make signoff`` started at 14194c0 in a fresh clone with an empty build
(folder release9), the locked limits beside it, at the pinned thread
counts.

The partition:

- 2,058 hold buffers at the clock-tree repair, 17 more at global routing.
- Its final report gave rx_clk setup +89.8 ps at SS (the rx_data paths
  now have 89.8 ps and more) and hold +8.6 ps at FF (rx_data[124], the
  worst rx input at FF).
- ``signoff run signoff/eab_link.toml --record``: SIGNOFF PASS, 27 checks;
  setup +32.2 ps at SS (clk_core, the elastic read path), hold +8.6 ps at
  FF, clock-pin slew 16.5 ps, IR 0.26%, power 9.771 mW, 2,415.1 um2.
  With ``--release`` on the same build: SIGNOFF PASS, 28 checks.

The top's back end stopped in its global route stage. The first route
reached no overflow only after 15 extra iterations, with the rule taken off
14 trunk and delay nets; the incremental route inside the repair then
stopped:

.. code-block:: text

   global_route: setup -82.1 ps, hold -26.9 ps before repair
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

At 3e8640b the top's layer adjustment is 22%, the router's figure. Every
back-end stage reads that setting, so ``make top-final`` in the same clone
rebuilt the top's back end from its clock trunk stage; the partition and
the top's placement were taken as built. The global route then took
11 min 35 s and ended with setup -27.6 ps and hold +17.2 ps after its
repair; detailed routing ended with 0 violations; the ECO passes and the
slew stage (0 pins over the limit after its route) followed.

Block-wide skew
~~~~~~~~~~~~~~~

Plane 0's edge registers did not come late on these global routes
(median 456.8 ps against 458.0 ps on the estimate, aimed 42 ps early): the
offset that the trial's global routes asked for was not there in this
build. The routed ECO pass's own leaf trim (142 trim buffers on 81 of 992
clk_core leaves at SS) followed. The own flat timing gave:

.. code-block:: text

   slow: 99.8 ps, late at u_deskew3.stage1_data[254]$_DFFE_PP_/CLK (eab_top, u_clocks.u_gate_deskew3.u_icg),
     early at u_merge.slot_cells[132]$_DFFE_PP_/CLK (eab_top, u_clocks.u_gate_merge.u_icg), 22.5 ps credited at clk_cluster4652/Y
   slow: 58.7 ps on late arrivals alone
   fast: 76.2 ps

which meets the 100 ps limit by 0.2 ps. The first candidate had 145.8 ps
(105.9 ps on late arrivals), release 1.2 87.4 ps (42.3 ps).

Flat timing and the top's setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   mode    corner    setup ps      TNS ps   hold ps
   func    slow          -2.5        -6.0      21.0
   func    fast         259.7         0.0       7.0
   shift   slow        5096.2         0.0      15.0
   shift   fast        5308.6         0.0      -0.0

No rx_data path is among the failing ones any more. The three setup misses
are inside the top, from u_egress.credits[4] to u_egress.data_register[17],
[4] and [16] (-2.5, -2.3, -1.2 ps): the credit count selects the egress
data through buffered wires of 120 to 190 ps a stage. The slow-corner ECO
pass read +16.7 ps; the fast-corner hold passes with their routes and the
slew stage came after it. The shift hold at FF is 0.0 ps from
s_axi_wdata[10] to u_axi.access_write_data[10].

The top's sign-off run (``--record``) ended:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.002465 ns (at least 0), u_egress.credits[4]$_SDFFE_PN0P_/QN to
           u_egress.data_register[17]$_DFFE_PP_/D; 3 of 20085 endpoints miss, by 0.005975 ns in all
   ERROR power        error run: macro.report: there is no file build/eab_link/signoff/report.json
   ERROR ir           (the same)
   FAIL  routing      fail rules/Metal_Spacing/M7: 1 ...: clk_channel_tap_net4658 and
           clk_link2_branch2_net4676 at 93.240 54.413 um
   ERROR levels       (the same as power)
   SIGNOFF FAIL eab_top (not signed off): 24 passed; failed: routing, power, ir, slack, levels

Clocks passed (clock-pin slew 41.5 ps at TT, 89.0 ps in the first
candidate), as did electrical, drc, lvs, equiv, gatesim and the rest. Hold
was +8.3 ps at FF in func and +1.8 ps at FF in shift. The partition's
sign-off had been run with its own output folder while the top was built,
so the partition's report was not where the top's power, ir and levels
checks read it; once it was copied there, ``--only levels`` passed, and
``--only power,ir`` passed with 180.08 mW and 1.04% of static drop. The
targets script, which reads the IR figure from the top's own sign-off
report, then left only that figure open ("static IR drop: not measured");
every other target of the top was met (clk_core insertion 525.6 ps,
partition pin spread 7.6 ps at SS, 89.4% of clk_core flops behind a gate,
SLVT 4.8%, utilization 57.2% with spares, 72.5% of M7 tracks free).
The M7 violation lies beside partition 2's clk_core branch, which carries
the trunk's double-spacing rule, on the wire of the new channel tap; the
router reported no violation.

The partition's own scripts all passed on this build (scan flush, both
reset checks, flat timing: setup +32.2 ps, hold +8.6 ps, clk_core skew
19.0 ps; targets, once the partition's sign-off report stood where the
script reads it). At the block, the scan flush (16 chains, 22,117 flops,
the rx resets toggled) and both reset checks passed, and flat timing
failed as above.

What was not run: ``signoff run --release`` at the top, ``make handoff``,
``make handoff-test`` and ``make trunk-tables``, since the top is not signed
off and the session's time ran out. The build is not one ``make signoff``
at one commit; that the stages taken as built would come out the same at
3e8640b rests on their inputs being equal at both commits, and was not
run.
