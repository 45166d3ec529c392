Kalamazoo-EAB integration notes
===============================

Kalamazoo-EAB is the egress deskew and reassembly buffer of one 400G
fabric port. It takes one 106.25 Gb/s link from each of four switch
planes, removes up to 300 ns of skew between them and delivers the cells
to the packet buffer as 512-bit beats under credit flow control. You
receive it as two hardened levels in ASAP7: eab_top, which you place in
the chip, and eab_link, the link partition that eab_top already holds
four times (u_link0 to u_link3, all in R0). You need the partition's
views only to look inside eab_top, for example for flat timing, LVS or a
merged GDS. The block is timed for 1.125 GHz at SS (0.63 V, 100 C), with
hold also met at FF.

Measured figures come from release 1.2's ``make signoff`` (commit
cf14b66, see the README), at which both levels are signed off. Every other
figure is a design value from the constraints, the sign-off limits or the
floorplan, and the ports, formats and registers are those of the
Kalamazoo-EAB interface document.

Outline and pins
----------------

========  ==================  ==========================================
Level     Outline (um)        Supply pins
========  ==================  ==========================================
eab_top   173.394 x 222.48    VDD and VSS on M7 straps, 0.544 um wide
eab_link  89.856 x 42.12      VDD and VSS on M6 straps, 0.288 um wide
========  ==================  ==========================================

The eab_top pins stand on all four edges, 0.4 um deep. M4 and M5 pins are
0.064 um wide and M6 pins 0.032 um (one wire).

=====  ========  ===========================================================
Edge   Layers    Ports, in order
=====  ========  ===========================================================
west   M4        rx_clkN, rxN_rst_n and rxN_data of each plane, at the
                 height of the partition pin that each drives, plane 0 at
                 the north
east   M4, M6    from the north: eg_tag[5:0], eg_valid[3:0],
                 eg_data[511:256], eg_credit, eg_data[255:0], at a 0.39 um
                 pitch between the north and south strips
north  M5        rst_core_n, clk_core at the centre, then clk_cfg_out,
                 s_axi_aresetn and the AXI ports in interface order
south  M5        scan_clk, scan_en, test_mode, then scan_in and scan_out of
                 each chain in turn
=====  ========  ===========================================================

The eab_link pins face eab_top only. They stand on the west edge (rx_data,
rx_clk, rx_rst_n) and the east edge (lnk outputs, clk_core, scan_clk,
core_rst_n and the test ports), alternate between M4 and M6, and are
0.8 um long. The outer 0.4 um of each pin edge is a pin access strip that
the partition keeps free on M4 to M6 (Kalamazoo-EAB link partition
document, section Pins and abstract).

Clocks
------

Every clock enters at a pin except clk_cfg, which the block divides from
clk_core, and clk_cfg_out, which it forwards to the AXI master. The block
was timed with the uncertainties below, so the jitter of each clock that
you deliver must fit within its setup uncertainty.

=============  ===============  ==========  ===============  ==============================
Clock          Entry            Period      Uncertainty,     Notes
                                            setup / hold
=============  ===============  ==========  ===============  ==============================
clk_core       north, M5,       888.9 ps    27 / 8 ps        1.125 GHz, from the port PLL
               centre
rx_clk0..3     west, M4         1,204.7 ps  36 / 8 ps        830.08 MHz, recovered per plane,
                                                             +-100 ppm, asynchronous
clk_cfg        inside           1,777.8 ps  53 / 8 ps        clk_core divided by two
clk_cfg_out    north, M5        1,777.8 ps  53 / 8 ps        clk_cfg forwarded, output
scan_clk       south, M5        10 ns       300 / 8 ps       scan shift only
=============  ===============  ==========  ===============  ==============================

clk_core passes a root mux under its pin and an M7 trunk to the clock
cluster at the die's mid-height, which gates it for each partition, each
plane's deskew region and the merge. The block's own insertion, from the
clk_core pin to its latest register, is limited to 595 ps at SS. The
egress and credit budgets count from the mean arrival of clk_core at the
block's registers, so you need that arrival to align your own clock.

