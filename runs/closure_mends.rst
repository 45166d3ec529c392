Release, deskew and schedule mends: the new layout
==================================================

Five functional faults of the top (release, deskew and schedule) and two
constraint faults were mended in one new layout of both levels. This
record gives, for each, the case that showed it, the cause and the fix,
then the trials of the layout and its sign-off.

Testbench cases first
---------------------

Commit 7dd6287 added a case for each fault to the top's testbench, on the
RTL before the mend. ``signoff run signoff/eab_top.toml --only bench``
passed 16 of 20 items there, with the four runs that hold the cases
failing in them only:

.. code-block:: text

   fail run/test=credits: overflow during a 2500-cycle credit pause: beat after alignment
        is no slot 0 cell of a later frame: ... word 0 of plane 2 frame 19 slot 138
   fail run/test=axi: write with strobes 0100 racing the merge dropped the merge's
        write-back: slot 181 read 3ae7bf9c, sequence 3fa0 expected
   fail run/test=planes: alignment took the frame being read: beat after alignment is
        no slot 0 cell of a later frame: ... word 0 of plane 0 frame 88 slot 0
   fail run/test=resets,case=alone: slot idle in the first frame after an alignment:
        frame 27 slot 16: missing plane 0 sequence 14388

The planes run also holds the far-ahead plane cases, which fail on that RTL
after the first failure of the run (Kalamazoo-EAB verification plan,
Results). At 7a5134f, with the mends, all twelve runs pass (20 of 20
items), and the mutant draw gives 96.7% and 95.0% with survivors 19 and
98, as before the change.

The five faults
---------------

Overflow behind a held first read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``full = reading && wrapped`` in the deskew buffer counted a member as
unread until release issued its first read strobe. During a long credit
pause release could start a new set and then hold its first read for
credits, and the earliest member's buffer wrapped over its marker record
with no overflow counted, while release kept its read pointer. The fix
gives the buffer the member bit of release: a member counts as read from
the start of release, so it overflows, is counted and the block aligns
again. In the case, OVERFLOW reads 0, 3, 0, 1 after each of the 2,500,
3,200 and 4,000-cycle pauses and every later beat is in order.

A far-early plane keeps a healthy plane out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The join timer started at the first marker write of the join frame by a
member or any eligible plane. A locked plane 475 ns ahead started it
about 530 cycles before the members, so no member's write was in window
and nobody was admitted. The timer now starts at a member's write. A
tried plane's write ahead of every member has its own 337-cycle lead
timer and stays in window only if every member writes within it, and
release holds the first read only for a tried plane that has not written
the frame. The release model now has four planes and checks this rule.

A strobe-less schedule write drops the write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Any AXI write to the pending slot cleared the merge's pending write-back,
whatever its strobes. The schedule now keeps the bytes that an AXI write
stores after the merge's read, with their strobes, and puts them back into
the write-back; a write-back that lands inside a partial write's
read-modify-write replaces the word that it read. The two writes combine
byte by byte, and the schedule model checks that rule on three-byte words
with 19 strobe and data patterns.

A slot idle after an alignment stays stale
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E was taken from the cells only in the first frame after an alignment. A
slot that was idle in that frame kept a stale E for good. The schedule
now holds one bit per slot (256 flops), rewritten by every merge visit,
that says whether the slot's E has been taken from the cells since the
last alignment, and the merge checks such a slot as in a resynchronization
frame in any frame. The first frame after an alignment visits every slot,
so the bits need no clear of their own.

A new alignment takes the frame being read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate armed on the first marker write by an eligible plane after a
restart, with no test against the frame that the old set was reading.
Release now keeps the first frame that a stopped set has not read, and a
marker of any of the 32 frames before it cannot arm the candidate.

Constraint faults
-----------------

The top's bound from rx_clk to clk_core named whole clocks. It now ends at
the four lock synchronizers' first stages
(``u_planes.u_plane*.u_lock_sync.stage1*``).

The partition's shift SDC gave scan_clk to both clock ports with no lag,
while the top's scan clock gate makes the scan_clk pin 45 to 53 ps late
at SS and 22 to 26 ps at FF. Three trials, each on the routed partition:

