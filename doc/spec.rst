Kalamazoo-EAB specification
===========================

Kalamazoo-EAB is the egress deskew and reassembly buffer of one 400G fabric
port. It receives one 106.25 Gb/s link from each of four switch planes,
removes the skew between the planes, checks every cell against the slot
schedule and delivers the cell stream to the packet buffer on a 512-bit bus
under credit flow control. It is built in ASAP7 for 1.125 GHz at the slow
corner (SS, 0.63 V, 100 C, 5% OCV), with hold also met at FF.

What you see at the ports and registers is given in the Kalamazoo-EAB
interface document. This document gives the structure, the clocking, the
floorplan and the sizes and margins behind them.

Levels
------

=========  ========================  =============  ==================  =======================================
Level      Module                    Planned cells  Synthesized cells   Macros
=========  ========================  =============  ==================  =======================================
eab_top    eab_top                   17,000 own     35,681 own          16 fakeram7_128x64, 1 fakeram7_256x32
eab_link   eab_link, u_link0..3      20,000 each    12,658 each         none
=========  ========================  =============  ==================  =======================================

The planned sizes were estimates, and the synthesized ones replace them.
The partition is set to ELASTIC_DEPTH = 14, the largest allowed depth and
the nearest to 20,000 cells, and stays 37% below the plan. The top holds
9,103 flops against the 5,200 of the plan, most of them in the merge's slot
buffer (2,048 bits), which full throughput with a 40-cycle credit loop
needs. Neither level is padded or cut to reach its plan.

The link partition is hardened once and placed four times, all in R0. The
flow is OpenROAD-flow-scripts through synthesis, then the project's own Tcl
stages: floorplan, scan swap, power grid, placement, scan stitch, clock
tree, routing, ECO and finish, each saving a database.

Data flow
---------

Each partition captures its plane's 128-bit PCS words on the recovered
clock, finds the marker at one of 16 byte offsets, locks, rotates the
words into frame alignment, descrambles the cell words, delineates cells
and checks their headers. A flop elastic buffer then carries marker and
cell words into clk_core and drops idle words.

At the top, each plane's deskew block packs two words into a 256-bit entry
and writes it to four 128x64 SRAMs, which hold 128 entries (308 ns at the
link rate). Release starts all planes' reads on one frame boundary and
keeps them in lockstep. The merge reads each slot's two entries from every
member plane, reads the slot's schedule entry, checks each cell's HEC,
source and sequence, and sends the good cells in sequence order as 512-bit
beats while credits remain.

Link partition
--------------

======  ================  ==========  ===================================================
Stage   Unit              Clock       Work
======  ================  ==========  ===================================================
R0      link_capture      rx_clk      input register beside the pins, previous word kept
R1, R2  link_marker       rx_clk      64-bit pattern compare at 16 byte offsets
R3      link_lock         rx_clk      hunt, verify and locked states
R3, R4  link_align        rx_clk      byte rotator, two 4:1 stages
R5      link_descrambler  rx_clk      x^58 + x^39 + 1, three taps a bit
R6      link_delineator   rx_clk      word, cell and slot counters, header CRC, tags
R7, C0  link_elastic      both        flop elastic buffer, Gray pointers
C0      link_status       clk_core    event pulses for the counters at the top
======  ================  ==========  ===================================================

The details are in the Kalamazoo-EAB link partition document.

Top
---

=============  =========  ===============================================================
Unit           Instances  Work
=============  =========  ===============================================================
eab_deskew     4          packer, two-entry write staging, four SRAM banks, marker write
eab_release    1          alignment, lockstep reads, joining and leaving, overflow
eab_schedule   1          256x32 schedule SRAM, merge and AXI access
eab_merge      1          HEC, source and sequence checks, order, resynchronization
eab_egress     1          output registers, credit counter, credit input register
eab_axi        1          AXI4-Lite slave on clk_cfg
eab_regs       1          control, status, counters, schedule window
eab_planes     1          lock synchronizers, stopped-link watchdog, enable sequence
eab_clocks     1          clock muxes, clk_cfg divider, nine regional gates, reset sync
=============  =========  ===============================================================

