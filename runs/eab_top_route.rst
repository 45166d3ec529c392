eab_top routing
===============

The first routes of the top stopped in pin access and then in global
routing. Both causes were found on the placement of commit e26f2e0 and
fixed in the floorplan, the partition and the global-route stage; the
route of commit 17da0fb (run L) then went through. Every figure rests on
the partition abstract and the typical-only SRAM views, so it is an
estimate.

Pin access
----------

``pin_access`` stopped on one pin of each of two macros:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_schedule.u_sram.u_macro/rd_out[0] (fakeram7_256x32).
   [ERROR DRT-0073] No access point for u_link0/core_rst_n (eab_link).

The router reports only the first failing pin of each macro class, in the
order of the LEF, so these were trials in scratch copies of the placed
database and of the abstract, each read back through the floorplan:

===================================================  ==============================================
Trial                                                core_rst_n
===================================================  ==============================================
partition moved by one pin pitch (0.192 um)          fails
obstruction cut one pitch round every pin            fails
every obstruction and the power grid removed          fails
M4 pins narrowed to 0.024 um, on their tracks         fails
core_rst_n swapped with lnk_first or scan_clk         fails, at its new place
lnk_first moved ahead of core_rst_n in the LEF        lnk_first fails instead
M5 obstruction removed from the abstract              passes
===================================================  ==============================================

The router reaches a partition pin only with a via up from it (M4 to M5,
M6 to M7), never along the pin's own layer, and the abstract covered M5
over every M4 pin. The partition now keeps the outer 0.4 um of each pin
edge free on M4 to M6 and its pins are 0.8 um long; the abstract opens
that strip and writes each pin as its outer part (eab_link routing
record). The SRAM views, whose obstructions stop at M4, are reached the
same way, by a via to M5 inside the macro's outline. Turned on its side,
the schedule SRAM has every pin on its south edge, and ``rd_out[0]`` sits
24 nm from the end of one of the macro's own M4 VSS rails, so no via fits
on it. Moving the macro clear of the east edge's M5 straps, or onto the M4
and M5 tracks, changed nothing. The SRAM now stands upright and mirrored at
the north end of the merge strip (eab_top placement record, run L).

Global route
------------

With every clock net that drives no register on M6 and M7, the upper
levels of the leaf trees filled M7 (3,658 of 10,117 overflows before the
extra iterations on the run J placement). The stage now keeps the clock
layers, and the wide rule, to the nets with the trunk's rule
(``clock_trunk``) and routes the leaf trees as signals. Its first run on
run L still did not converge: after 50 extra iterations the router took
the rule off congested clock nets one at a time and started again, and
three rounds took 25 minutes. It had put the tree builder's own
double-spaced rule on the leaf trees' roots at up to 200 tracks in a tile
of 21:

.. code-block:: text

   violation type: Vertical congestion
   	srcs: net:clknet_0_clk_north_tap_net4460
   	comment: capacity:21 usage:200 overflow:179

With 15 extra iterations a round the route reached no overflow, but the
incremental route after timing repair then stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage now also drops the tree builder's rule from the 67 leaf roots
that carry it. It then converged in one round of 15 iterations (97 in
all, 7.6 minutes on eight threads), after the router had taken the trunk
rule off six nets: five of the eight partition branch nets (both stages
of planes 1 and 2, and the second of plane 0) and ``clk_free``. The trunk nets from the
root to the cluster keep it.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              436791        139097           31.85%             0 /  0 /  0
   M3              594194        239209           40.26%             0 /  0 /  0
   M4              455865         82928           18.19%             0 /  0 /  0
   M5              504779        135010           26.75%             0 /  0 /  0
   M6              378752         73750           19.47%             0 /  0 /  0
   M7              218502         25943           11.87%             0 /  0 /  0
   Total          2588883        695937           26.88%             0 /  0 /  0

On the global routes the slow corner read -201.7 ps of setup and -17.5 ps
of hold. Repair added 64 buffers for slew, 11 for setup and 31 for hold,
and left +20.1 ps of setup and +13.3 ps of hold at the slow corner.
Fast-corner hold is not read in this stage.

Detailed route and finish
-------------------------

Detailed routing took 47 minutes on eight threads (peak 18.9 GB). The
violations fell from 14,386 after the first pass to 2,023, 1,420 and 59,
and stopped at 8 from the fourth pass to the last:

.. code-block:: text

   detail_route: 0 antenna violations
   detail_route: 8 router violations

All 8 are M4 spacing where the two banks of a column abut, one for each
column of each plane (x = 114.56 or 132.59 um, at the banks' common edge).
The wire to the upper bank's ``rd_out[0]``, 48 nm above the bank's lower
edge, runs 12 nm from the lower bank. Sign-off finds the same 8 markers.
The banks need a gap between them, which the floorplan does not yet give.

The GDS merges the routed partition and the kit's cells by name. The SRAMs
have no layout in the kit and are written as empty cells at their LEF
outlines (``GDS_ALLOW_EMPTY``); sign-off takes them as black boxes.

Sign-off
--------

The full run (``signoff run signoff/eab_top.toml``) on the routed top
passes 22 checks, LVS, equivalence, the levels check against the
partition's own run, power (176.2 mW) and the bench among them. Its first
pass also failed structure and crossings on entries missing from the
configuration (the byte offset of AXI addresses, the low bit of the
response codes, the partition's lock outputs), which were added. The
checks that miss, each in the pending list with its figure:

================  ==============================================================
Check             Miss
================  ==============================================================
slack             hold in func, -87.6 ps on rx data at the partition pins against
                  the views (flat timing meets it at the slow corner, +6.8 ps);
                  hold in shift, -300.5 ps, and clk_cfg_out output hold in shift,
                  -272.4 ps; setup meets everywhere (+7.1 ps worst)
clocks            clock slew 156.2 ps at TT on 16 release clock pins (limit 60 ps)
electrical        scan_clk unbuffered over the die height (1.75 ns at the root
                  muxes); 25 test ports with no buffer
constrained       the partition chains' scan_out[0] to [7] untimed in shift
routing           the 8 bank-abutment spacing markers above
drc               250 M6.W.3 markers: the top's M6 pins are 0.064 um, an even
                  multiple of M6's minimum width, which the deck forbids
ir                7.39% static drop on VSS at the north edge (limit 2%)
================  ==============================================================

The project's own checks on the routed top: the scan flush passes on all
16 chains (21,797 flops with the partitions'), the four-state reset check
passes on the netlist, and the targets check meets everything except the
block-wide clk_core skew (211.4 ps, 144.6 ps on late arrivals) and the IR
drop. Flat timing across the top and partition netlists meets setup
(+7.1 ps) and func hold at the slow corner (+6.8 ps), and misses func hold
at the fast corner (-23.7 ps, u_axi.access_address, clk_cfg) and shift
hold inside the partitions (-789.8 ps, from rx_clk registers to the
clk_core synchronizers). The partition's own run meets those paths; at the
top its two clock pins are reached by different paths in shift, and the
cause is not analysed yet.