* Source latency on the scan_clk port, 20 ps early and 55 ps late, the
  constraint that the lag needs. OpenSTA times it, but signoff's sdc check
  refuses it: ``fail read/shift: scan_clk: set a source latency on the
  clock, not on a pin or port``. It also moved the register nearest
  scan_clk's mean arrival behind the lagging pin. The shift hold repair
  then put five BUFx2 on lnk_data[102], and sign-off found four lnk outputs
  short of functional setup at SS:

  .. code-block:: text

     fail output_setup/func/SS: -0.012574 ns (at least 0),
          u_elastic.read_word[102]$_DFFE_PP_/QN to lnk_data[102]; 4 of 136 endpoints miss

* The lag as scan_clk's hold uncertainty instead (34 ps in place of 8 ps)
  puts it on every path: 2,690 shift hold misses at FF on the same routed
  database, against none with the port latency.
* The port latency, with the shift outputs judged against the clock pins
  (``against = "pin"``). The routed partition's flow report then gave
  +34.0 ps of clk_core setup at SS and +10.8 ps of shift hold at FF.

The third stands. The sdc item is listed in ``signoff/pending`` with a
'tool:' reason, and the partition's own flat timing (``make
checks-flat-link``), which reads the same SDC in OpenSTA, stands in for
it. It passed on the new layout: shift hold +9.1 ps at FF, setup +34.0 ps
at SS, clk_core skew 19.1 ps.

The partition
-------------

The partition was rebuilt from its shift hold stage at 279f0f7, whose
layout inputs are those of every later commit here, and its whole
sign-off run (``signoff run signoff/eab_link.toml --out
build/eab_link/signoff --record``) gave SIGNOFF OPEN with 26 checks
passing and the sdc item open with its 'tool:' row:

==========================================  ===================  ===================
Figure                                      Release 1.3 cand. 2  This layout
==========================================  ===================  ===================
setup, func, SS / TT / FF                   +32.2 ps at SS       +34.0 / +248.3 /
                                                                 +294.1 ps
hold, func, FF                              +8.6 ps              +9.3 ps
hold, shift, FF (with the scan_clk lag)     not timed with it    +9.1 ps
power                                       9.771 mW             9.778 mW
clock-pin slew at TT                        16.5 ps              16.4 ps
static IR drop                              0.26%                0.26%
placed cells                                not recorded         15,772 (391 spare)
==========================================  ===================  ===================

The flow's own final report gave +84.8 ps of
rx_clk setup at SS and +10.8 ps of shift hold at FF.

The top's back end
------------------

Two changes came from the release 1.3 candidate's misses: a last ECO pass
at the slow corner on the slew ECO's routes (5_7_eco_setup), for the
-2.5 ps of setup that the fast hold passes and the slew ECO left, and the
trunk's non-default rule on the channel tap's net, for the M7 spacing
miss beside partition 2's branch. Neither was reached: the top's back end
stops at global routing on the mended RTL.

Synthesis gave 38,337 cells (11,467.9 um2), 2,562 more than the release
1.3 candidate's 35,775, most of them the schedule's 256 taken bits and
their read and write logic. Placement and the clock stages ran as before:
the functional repair at SS left +20.5 ps of setup and +15.0 ps of hold
on estimates, and the retime stage +21.1 and +17.1 ps.

The first global route, with the trunk rule on the channel tap's net,
ended with congestion after three rounds of 15 extra iterations:

.. code-block:: text

   M6              428741         83362           19.44%             3 /  1 / 90
   M7              242087         35873           14.82%             0 /  5 / 2641
   [ERROR GRT-0116] Global routing finished with congestion.

Taking the rule off again (62cf72f) changed almost nothing (M7 2,629, M6
123, 2,761 in all). The congestion report names only a few gcells, all
horizontal, each one or two tracks over, at the partition column's east
edge (x = 91.8 to 92.9 um) at its north end (y = 209.8 to 220.6 um,
plane 0's lnk_data beside the north tap's leaves, the divider's delay nets
and a scan_en split net) and its south end (y = 0 to 5.1 um, plane 3's
lnk_data). The M7 overflow is not in that report. The router found 1,447
clock nets, where the stage leaves only the 16 nets with the trunk rule
as clock nets and lowers the other 1,324 to signals. It appears to take
clock nets from the timing graph and to route all of them on the clock
layers, M6 and M7, whatever their signal type. Trials of the global route stage alone, each on the retime
stage's database in a scratch folder:

=====  ==========================================  ===========  ==================================
Trial  Change                                      Overflow     Result
=====  ==========================================  ===========  ==================================
a      layer adjustment 0.18 (0.22)                2,644        M7 2,552; GRT-0116
b      M7 adjustment 0.10, others 0.22             2,682        M7 2,559; GRT-0116
d      clock layers M2 to M7 (M6 to M7)            9            M2 4, M4 3, M6 2, the same
                                                                gcells; GRT-0116 after 15
e      as d, 30 extra iterations a round (15)      0            after 22 iterations; the repair's
                                                                incremental route then stopped
                                                                with GRT-0232
f      as d, adjustment 0.18                       1            GRT-0116 after 15
=====  ==========================================  ===========  ==================================

Two more trials ran the stage's route with no extra iteration and stopped
after it, one as the stage opens its database (g1) and one without the SDC
(g2):

.. code-block:: text

   g1  [INFO GRT-0019] Found 1447 clock nets.
       M7              242087         37232           15.38%             0 /  4 / 2636
   g2  [INFO GRT-0019] Found 0 clock nets.
       M7              242087         30554           12.62%             0 /  2 / 19

So the router takes its clock nets from the timing graph, not from the
signal type, and the stage's lowering of the leaf trees to signals no
longer acts: every net of the clock trees goes on M6 and M7, and the leaf
trees' upper levels fill M7 as they did before the stage lowered them.
More M7 capacity (a, b) leaves that overflow, and opening the lower layers
to clock nets (d) removes it, but with the trunk then free to leave M6 and
M7 the repair in e met 71.2 ps of hold violation at SS, where the release
1.3 candidate's global route read +17.2 ps.

Two last trials cut clock nets out of the timing graph for the route alone
(``set_disable_timing`` before it, ``unset_disable_timing`` after), on a
copy of the stage script. Cutting the 18 cells that the trunk's nets drive
into the leaf trees (h) left 68 clock nets and 474 overflows on M7 before
the extra iterations; cutting the drivers of the 1,324 lowered nets (h2)
left 123 clock nets. Neither converged:

.. code-block:: text

   h   M7   242087   30612   12.65%   0 /  2 /  124    Total 150 after 253 iterations, GRT-0116
   h2  M7   242087   29959   12.38%   0 /  3 /  423    Total 454 after 183 iterations, GRT-0116

The clock nets that stay (rx_clk, clk_cfg's own tree and the nets of other
clock sources) still crowd M7, and the corners' horizontal congestion
remains, so the fix needs both a stage that routes only the trunk on the
clock layers and a look at the placement at those corners. In e the repair on the
global routes started from -32.3 ps of setup and -71.2 ps of hold at SS,
and its buffers, placed among the congested gcells, stopped the
incremental route. The residual horizontal congestion at the column's
corners is a matter of placement: the north tap's leaves, the divider's
delay buffers and the scan_en split sit where plane 0's and plane 3's
lnk_data turn out of the column.

No setting was changed in the flow for these trials. The top is therefore
not laid out at this revision, and its sign-off, flat timing and hand-off
were not run. The 5_7_eco_setup stage and the channel tap's wire have not
been tried on a routed database.

The global route fixed
~~~~~~~~~~~~~~~~~~~~~~