==============================================  ========  ========================
Figure                                          Limit     Routed
==============================================  ========  ========================
clk_core insertion, latest register, SS         595 ps    504.2 ps
clk_core mean register arrival, SS / TT / FF              448.0 / 334.2 / 268.6 ps
clk_core spread over the four partition pins    25 ps     17.9 ps (SS)
clk_cfg insertion, latest register, SS          714 ps    509.6 ps
clk_cfg_out delay from the clk_core pin, SS/FF            438.1 / 231.5 ps (4 fF)
rx_clkN insertion, SS                           350 ps    228.9 ps
==============================================  ========  ========================

The AXI4-Lite master must be clocked by clk_cfg_out, and it samples its
inputs and launches its outputs on the rising edge. clk_cfg keeps running
through a core reset, and its phase after one is known. Count as edge 1
the first rising clk_core edge at which rst_core_n is low. clk_cfg_out is
low after edge 3, rises at edge 4 and then toggles at every clk_core
edge. This holds for a reset whose pin falls while clk_core runs. At
power-up the divider starts in an unknown state, so the phase is known
only after the first such reset.

Resets
------

Each reset is asserted asynchronously at its pin and is sampled inside by
a two-flop synchronizer on its own clock, since the block's flops have no
asynchronous reset. The clock must run for the whole reset.

===============  ========  ====================  ==============================================
Reset            Clock     Minimum length        Clears
===============  ========  ====================  ==============================================
rst_core_n       clk_core  32 clk_core cycles    all clk_core logic: plane enables, release,
                                                 deskew pointers, merge, credit counter (to its
                                                 full count), error counters, the core side of
                                                 each elastic buffer. The SRAM contents are kept.
s_axi_aresetn    clk_cfg   8 clk_cfg cycles      the AXI4-Lite slave. Registers on clk_core are
                                                 kept.
rxN_rst_n        rx_clkN   16 rx_clkN cycles     the rx logic of partition N and, through a
                                                 synchronized request, the read side of its
                                                 elastic buffer
===============  ========  ====================  ==============================================

No port accepts a transfer while the logic behind it is in reset: the AXI
ready outputs are low, eg_valid is 0000 from the third clk_core edge after
rst_core_n falls, and eg_credit is ignored. Reset the packet buffer's
credit state with rst_core_n.

Interface budgets
-----------------

The budgets below are those of the functional SDC, which the sign-off
limits repeat. An input delay is the time after the reference edge by
which your logic must have settled the input at the pin (max), and before
which it must not change it (min). An output delay is the part of the
cycle that the block leaves to you from the pin to your register (max).
Its min of 0 means that the block only keeps an output from changing
before the reference edge, so the block's clock-to-output and your wire
must cover the hold of your register. The reference is the register
clock pin nearest the mean arrival of the clock at the block's registers,
which the hand-off SDC names, or the clock's edge at its pin where the
clock reaches no register of eab_top.

=============================  ======  ============================  =================  ==============
Ports                          Edge    Reference                     Delay, max / min   Driver, load
=============================  ======  ============================  =================  ==============
rxN_data[127:0]                west    rx_clkN at its pin            input 480 / 0 ps   BUFx4 (R)
eg_credit                      east    clk_core, mean arrival        input 445 / 0 ps   BUFx4 (R)
eg_data, eg_valid, eg_tag      east    clk_core, mean arrival        output 480 / 0 ps  10 fF
s_axi inputs                   north   clk_cfg_out at its pin        input 710 / 0 ps   BUFx4 (R)
s_axi outputs                  north   clk_cfg_out at its pin        output 710 / 0 ps  4 fF
clk_cfg_out                    north                                                    4 fF
s_axi_aresetn                  north   clk_cfg_out at its pin        input 710 / 0 ps   BUFx4 (R)
rst_core_n, rxN_rst_n          north,  asynchronous                                     BUFx4 (R)
                               west
scan_out[15:0]                 south   scan_clk (shift)              output 4,000 / 0   4 fF
scan_in, scan_en, test_mode    south   scan_clk (shift)              input 4,000 / 0    BUFx4 (R)
=============================  ======  ============================  =================  ==============

BUFx4 (R) is BUFx4_ASAP7_75t_R, the driver that the block assumes on every
input. Inside the block, each reset is bounded to one period of its clock
from the pin to its synchronizer, and its hold is not checked. In scan
shift every other port is timed against scan_clk with 40% of its period
(4,000 ps) outside, as tester data.

Note that the rx data are taken on the rx clock as it arrives at the pin,
while the partition captures them after its own insertion. Hold on these
ports therefore rests on the partition's input padding.