The details are in the Kalamazoo-EAB datapath and control documents.

Clocking
--------

=========  ==========  =====================  ===============  ============================
Clock      Period      Setup / hold uncert.   Insertion limit  Skew limit
=========  ==========  =====================  ===============  ============================
clk_core   0.8889 ns   27 / 8 ps              595 ps           100 ps block, 80 ps partition,
                                                               25 ps over the 4 partition pins
rx_clkN    1.2047 ns   36 / 8 ps              350 ps           80 ps
clk_cfg    1.7778 ns   53 / 8 ps              714 ps
scan_clk   10 ns       300 / 8 ps
=========  ==========  =====================  ===============  ============================

clk_core enters a root mux (clk_core or scan_clk) at its north pin and runs
on an M7 trunk to the clock cluster at the die's mid-height, east of the
partition column. The cluster holds the nine regional gates: one for each
partition, one for each plane's deskew region and one for the merge and
egress. Each gate's enable register sits beside the gate and is clocked
from a tap balanced to its region's leaves, so the logic that feeds it from
leaf flops has a full cycle and the register-to-gate wire has about 600 ps.
A gate is open while its region is in reset, while its plane is enabled,
and in shift mode. Release, schedule control, counters, credit logic, the
enable registers and the synchronizers are on the ungated clock.

clk_cfg is clk_core divided by two in eab_clocks. The generated clock is
defined on the clock buffer after the divider flop. Paths between clk_cfg
and clk_core are timed both ways in one clk_core period. clk_cfg_out is
clk_cfg forwarded to the north edge for the AXI master.

Modes
-----

=======  ==========================================  ============================
Mode     Clocks                                      Case analysis
=======  ==========================================  ============================
func     clk_core, rx_clk0..3, clk_cfg, clk_cfg_out  test_mode = 0, scan_en = 0
shift    scan_clk through every clock mux            test_mode = 1, scan_en = 1
=======  ==========================================  ============================

Scan uses mux-scan flops (SDFH), swapped in after the floorplan and
stitched by location after global placement. Each chain stays in one clock
domain. Each partition has two chains (rx_clk and clk_core flops) and the
top has eight, which gives 16 chains at the top-level ports.

=================  ====================================
Top-level ports    Chains
=================  ====================================
scan_in[1:0]       u_link0, rx_clk then clk_core flops
scan_in[3:2]       u_link1
scan_in[5:4]       u_link2
scan_in[7:6]       u_link3
scan_in[15:8]      top flops
=================  ====================================

Sizes and margins
-----------------

Frame and throughput
~~~~~~~~~~~~~~~~~~~~

A frame is 1,025 words, or 1,025 x 1.2047 ns = 1.2348 us at the nominal
link rate. With every slot full the four planes carry
4 x 830.08 MHz x 1,024/1,025 / 4 = 829.3 M cells/s, a beat on 73.7% of
clk_core cycles, or 829.3 M x 512 bits = 424.6 Gb/s. At the fabric frame
rate, 250 ppm lower, the offered load is 424.5 Gb/s, against the goal of
at least 424.0 Gb/s on the workload's egress_gbps.

The fabric rate leaves each link 1,025 x 250 ppm = 0.256 idle words a
frame at nominal rate, and 0.15 to 0.36 at +-100 ppm. Lock accepts up to
four idle words before a marker, well above that.

Deskew buffer
~~~~~~~~~~~~~

A plane's buffer holds 128 entries of two words, 256 words, or
256 x 1.2047 ns = 308.4 ns. The usable skew is 125 entries (250 words,
301 ns, stated as 300 ns). Of the three entries left, the release loop and
the entry being read take about one and a half, and the rest covers a
credit pause of about eight clk_core cycles at maximum skew, since the
earliest plane writes 0.37 entries a cycle. The 300 ns limits are counted
as 337 clk_core cycles (299.6 ns).

