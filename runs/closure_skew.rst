Block-wide skew, the slow view and the partition's shift clocks
===============================================================

The layout of the mended RTL at 3243b25 missed two figures that earlier
layouts had met: the block-wide clk_core skew (141.3 ps at SS against
100 ps) and the top's slow Liberty view (up to 18.8 ps optimistic on two
AXI output holds against the hand-off check's 17.0 ps). The partition's
sdc item stood open on a 'tool:' row. This record gives the cause and the
fix of each and the new run of the top's back end that carries them.

The skew
--------

The early end was the south tap's ten registers, the late end a north-tap
register behind two trim buffers of the ECO. With the south tap's ten
registers and the ten registers paired with them left out, flat timing of
the layout at 3243b25 at SS still gave 99.5 ps, between a partition flop
and a north-tap register, so the causes were looked for on every
region.

Per region, the mean late arrival at SS on the placement estimate of the
retime stage, on the global routes, and on the extracted routes before
the ECO (``5_4_fill``), each timed in a session of its own on the
3243b25 build:

==============  =========  ===========  =========  ===============
Region          Estimate   Global route  Extracted  Routed offset
==============  =========  ===========  =========  ===============
south           456.2      457.4         446.3      +42 (was aimed)
north           481.2      497.2         490.3      +42 (was aimed)
deskew0_edge    472.5      496.4         477.0      +42 (was aimed)
deskew3_edge    514.9      563.3         551.5      none
deskew3         506.5      518.0         517.5      none
west            516.5      511.1         487.3      none
free            508.6      507.8         501.1      none
merge           510.4      520.0         515.0      none
partition pins  320.7      325.9         322.6      -10
==============  =========  ===========  =========  ===============

* The routed offsets were measured when the roots into the north and
  south strips routed as signals round the partitions. Since 3243b25
  those roots stay clock nets on M6 and M7, and the south tap came 10 ps
  early on the extracted routes instead of 42 ps late. The balance had
  aimed it 42 ps early.
* The ECO's leaf trim took 16 ps a step where a BUFx4 takes about 27 ps
  at SS, so the north leaf 33 ps early got two buffers and ended 27 ps
  past the mean (538.3 ps). It also left every leaf more than 60 ps early
  alone, a rule meant for the clk_cfg divider, so the south tap's leaves
  (65 ps early) kept their place.