In OpenROAD's published source, the global router
(``GlobalRouter::initClockNets``) marks as clock nets the nets that
OpenSTA's ``findClkNets`` returns and routes those that reach no register
on the clock layers; it never clears a type. Trials g1 and g2 agree with
that (the installed build's source was not read). So the
stage now opens the database without the SDC, where the router finds no
clock net and only the nets that the stage leaves as clock nets go on M6
and M7, and reads the SDC after the route for the repair. Trials of the
stage on the retime database of the run at 62cf72f, each in a scratch
folder, with the stage script of the trial:

=====  =============================================  ========  ==================================
Trial  Change                                         Overflow  Result
=====  =============================================  ========  ==================================
i      route before the SDC, 15 iterations            9         GRT-0116 after 15 iterations; nine
                                                                gcells one track over at the
                                                                partition column's NE and SE
                                                                corners
j      as i, 30 iterations                            0         after 26; setup -33.7, hold -3.0
                                                                ps before repair; the hold
                                                                repair's incremental route
                                                                stopped with GRT-0232
l      as j, own adjustment of 0.10 in two corner     --        the router read the regions'
       regions (``set_global_routing_region_...``)              resources at up to 14 times
                                                                the layer's; stopped
n      as j, adjustment 0.18                          0         after 18; setup -31.7, hold -76.8
                                                                ps before repair
r      as n, leaf-tree nets spanning 40 um or more    0         after 16; setup +7.1, hold -3.3
       stay clock nets                                          ps before repair, +23.8 and +16.6
                                                                after; the stage completed
r2     as r, adjustment 0.22                          0         after 23; setup +2.9, hold -2.7
                                                                ps before repair; the hold
                                                                repair's incremental route
                                                                stopped with GRT-0232
=====  =============================================  ========  ==================================

Two diagnostic trials (k and m, as j with ``-allow_congestion`` on the
incremental route) showed that the stop comes inside ``repair_timing
-hold``, whose parasitics update reroutes the changed nets ("[WARNING
EST-0165] Exception during parasitic update: GRT-0232"), so that flag on
the stage's own incremental route does not reach it. The hold repair puts
buffers at plane 3's input registers in the south strip, next to the
corner that needed the extra iterations.

Trial n's worst hold paths (trial q, its route with a path report) all end
at plane 3's edge registers: the root of their leaf tree,
``net5913``, 89 um from the cluster to the south strip, had lost its
clock type with the other upper levels and routed as a signal on the lower
layers, with 126.8 ps of wire delay and 382 ps of slew at its load. With
every leaf-tree net whose pins span 40 um or more kept as a clock net on
M6 and M7 (53 nets, most of them leaf nets, which the router routes as
signals anyway), the hold before repair was -3.3 ps and setup +7.1 ps.

The flow takes r: route before the SDC, leaf-tree nets spanning 40 um or
more on the clock layers, adjustment 0.18 (the router's own suggestion,
"[WARNING GRT-0704] Try reduce the layer adjustment from 22% to 18%"), 30
iterations a round (commit 3243b25).

The layout at 3243b25
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone at 3243b25, on the build of the runs
above. The partition's global route stage ran again, since its script
changed; at the partition the change does nothing (it names no trunk
rule), and the stage gave the same figures (setup +9.0 and +23.7 ps, hold
+14.2 and +15.0 ps, before and after repair) in a database that differed
from the earlier one in 1,390 bytes. The run was stopped, the earlier
database was put back with its content stamp, and ``make signoff`` ran on,
so that the partition's later stages and sign-off stood. The top's
placement and its stages up to 4_9_retime came out byte for byte as at
62cf72f. The back end from 5_1:

.. code-block:: text

   global_route: setup 7.1 ps, hold -3.3 ps before repair            (421 s)
   global_route: setup 23.8 ps, hold 16.6 ps after repair
   detail_route: 0 antenna violations, 0 router violations           (1,879 s)
   eco: slow func setup 3.1 ps, hold 16.5 ps before repair            5_5_eco_trim
   eco: slow func 254 trim buffers on 186 of 1012 clk_core leaves
   eco: fast shift setup 5320.1 ps, hold -11.0 ps before repair       5_5_eco_shift_fast
   eco: slow func setup 14.5 ps, hold 9.2 ps before repair            5_5_eco_func_slow
   eco: fast func setup 236.2 ps, hold 7.7 ps after the route         5_5_eco_route (1,614 s)
   eco: fast func setup 236.2 ps, hold 10.0 ps after the route        5_5_eco (1,057 s)
   slew_eco: 4 pins over the slew limit; 0 after the route            5_6_slew_eco (1,342 s)
   eco: slow func setup 8.6 ps, hold 3.3 ps before repair             5_7_eco_setup (1,806 s)
   eco: slow func setup 8.6 ps, hold 15.6 ps after the route

The last setup pass (5_7_eco_setup) found +8.6 ps of setup at SS on the
slew ECO's extracted routes and left it there; it repaired the hold
that the slew ECO's buffers left (+3.3 ps to +15.6 ps at SS).

Sign-off, each level with ``--record``:

.. code-block:: text

   SIGNOFF OPEN eab_link (not signed off): 26 passed; open: sdc
   SIGNOFF OPEN eab_top (not signed off): 28 passed; open: levels
   figures: ... power_mw=181.91 period_ns=0.8889 setup_slack_ns=0.008584 hold_slack_ns=0.008262
            timed_endpoints=42740

The top's levels item is open only because the partition's report says
OPEN. ``signoff run signoff/eab_link.toml --release`` gave SIGNOFF FAIL
with 27 checks passing and sdc failing, since a release run takes no
pending row.

The own scripts on the same build: at the partition, scan flush, both
reset checks, targets and flat timing pass. At the top, the scan flush
(16 chains, 22,471 flops, 3,053 shift cycles) and both reset checks pass,
and two scripts fail on one target each, which they list in
``signoff/pending``:

.. code-block:: text

   flat_timing: eab_top: func slow: setup 8.6 ps (TNS 0.0), hold 15.6 ps
   flat_timing: eab_top: func fast: setup 245.7 ps (TNS 0.0), hold 6.6 ps
   flat_timing: eab_top: shift slow: setup 5075.6 ps (TNS 0.0), hold 13.1 ps
   flat_timing: eab_top: shift fast: setup 5310.5 ps (TNS 0.0), hold 0.6 ps
     slow: 141.3 ps, late at u_regs.counters[1].u_counter.count[9]$_SDFFE_PP0P_/CLK (eab_top, ungated),
       early at u_planes.u_plane3.idle_cycles[4]$_SDFFE_PP0N_/CLK (eab_top, ungated), 10.8 ps credited
   flat_timing: FAIL clk_core skew 141.3 ps at slow (105.6 ps on late arrivals), limit 100.0 ps, missed
   targets: eab_top: utilization at the floorplan (now 58.9% with 1156 spare cells of 140.8 um2,
            58.3% without): 53.4 %, limit 52 +/- 1 %, missed

The skew's early end is a register of the south tap in the south strip
(x = 18.5 um), whose leaf tree's root, ``net5911`` (130 um, one of the
nets that now stay on M6 and M7), crosses from the tap to the strip; its
late end is an ungated register of the north tap in the north strip,
behind two trim buffers of the ECO. Whether keeping that root on M6 and
M7 made the south tap early was not measured. The trunk
tables' check that every clk_core register lies in a region also failed
on this database, because the measuring script's tap list left out the
channel tap (29 registers); 92b97d1 adds it. The utilization counts the
mended RTL's synthesized cells, 2,541 more than release 1.3's, in the
locked outline.

``make handoff`` wrote all 20 files and ``make handoff-test`` passed.
``make handoff-lib-check`` failed on four output hold figures of the
top's slow view:

.. code-block:: text

   check_handoff_lib: FAIL slow: s_axi_bresp[1] rise output hold is 18.8 ps optimistic in the view (limit 17.0 ps)
   check_handoff_lib: FAIL slow: s_axi_rresp[1] rise output hold is 18.7 ps optimistic in the view (limit 17.0 ps)
   check_handoff_lib: FAIL 4 AXI figures of the view disagree with the routed top

The routed top has 160.5 and 163.4 ps of output hold slack on those
ports at SS.

What was left open
------------------

The layout at 3243b25 left four items open: the partition's sdc item,
the block-wide clk_core skew (141.3 ps at SS against 100 ps), the top's
utilization at the floorplan (53.4% against 52 +/- 1%, which the mended
RTL's cells set in the outline fixed at RTL freeze) and the top's slow
Liberty view (up to 18.8 ps optimistic on two AXI output holds against
the hand-off check's 17.0 ps). The run record "Block-wide skew, the slow
view and the partition's shift clocks" takes up the first, second and
fourth in a new run of the top's back end.
