Clock-pin slew and test port slew at the top
============================================

Release 1.1 left two sign-off items open at eab_top, both slews:

.. code-block:: text

   clocks      slew/func/TT    92.1 ps (at most 60), u_deskew0.stage0_data[229]/CLK; 14 of 9109 pins over
   electrical  slew/func/SS    2 pins over; worst u_scan_gate3.u_and/B 0.3888 ns (at most 0.32),
                               wire4425/A 0.3843 ns (at most 0.32)

SRAM leaves
-----------

The balance stage hung each SRAM clock pin on the nearest leaf of its
region. In planes 0 and 3 two banks chose the same BUFx8 leaf, and an SRAM
clock pin loads a leaf several times as much as a register. The ECO sized
both leaf buffers to BUFx12, and legalization on the routed database moved
deskew0's 8.5 um from its loads (75.8 ps before the sizing, 92.1 ps after).

``clock_balance.tcl`` now pairs SRAMs and leaves nearest first, one SRAM to
a leaf, and sizes each SRAM leaf's driver to BUFx12 in the balance stage,
where the whole placement is still legalized around it. The banks of
deskew0 then hang at 1.3, 5.5, 17.9 and 29.7 um from their drivers (bank 2
moved from the shared leaf to the next one). The region arrivals of the
balance stage stayed within 1 ps of release 1.1's, and the ECO's own
macro clock-pin sizing finds nothing left to size.

test_mode and scan_en
---------------------

The placement repair buffers the test ports with their case analysis
lifted, on placement estimates, and every later repair sees them held.
Timing the routed nets of release 1.1 with the sign-off SPEF and the case
analysis lifted showed how far the estimate is from the route:

=======================  =================  ===============
Pin                      Placement (ps)     SPEF, SS (ps)
=======================  =================  ===============
wire4425/A               158.0              384.3
u_scan_gate3.u_and/B     130.1              388.8
u_scan_gate1.u_and/B     97.3               196.5
u_link2/test_mode        152.2              379.3
=======================  =================  ===============

The scan clock gates move beside the partitions' clk_core pins in the
clock trunk stage, after that repair, and partition 3's gate hung on a net
of about 250 um from the south edge, routed with 130 um on M2 and M3. The
ECO's shift passes leave test_mode free, but the resizer rebuffers on its
own estimate of a net: the slow shift pass found three slew violations
and buffered only the two scan_out port nets. The clock trunk stage now splits each net of
the test_mode buffer tree to 40 um wires once the gates have moved (14
buffers).

The trial of commit 74cab0e met both items, and its sign-off found a
third slew of the same kind:

.. code-block:: text

   clocks      slew/func/TT    43.14 ps (at most 60), u_deskew3.stage0_data[33]/CLK; 0 of 9109 pins over
   electrical  slew/func/SS    18 pins over; worst u_deskew0.stage0_data[166]/SE 0.3406 ns (at most 0.32)
   electrical  slew/func/FF    30 pins over; worst u_deskew0.stage0_data[166]/SE 0.3628 ns (at most 0.32)
   slack       hold/func/FF    -0.00478 ns, u_deskew3.in_data[48]/QN to u_deskew3.in_data[120]/SI

All 30 pins hang on one scan_en net (net4433), a BUFx24 with 70 register
loads in the north strip, 0.096 ns on the placement estimate. Its route is
70 um of M2, M3 and M4 from pin to pin with 180 vias. Over the whole
scan_en tree (155 nets, most with 40 to 72 loads) the routed slews at SS
were 0.10 to 0.24 ns, and only that net passed the limit. The clock trunk
stage now also cuts every scan_en net over 32 loads along its longer side
into even groups, each driven by a copy of the net's driver at its centre
(153 nets, 357 buffers). The resizer's own fanout split was tried first:
it hung 32 loads on a BUFx2 across up to 35 um, 0.27 ns on the estimate,
and that run was stopped in its balance stage.

The hold miss came from the ECO's route. Its last pass routed 1,600 nets,
most of them left unwired by the shift pass at FF (257 hold buffers timed
on placement estimates), and lost 14.8 ps against the 10 ps that the pass
had kept. A second routed pass at the fast corner now repairs hold on the
extracted routes of the first and routes only what it changes.

Release 1.2
-----------

``make signoff`` at commit cf14b66 reran the top from its clock trunk
stage. The clock trunk stage split the test_mode tree with 14 buffers and
153 scan_en nets with 357 buffers. Global routing had no overflow (setup
+26.4 ps, hold +15.7 ps after its repair). The ECO's routed passes read:

.. code-block:: text

   eco: fast func setup 236.5 ps, hold 3.6 ps after the route, 5 cells added
   eco: fast func setup 236.5 ps, hold 3.6 ps before repair
   eco: fast func setup 236.5 ps, hold 10.1 ps after the route, 11 cells added

Sign-off then passed every item at both levels:

=============================================  ==================  ==================
Figure                                         Release 1.1         Release 1.2
=============================================  ==================  ==================
clock-pin slew, TT                             92.1 ps, 14 pins    42.1 ps
worst data slew, SS                            389 ps, 2 pins      282 ps
setup, func, SS                                +19.6 ps            +18.5 ps
hold, FF (worst mode)                          +2.8 ps             +6.3 ps (shift)
clk_core skew, flat with CRPR, SS / FF         97.1 / 84.2 ps      87.4 / 66.3 ps
clk_core late spread, flat, SS / FF            55.1 / 57.3 ps      42.3 / 40.3 ps
skew with the SRAM clock pins, SS              114.0 ps            87.4 ps
clk_core insertion, partition flops included   526.8 ps            504.2 ps
=============================================  ==================  ==================

The skew gained too. With the SRAM clock pins counted it fell from 114.0
to 87.4 ps, so no SRAM leaf sets it any more, and the ECO's leaf trim
placed 67 buffers on 61 leaves instead of 101 on 95. The worst data slew
is now at the scan_out[4] port buffer (output4386/A, 0.282 ns at SS),
inside the ECO's slew margin of 10%.

The release run started from the trials' build. A later ``make signoff``
from an empty build, on a fresh clone of c533a3c (the same design inputs
as cf14b66), reproduced it: the same final DEF and netlist at both
levels, the same SPEF apart from its date line, and the same figures in
``runs/signoff.csv`` (README, section Release 1.2).

An ECO pass that had nothing to repair wrote its input with the input's
date, so make ran it again on every call (about 80 s, no change). Since
06cfbcf the copy gets the current date. That commit also makes the
scan_en split stop with a message on a net that a port drives without an
input buffer. Rebuilt on the release's build, its clock trunk stage and
its six ECO passes wrote databases identical to the release's.