* The balance expected the partitions' clk_core flops at their pin plus
  the mean of the view's earliest and latest insertion (169.5 and
  208.2 ps). Flat timing put them 217 ps after their pins (539.5 ps
  against 517.7 ps for the top's registers), so the top was clocked
  22 ps early against them, and every pair of a partition flop and an
  early top register took that in.

The fixes:

* The balance expects the partitions' flops at the view's latest
  insertion plus a routed offset of +7 ps, which makes the target 540 ps
  at SS where it was 503.6 ps.
* The routed offsets are the extracted figures above, for the regions
  that routed late only: north +9, deskew3 +11, deskew3_edge +37 and the
  partitions +7. An early region is left to the ECO's trim, since a late
  one cannot be mended after routing.
* The ECO's trim pass measures its step on the balance's delay buffers,
  keeps the divider's leaf by identity, aims at the partitions' flops
  (their pins' mean late arrival plus the latest insertion and the
  offset) and, where a region's latest register comes more than a step
  after that aim, removes a delay buffer at the region's root before it
  lifts the early leaves.

The slow view
-------------

The view's output arcs carry no derate, and the routed block is timed
with 0.95 and 1.05 on cell delay. Below the configuration mux, where
clk_cfg_out and the AXI registers part, the view is therefore optimistic
on output hold by a twentieth of the cell delay on both branches. On the
routed top of 3243b25 at SS, for s_axi_bresp[1]:

==========================================  ======================
Branch below ``u_clocks.u_cfg_mux``          Cell delay, late (ps)
==========================================  ======================
clk_cfg tree to ``u_axi.response_error``    117.8 (three BUFx12)
register, inverter, port alias buffer,      165.0
output buffer
clk_cfg_out's own tree and port buffer      94.9 (two BUFx12, BUFx2)
==========================================  ======================

A twentieth of the nominal total (359.7 ps) is 18.0 ps, the figure the
check read (18.0 to 18.8 ps). s_axi_bresp[1] and s_axi_rresp[1] share
``u_axi.response_error`` through an inverter and a port alias buffer
ahead of their output buffers, which the other outputs lack, so they
lead the table (the median output is 14.1 ps optimistic). The run
records keep no path of release 1.2's top, whose worst figure was
14.6 ps, so which part of the total grew since then was not found.

The tree builder gives the clk_cfg_out port buffer a tree of its own from
the mux, two BUFx12 for one sink. The tree stage now moves the port
buffer onto the net of the register tree's root buffer and removes that
tree, so the two branches share the root buffer, and the port's branch
keeps only its output buffer.

The partition's shift clocks
----------------------------

signoff 1.6d refuses source latency on a port. Four forms of the shift
SDC were tried with ``signoff run signoff/eab_link.toml --only sdc`` and
``--only timing`` on the routed partition, each into its own folder:

=======  =====================================  ==========  ==========================
Form     Clocks and input reference             sdc         timing (shift hold, FF)
=======  =====================================  ==========  ==========================
A        scan_clk on clk_core, scan_clk_pin on  passes      fails, -25.1 ps
         scan_clk with the lag; inputs from                 (scan_in[0])
         scan_clk's mean
A2       as A; rx inputs from scan_clk_pin,     passes      passes, +11.0 ps
         the rest from scan_clk
A3       as A; inputs from scan_clk_pin's mean  passes      passes, +11.0 ps
B        scan_clk on the scan_clk port with     fails       passes, +11.0 ps
         the lag, a second clock on clk_core    (period,
                                                uncertainty)
=======  =====================================  ==========  ==========================

In A the input reference moved to a clk_core flop 34 to 58 ps earlier
than the rx flops; B's second clock has no entry in the locked limits.
A3 stands. Every register-to-register and output endpoint times as with
the port latency at SS, TT and FF; the inputs count from an rx flop
nearest the rx mean, which moves them by +1.9 ps of hold and -2.5 ps of
setup at FF. The partition's shift hold stage reran on the new SDC and
wrote a database identical byte for byte to the one before, so its later
stages stood, and its final reports reran.

The new run of the top
----------------------

The top's back end ran again from its clock trunk stage in a fresh clone,
on the build of 3243b25, whose placement and partition stood: the
partition's stages are unchanged but for the shift SDC, and the top's
placed database is the same. The first pass ran from the trunk stage to
the ECO's routed database at 0adf992. Its global route gave:

.. code-block:: text

   clock_balance: partition pins at 324.8 ps, flops expected at 540.0 ps, target 540.0 ps
   global_route: setup 20.1 ps, hold -2.4 ps before repair
   global_route: setup -18.4 ps, hold 19.4 ps after repair

The -18.4 ps was an SRAM write-data input of plane 3 (``wd_in[50]``)
behind a long wire with 486 ps of slew on the global route estimate; the
ECO passes, on extracted parasitics, repair such paths. In that pass the
trim put three buffers on each partition branch, because a partition's
clk_core pin is timed as a register's and the 60 ps rule that had kept
it out was gone. Flat timing of the ECO's routed database (extracted, at
SS) read 138.6 ps of skew, with the partitions' flops at 592 to 611 ps
against 517 to 564 ps for the top's registers. The trim now leaves the
partitions' pins out, and the ECO passes ran again from the trim at
e4fea64, whose flow files are those of the layout:

.. code-block:: text

   detail_route: 0 antenna violations, 0 router violations           (2,720 s)
   eco: slow func setup -12.6 ps, hold 15.4 ps before repair          5_5_eco_trim
   eco: slow func north region's latest register at 571.9 ps, mean 546.0 ps, one root delay buffer removed
   eco: slow func channel region's latest register at 559.6 ps, mean 554.9 ps, one root delay buffer removed
   eco: slow func deskew1 region's latest register at 565.0 ps, mean 542.0 ps, one root delay buffer removed
   eco: slow func aim 531.4 ps at the partitions' flops, 3 root delay buffers removed
   eco: slow func trim step 26.9 ps, 1 generated clock source registers kept on their leaves
   eco: slow func 144 trim buffers on 144 of 1004 clk_core leaves, mean late arrival 533.5 ps, aim 531.4 ps
   eco: fast shift setup 5309.0 ps, hold -0.3 ps before repair        5_5_eco_shift_fast
   eco: fast func setup 234.0 ps, hold 6.7 ps after the route         5_5_eco_route (1,620 s)
   eco: fast func setup 234.0 ps, hold 9.9 ps after the route         5_5_eco (1,301 s)
   slew_eco: 11 pins over the slew limit; 0 after the route           5_6_slew_eco (1,291 s)
   eco: slow func setup -4.1 ps, hold 16.2 ps before repair           5_7_eco_setup (1,395 s)
   eco: slow func setup 12.4 ps, hold 16.2 ps after the route