Each SRAM port serves one access a cycle with reads first. A plane writes
an entry every 2 x 1.2047 / 0.8889 = 2.71 core cycles, 0.37 of the port,
and release reads at most every other cycle, 0.37 of the port on average,
so a staged write waits at most one cycle and two staging entries are
enough.

Release latency
~~~~~~~~~~~~~~~

=====  ==========================================================
Cycle  Event
=====  ==========================================================
0      the last plane's marker write (its frame's first entry)
1      release decision registered
2      read command registered beside each plane's macros, SRAM read
3      read data registered
=====  ==========================================================

That is within the five cycles allowed, and the first read on the last
plane always follows its write by two cycles.

Elastic buffer
~~~~~~~~~~~~~~

The read side runs at clk_core, 1.355 times faster than any link, so it
reads whenever the synchronized write pointer differs from its read
pointer. The write pointer reaches the read side after two clk_core
synchronizer stages and a write-side register, about four clk_core cycles,
during which up to three words are written. ELASTIC_DEPTH sets the number
of entries. Any even value from 8 to 14 covers that latency with margin,
and it is the partition's sizing parameter. It was planned at 12 and is set
to 14 (12,658 cells, against 11,661 at 12).

Credits
~~~~~~~

The credit counter holds 32 credits. At 0.737 beats a cycle, 32 credits
cover a credit loop of 43 cycles, so a loop of up to 40 clk_core cycles
(45 ns) keeps full throughput.

Resets
~~~~~~

=============  ======================  =========================================================
Reset          Minimum length          Reason
=============  ======================  =========================================================
rst_core_n     32 clk_core cycles      synchronizer (2), gate enable registers (1), the partition
                                       core reset, and the elastic clear request and its return
                                       through two rx_clk synchronizers (about 8 core cycles)
s_axi_aresetn  8 clk_cfg cycles        synchronizer (2) and the slave's handshake registers
rxN_rst_n      16 rx_clk cycles        synchronizer (2), the rx pipeline R0 to R7 (8), and the
                                       clear request to the read side
=============  ======================  =========================================================

Static IR drop
~~~~~~~~~~~~~~

Each rail may lose 3% of its supply to static IR drop. The partition keeps
0.5% of it and the top 2.5%. The partition draws its current through its
own M6 grid from the top's M7 straps, which carry the current of the whole
die, so the top takes the larger share. The partition's routed layout of
run 4 measured 0.28% before the split was fixed, within its share.

Floorplan
---------

The first floorplan follows the data flow from west to east and is drawn
from estimates. The outline is fixed at RTL freeze from 58% utilization in
the partition and 52% at the top. Utilization counts standard cells with
scan flops plus macros over the core area, and at the top over the core
less the partition footprints.

============  ==============================================================
Region        First estimate
============  ==============================================================
eab_link      about 2,700 um2 of cells, 4,600 um2 at 58%, 110 x 42 um
top           5,200 scan flops at 0.3645 um2 (1,895 um2) and 11,800 other cells
              at 0.08 um2 (944 um2), 2,840 um2 of cells, and 6,129 um2 of macros
              (16 x 16.72 x 21.60 plus 8.36 x 42.00), 17,250 um2 at 52%
die           about 167 x 222 um (37,074 um2)
============  ==============================================================

Across the die from the west: 2 um for the rx pins, 110 um of partition,
5 um of channel, 41.4 um of deskew block (two macro columns and an 8 um
shared channel) and an 8.6 um merge strip. Down the die: a 12 um north
strip, four 42 um partitions with 12 um channels and a 6 um south strip.
The die less four partitions leaves 37,074 - 18,480 = 18,594 um2 for the
top, 48% with these estimates. The figures measured at each synthesis and
placement are in the run records.

Synthesis replaced these estimates, and the outline is now fixed from the
frozen RTL (below).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen (README, section RTL freeze), and the outline of each
level follows from its synthesized netlist with scan flops. The areas are
those that the floorplan stage of each level reports.