==================================================  ========================
Figure                                              Routed
==================================================  ========================
worst setup slack of the top, ports included, SS    +19.6 ps
worst hold slack of the top, ports included, FF     +2.8 ps
==================================================  ========================

Egress and credits
------------------

Each good cell leaves as one beat. eg_data carries the four cell words,
word i in eg_data[128*i+127:128*i], eg_valid has bit i set for each word
that carries data (0000 is no beat), and eg_tag is the cell's source
port. Beats of one slot group leave in sequence order, and slot groups
leave in slot and frame order, but a group's beats need not be in
consecutive cycles. There is no other flow control than the credits.

The block sends a beat only while its credit counter is above zero, and
each beat takes one credit. Each cycle in which eg_credit is high returns
one credit. The counter holds at most 32 credits and restarts at 32 after
rst_core_n. Your packet buffer must honour the following:

* Never return more credits than the beats received since the last core
  reset.
* Keep the credit loop shorter than 40 clk_core cycles (45 ns), or the
  block loses throughput.
* Do not withhold credits for more than eight clk_core cycles at a time,
  and return credits normally for at least 200 clk_core cycles (225 ns)
  between the end of one pause and the start of the next. The credits held
  back in a pause come back as a burst that circles the credit loop, and at
  full load 32 credits gain only about one beat a loop on the 31 that the
  loop carries, so the burst takes about four loops (180 cycles) to spread
  out. At the full skew of 300 ns between the planes, a longer pause or a
  second one that meets the burst overflows the earliest plane's deskew
  buffer. Its entries are dropped and counted in OVERFLOW, and the block
  aligns again on a later common frame.

At full load the block delivers at least 424.0 Gb/s, the specification's
goal, as long as the credits keep up.

Power
-----

The block has one supply domain, VDD and VSS. Reach the eab_top M7 straps
from your grid above M7. The straps run the height of the core in VDD and
VSS pairs, 0.5 um apart and 0.5 um clear of each side of every reserved
band (below). Inside, the top's M7 reaches each partition's M6 straps
directly, and the SRAMs take their supply on M4 from the M5 straps.

Each rail may lose 3% of its supply to static IR drop from the eab_top M7
pins to every cell. eab_top keeps 2.5% and eab_link 0.5%. Your grid's
drop to the M7 pins is not part of it. The IR analysis assumes the SRAM
powers below, since the kit's SRAM views carry none.