Flat timing of the ECO's routed database (``5_5_eco_route``, extracted,
at SS) then read 89.9 ps of skew and of the final database 90.0 ps
(``make checks-flat`` below).

Results
-------

Sign-off, each level with ``--record``, on the same build:

.. code-block:: text

   SIGNOFF PASS eab_link: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eab_link: 28 passed (--release)
   SIGNOFF FAIL eab_top (not signed off): 28 passed; failed: drc
     fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
          at (126.67, 106.93) in eab_top, (126.67, 106.29) in eab_top; stock blocks have none
   figures: ... power_mw=181.6 setup_slack_ns=0.012439 hold_slack_ns=0.009787

The two markers are the ends of one vertical M7 segment of ``clk_free``
(x = 126.672 um, y = 106.320 to 106.896 um), the clock cluster's output
net, which has the trunk's non-default rule (0.064 um on M7, twice the
minimum). The trim removed the head of the channel's delay chain, whose
input was ``clk_free``, so the net's pins changed and the ECO's route laid
it again, this time with two vertical jogs, in M7's track direction, at
the rule's 0.064 um, a width that M7's width table lacks: the flagged one
and a second at x = 123.984 um (y = 105.552 to 106.896 um),
which lies outside the 83 of 414 windows that the deck ran on and so has
no marker. The layout at 3243b25 had no vertical M7 segment on that net.
The flow's router reported 0 violations; the rule is one of the deck's.

The own scripts:

.. code-block:: text

   flat_timing: eab_top: func slow: setup 12.4 ps (TNS 0.0), hold 16.2 ps
   flat_timing: eab_top: func fast: setup 232.9 ps (TNS 0.0), hold 6.7 ps
   flat_timing: eab_top: shift slow: setup 4970.2 ps (TNS 0.0), hold 19.3 ps
   flat_timing: eab_top: shift fast: setup 5311.2 ps (TNS 0.0), hold 6.7 ps
   flat_timing: eab_top: clk_core skew 90.0 ps at slow (44.2 ps on late arrivals), limit 100.0 ps, met
   flat_timing: PASS eab_link: worst setup 34.0 ps, worst hold 9.3 ps, clk_core skew 19.1 ps
   scan_flush: PASS eab_top: 16 chains, 22471 flops, 3053 shift cycles, 4 toggled
   check_handoff_lib: PASS: the AXI arcs of build/handoff/eab_top/eab_top_slow.lib and
     build/handoff/eab_top/eab_top_fast.lib are within the limits of the routed top

==========================================  ==================  ==================
Figure                                      3243b25             This layout
==========================================  ==================  ==================
clk_core skew, block-wide, flat, SS         141.3 ps            90.0 ps
late spread, flat, SS                       105.6 ps            44.2 ps
top setup, func, SS                         +8.6 ps             +12.4 ps
top hold, FF (func / shift)                 +10.0 / +8.3 ps     +9.8 / +9.8 ps
clk_core insertion with the partitions, SS  554.6 ps            559.1 ps
clk_cfg insertion, SS                       535.2 ps            594.0 ps
AXI output hold, view optimism, SS / FF     18.8 / 8.7 ps       14.9 / 6.9 ps
top power, TT                               181.9 mW            181.6 mW
top placed cells                            48,623              48,793
partition sdc                               open ('tool:')      passes
==========================================  ==================  ==================

What is open
------------

* The top's drc check fails on the two M7.W.3 markers of ``clk_free``
  (taken up in the run record Trunk rule widths and the width table check).
* The top's utilization at the floorplan, 53.4% against 52 +/- 1%,
  follows from the mended RTL's cells in the outline fixed at RTL freeze
  and stays listed.
* Why release 1.2's slow view was within 14.6 ps was not found, since no
  path of its top was kept.