The partition keeps its height, which the column of four partitions with
12 um channels fixes, and takes its width from 58%. Its core stops 1.08 um
short of the east and west edges and 0.54 um short of the north and south
edges.

.. code-block:: text

   cells with scan flops   12,658 cells, 3,172 flops      2,087.2 um2
   core at 58%             2,087.2 / 0.58               = 3,598.6 um2
   core height             42.12 - 2 x 0.54             = 41.04 um
   core width              3,598.6 / 41.04              = 87.686 um,
                           rounded up to whole sites    = 87.696 um
   die width               87.696 + 2 x 1.08            = 89.856 um
   outline                 89.856 x 42.12 um, 58.0% (2,087.2 / 3,599.0)

The top keeps its height, which the partition column fixes, and takes its
width from 52% over the core less the four partition footprints. Its core
stops two sites (0.108 um) short of the east and west edges and a row
(0.27 um) short of the north and south edges.

.. code-block:: text

   cells with scan flops   35,792 cells, 9,109 flops      5,979.1 um2
   SRAMs                   16 x 16.72 x 21.6 + 8.36 x 42  6,129.6 um2
   partitions              4 x 89.856 x 42.12            15,138.9 um2
   core at 52%             (5,979.1 + 6,129.6) / 0.52
                           + 15,138.9                   = 38,424.9 um2
   core height             222.48 - 2 x 0.27            = 221.94 um
   core width              38,424.9 / 221.94            = 173.132 um
   die width               173.132 + 2 x 0.108          = 173.348 um,
                           rounded up to whole sites    = 173.394 um
   outline                 173.394 x 222.48 um, 52.0%
                           (12,108.7 / (173.178 x 221.94 - 15,138.9))

Against the floorplan before freeze (173.718 um wide, 51.8%), the merge
strip is 0.324 um narrower. The Kalamazoo-EAB floorplan document gives the
regions that make up these widths.

The partitions sit in a column flush with the west edge, u_link0 at the
north, with 12 um plain channels between them. East of each partition is
its plane's deskew block: two columns of two macros, the west column
mirrored (MY) so that both columns' pins face a shared logic channel. The
merge, egress and credit registers fill a strip on the east edge, with the
egress pins in bit order. Release and the clock cluster sit between the
plane 1 and plane 2 blocks. The schedule SRAM stands upright at the north
end of the merge strip, with its pins facing the merge. Partitions route
on M1 to M6 with pins on M4 and M6, and keep the outer 0.4 um of each pin
edge free on M4 to M6 for the top's access to the pins. The top routes on M1 to M7, with a third of
the M7 tracks reserved in evenly spaced vertical bands for the chip's
cross-port buses. The merge's vertical buses use M5 and M3 over the
macros. The details are in the Kalamazoo-EAB floorplan document.

Changes from the plan
---------------------

The plan was reviewed twice. The first review's fixes (R1 to R12) are in
the plan. The second review's cases changed the design as below, and the
Kalamazoo-EAB design review document gives each case.

================================================  ==================================================
Change                                            Reason
================================================  ==================================================
lnk_locked leaves the partition from an rx_clk    The partition's clk_core is gated while its plane
flop and is synchronized at the top on the        is disabled, which froze the plan's lock
ungated clk_core                                  synchronizer inside the partition.
A plane that delivers no word for 128 clk_core    A stopped recovered clock keeps the lock flops
cycles is taken as unlocked                       set, and its synchronous rx reset cannot clear them.
Every alignment ends 300 ns after the first       One locked but late plane stopped the other three
marker write, with or without late planes         for good.
A joining plane is awaited only at frames after   A plane enabled just after its marker was left out
its first recorded marker, and is tried again     for good.
at later frames
The first frame after each alignment reloads      After a realignment or a core reset, stale
each slot's base sequence from its cells          schedule values failed the sequence check for good.
Idle and marker words are unscrambled and hold    The plan left open whether idle words advance
the scrambler state                               the scrambler.
================================================  ==================================================