======================================  ====================================
Figure                                  Value
======================================  ====================================
fakeram7_128x64 (16 deskew banks)       4.0 mW each, assumed
fakeram7_256x32 (schedule)              2.0 mW, assumed
eab_link power, TT                      9.5 mW (sign-off's power corner)
eab_top power with four partitions      178.2 mW, TT
static IR drop in eab_link, VDD / VSS   0.21% / 0.22% (limit 0.5%)
static IR drop in eab_top, VDD / VSS    1.02% / 1.03% (limit 2.5%)
======================================  ====================================

Reserved M7 bands
-----------------

A third of the M7 tracks over eab_top is left to the chip's cross-port
buses, in ten vertical bands over the full die height (y = 0 to
222.48 um). The M7 tracks stand at x = 0.016 + 0.064 k um, 2,709 of them,
and each band holds 91 tracks (5.824 um), 910 tracks or 33.6% in all. The
block uses no layer above M7.

====  ====================  ====================
Band  Blockage x (um)       Tracks x (um)
====  ====================  ====================
0     7.984 to 13.808       8.016 to 13.776
1     25.328 to 31.152      25.360 to 31.120
2     42.672 to 48.496      42.704 to 48.464
3     60.016 to 65.840      60.048 to 65.808
4     77.360 to 83.184      77.392 to 83.152
5     94.704 to 100.528     94.736 to 100.496
6     111.984 to 117.808    112.016 to 117.776
7     129.328 to 135.152    129.360 to 135.120
8     146.672 to 152.496    146.704 to 152.464
9     164.016 to 169.840    164.048 to 169.808
====  ====================  ====================

The floorplan stage places the bands from the die width, which is frozen,
so these positions hold for the release. The eab_top LEF leaves each band
open on M7, 16 nm wider on each side than its blockage, so that a
minimum-width wire on a band's outer track keeps its spacing. It
obstructs the rest of M7 and all of M1 to M6.

Scan
----

The block has 16 mux-scan chains on scan_in[15:0] and scan_out[15:0]. Each
chain stays in one clock domain and needs no lockup latch. Every scan flop
has only an inverted output, so a chain inverts at every flop. The scan
check of release 1.2 gave these lengths, and every chain passed its flush.

==============  ==========================================  ======================
Chains          Flops                                       Length
==============  ==========================================  ======================
0, 2, 4, 6      rx_clk flops of u_link0 to u_link3          2,979 each
1, 3, 5, 7      clk_core flops of u_link0 to u_link3        193 each
8               ungated clk_core flops                      1,023
9 to 12         deskew region of plane 0 to 3               1,080 each
13, 14          merge and egress, south and north half      1,833 each
15              clk_cfg flops                               100
==============  ==========================================  ======================

In shift the tester holds the ports as follows.

==============================  ============================================================
Port                            Shift
==============================  ============================================================
test_mode                       1. Every clock mux selects scan_clk and every clock gate is
                                open.
scan_en                         1. Every scan flop takes its scan input.
clk_core, rx_clk0..3            0
scan_clk                        shift clock, at most 100 MHz
scan_in[15:0], scan_out[15:0]   chain data, with 4,000 ps of each period outside the block
rx0_rst_n..rx3_rst_n            free. Each reaches only the D pin of a scan flop, which shift
                                ignores, so their hold is not checked.
other inputs                    free, timed as tester data
==============================  ============================================================

The root mux puts scan_clk on the clk_core trunk, so it reaches the
partitions through their open regional gates. Each partition takes its
clk_core pin from its own clk_core branch, and its scan_clk pin from the
same branch through the scan clock gate, so the scan_clk pin lags the
clk_core pin by the gate, 45 to 53 ps at SS and 22 to 26 ps at FF on the
placed top. The partition's shift constraints give the scan_clk pin a
clock of its own, scan_clk_pin, with scan_clk's waveform and that lag as
source latency (20 ps early, 55 ps late). clk_cfg_out forwards scan_clk in shift. In
functional mode hold test_mode and scan_en at 0. scan_clk may then be held
at 0, and each scan_out is 0.

Note that only shift is constrained. The block defines no capture mode.

Estimates
---------

The kit's SRAMs (fakeram7_128x64 and fakeram7_256x32) have a typical view
only, with no layout. Every view of eab_top that times through an SRAM
therefore rests on the typical model, which the SDC derates by 10% each
way instead of 5%. Treat these as estimates:

* the SS and FF Liberty of eab_top (the TT Liberty is at the SRAMs' own
  corner)
* the routed timing and clock figures of eab_top at SS and FF
* the IR drop and power of eab_top, which use the assumed SRAM powers

The Liberty views of both levels carry no derate, since
``write_timing_model`` sets the SDC's derates aside. Apply your own
on-chip variation derates to them, and on eab_top's SS and FF views allow
for the SRAMs' extra 5%.

The GDS of eab_top holds the SRAMs as empty cells, so you must merge the
SRAM layout of your library. The eab_link views hold no SRAM.

Hand-off views
--------------

``make handoff`` writes every view below from the final database of each
level, into ``build/handoff/eab_top/`` and ``build/handoff/eab_link/``.
``build/handoff/MANIFEST.txt`` gives each file's size and SHA-1, the
database that it came from and the commit. LEVEL stands for eab_top or
eab_link.

==========================================  ==============================================================
File                                        Use
==========================================  ==============================================================
``LEVEL.gds``                               layout, eab_top with the four partitions merged
``LEVEL.lef``                               abstract with pins and obstructions on M1 to M6 (below), in
                                            eab_top also on M7 outside the reserved bands
``LEVEL_slow.lib``, ``_typical.lib``,       timing at SS, TT and FF. eab_top's hold functional arcs only,
``_fast.lib``                               with the AXI ports timed against clk_cfg_out (below).
``LEVEL.v``                                 routed netlist, filler and tap cells included. eab_top
                                            instances eab_link, whose netlist is ``eab_link.v``.
``LEVEL_pg.v``                              routed netlist with the supply pins, for LVS
``LEVEL.spef``                              parasitics for SS, TT and FF, from the kit's one set of
                                            extraction rules. Read the partition's under each u_linkN.
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``     clocks, budgets and exceptions of each mode, with the
                                            budgets resolved to named register clock pins
==========================================  ==============================================================

Each abstract blocks M1 to M6 whole except the outer 0.4 um of every
edge with pins on M4 to M6, where the pins stand. In eab_link this strip
holds nothing but the pins. In eab_top it also holds the top's own wires,
vias and straps, which the abstract obstructs shape by shape, so your
router reaches each pin from the die edge or by a via over it. No signal
pin of either abstract overlaps an obstruction of its layer.

The eab_top Liberty relates the AXI ports to the clk_cfg_out pin, and
clk_cfg_out to clk_core by a rising-edge arc, since both edges of
clk_cfg_out follow a rising edge of clk_core. To time the AXI ports with
it, define clk_cfg_out on the pin as a clock divided from clk_core, for
example:

.. code-block:: tcl

   create_generated_clock -name clk_cfg_out -source [get_pins u_eab/clk_core] \
       -divide_by 2 [get_pins u_eab/clk_cfg_out]

OpenSTA reads each AXI arc with warning STA-1212 (timing group from
output port) and keeps it.

The hand-off step takes each AXI arc from the timing of the routed block
as your parent sees it, counted from the clk_cfg_out edge at the pin. The
arcs assume a BUFx4 (R) on every AXI input, the SDC's 4 fF on clk_cfg_out
and on the AXI outputs, an ideal edge at clk_core, and no derate or
uncertainty. s_axi_aresetn carries the setup of its synchronizer and no
hold arc. Another load on clk_cfg_out moves the edge at the pin by about
2.7 ps per fF at SS and 1.2 ps per fF at FF, and the AXI arcs do not
follow it.

An output has one clock-to-output table, which carries the late path, so
your parent takes the late path where it times hold as well. The view's
hold slack on the AXI outputs is therefore optimistic by the spread between
the block's early and late paths. Keep the margin in the table below on
the hold of the registers that take the AXI outputs, or time the AXI
interface with the handed-off SDC or flat.

``make handoff-lib-check`` compares the views with the routed block. It
places eab_top from its SS and FF Liberty in a parent netlist, defines the
clocks as above and applies the drivers, loads and AXI budgets of the
hand-off SDC. It times the same ports on the handed-off netlist with its
SPEF and the partition views of the corner, under the same constraints,
and compares the slacks port by port for each data edge. The check fails
if the view is more than 3 ps optimistic (17 ps on the output hold) or
more than 20 ps pessimistic, if the clk_cfg_out arc is more than 3 ps off
the routed block's late edge, if a port that the routed block times has no
arc in the view or the reverse, or if a file cannot be read. It writes its
table to ``build/handoff/lib_check/report.txt``.

The table gives the view's slack less the routed block's over every AXI
port, in ps, so a positive figure is optimistic. It covers release 1.1's
views as handed off and the views that the present hand-off step writes
from release 1.1's final databases. Both pass the check. Release 1.2's
views, written by the present step, read within -0.2 and +0.4 ps of its
routed top on every check but output hold, which is up to 14.6 ps
optimistic at SS and 7.1 ps at FF.

==============  ===============  ===============  ==============  ==============
Slack           SS, handed off   SS, present      FF, handed off  FF, present
==============  ===============  ===============  ==============  ==============
input setup     -14.4 to -11.6   +0.1 to +0.7     -6.6 to -5.5    0.0 to +0.8
input hold      -5.0 to -2.2     -0.4 to +0.2     -1.9 to -0.8    -0.6 to +0.1
output setup    +1.7 to +2.0     0.0              +0.8 to +1.1    0.0
output hold     +8.9 to +13.4    +10.9 to +15.2   +4.4 to +6.6    +5.5 to +7.4
==============  ===============  ===============  ==============  ==============

Release 1.1's views as handed off shift the model writer's arcs to the pin
instead. The model writer launches each input at an ideal edge, so those
arcs miss the credit for the clock path that the AXI master shares with
the block's AXI registers, and their input setup is pessimistic. In both
sets, the clk_cfg_out arc reads 468.9 ps at SS and 247.7 ps at FF with 4
fF, 0.4 ps under the routed block's late edge at the pin. The routed
block's early edge comes 20.7 ps (SS) and 9.5 ps (FF) before its late one,
which the arc's one table cannot carry.
