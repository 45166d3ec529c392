Kalamazoo-EAB sign-off checks
=============================

Kalamazoo-EAB is signed off when ``signoff run`` ends with SIGNOFF PASS on
eab_link and on eab_top, and the project's own checks below pass on the
final databases of both levels. The installed command judges function,
equivalence, crossings, timing per level, electrical rules, the power grid,
IR drop, DRC and LVS. The project's checks cover what it leaves out: the
scan chains, unknown values after reset, flat timing across the partition
boundary, and the clock, floorplan and cell targets of the specification.
The scripts are in ``signoff/checks/`` and write their work under
``build/checks/``.

Running the checks
------------------

Run every command from the repository root.

================================  ==================================================================
Target                            What it runs
================================  ==================================================================
make checks-scan-link             scan shift simulation of the partition's final netlist
make checks-scan-top              scan shift simulation of the top with its four partitions
make checks-reset-link            four-state reset simulation of the partition's RTL
make checks-reset-link-netlist    the same on the partition's final netlist
make checks-reset-top             four-state reset simulation of the top's RTL
make checks-reset-top-netlist     the same on the top's final netlist
make checks-targets-link          the targets on the partition's final database
make checks-targets-top           the targets on the top's latest database, with the partition's
                                  figures from its present final database
make checks-flat-link             flat timing of the partition alone (a smoke run of the script)
make checks-flat                  flat timing of the top with the partition under u_link0 to u_link3
make checks                       all of the above, each run even when another fails
make checks-test                  each check on its bad input, which must fail
make signoff                      every level rebuilt to GDS, both sign-off runs and ``make checks``
================================  ==================================================================

A check that cannot run fails. A missing netlist or database, a crash, a
time-out or a log line that the script cannot read is never a pass. Each
script prints its progress and ends with a line that starts with
``PASS`` or ``FAIL``.

``make signoff`` takes several hours and does not run in CI. It builds
``link-final``, ``link-abstract``, ``top-place`` and ``top-final`` in that
order, and stops with a message if make has no ``top-final`` target. It
then runs ``signoff run`` on ``signoff/eab_link.toml`` and
``signoff/eab_top.toml`` and all the checks. It fails unless both sign-off
runs end in SIGNOFF PASS and every check passes, since a run that ends in
SIGNOFF OPEN exits with status 0.
Only this target passes ``CHECKS_PENDING=signoff/pending``, which lets each
check rewrite its own rows in the pending list. You can give the same
setting to any other check target.

Scan shift simulation
---------------------

``scan_flush.py`` reads the final netlist of a level, with the partition's
netlist for the top, and traces every chain back from its ``scan_out``
port to its ``scan_in`` port. Buffers pass the chain, inverters and scan
flops invert it (SDFH has only QN), the AND gate at the chain output
passes it while test_mode is 1, and a partition is entered at its
``scan_out`` pin and left at its ``scan_in`` pin. The trace fails on a
missing port, an undriven net, any other cell on the chain, or a chain
that ends at the wrong ``scan_in``. It gives the length and the polarity
of each chain.

Icarus then simulates the netlist in shift mode, with test_mode and
scan_en at 1 and scan_clk at 10 ns. The partition also takes scan_clk on
clk_core, as the top drives it in shift. At the top, clk_core is held low
and the root mux passes scan_clk. Every ``scan_in`` bit is driven with
``0011`` repeated, shifted by one bit for each chain index, for 40 cycles
more than the longest chain. Every chain must show X until exactly its
traced length, because the flops start unknown, and the pattern at its
output from then on. Any X, Z or wrong bit fails the chain.

The cells come from the platform's Verilog models in
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The kit ships RVT models
only, so each module is copied under its LVT and SLVT names. Flop and latch
outputs get 10 ps of delay, because in a zero-delay simulation a flop
behind a deeper branch of the clock tree would see its neighbour's new
value on the same edge. Filler and tap cells are left out of the
simulated copy.

Reset check
-----------

``reset_x.py`` compiles a small testbench with the RTL of a level (the
files of ``designs/NAME.json``) or with its final netlist, and runs it in
Icarus with four-state values. The kit cells that the RTL instantiates
(ICGx2, INVx2, AO22x2 and BUFx4) and the netlist's cells come from the
platform's models as above, and the SRAMs from ``rtl/macros``.

Every other input is held at 0, except s_axi_bready and s_axi_rready at
1. clk_core runs at 888 ps and the rx clocks at 1,204 ps, the top's four
from one source. All resets are asserted from the start and released
together after 48 clk_core cycles, which is longer than each reset's
minimum length. From clk_core cycle 33, when every reset has been asserted
for at least its minimum length, to 400 cycles after the release, every
control output is sampled on each falling edge of clk_core. A sample that
is X or Z in any bit fails the check.

=========  ==========================================================================
Level      Control outputs
=========  ==========================================================================
eab_link   lnk_valid, lnk_marker, lnk_first, lnk_event, lnk_locked, scan_out
eab_top    eg_valid, eg_tag, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
           s_axi_arready, s_axi_rvalid, s_axi_rresp, clk_cfg_out, scan_out
=========  ==========================================================================

The data outputs (lnk_data, eg_data, s_axi_rdata) are not checked, since
their valid signals qualify them.

Targets
-------

``targets.py`` measures each target of the specification that sign-off
does not, on the final database of a level with its extracted
parasitics. For the top it takes the latest database that exists under
``build/eab_top_be`` (or the placed top), says which, and uses placement
parasitics if that database is not final. A target measured on a database
that is not final is listed as open even when it is met. The clock figures
come from one OpenROAD session for each corner (slow, typical, fast) in
functional mode, with propagated clocks, 5% OCV and the SDC as written.
The layout figures come from one OpenROAD Python session.

=====================================  ==============  ================================================
Target                                 Limit           Measured as
=====================================  ==============  ================================================
clk_core insertion                     595 ps          latest register clock pin, partition flops as the
                                                       top's arrival at the partition pin plus the
                                                       partition's own insertion, slow corner
clk_core skew, in a partition          80 ps           latest late arrival less earliest early arrival
                                                       over the partition's own registers
clk_core spread over partition pins    25 ps           late arrivals at the four clk_core pins, every
                                                       corner
rx_clk insertion and skew              350 ps, 80 ps   as for clk_core, from the rx_clkN port
clk_cfg insertion                      714 ps          latest clk_cfg register, from the clk_core port
clk_core flops behind a gate           85% at least    registers whose clock traces back through
                                                       buffers and inverters to an ICG, partition flops
                                                       counted with their pin
gate enables                           0 ps at least   worst setup slack at every ICG's ENA, every
                                                       corner, and the check must capture exactly one
                                                       period after launch
SLVT share                             25% at most     SLVT cells over all logic cells of the level, and
                                                       at the top over the block with four partitions
utilization                            58%, 52%        cell area with scan flops plus SRAM area over
                                                       the core (at the top, less the partitions), on
                                                       the scan-swap database of the floorplan, within
                                                       one point, with the same core as the final
plain channels                         12 um at most   gaps between the partitions, with no logic cell
                                                       in them
M7 left to the cross-port buses        one third       M7 tracks that no wire, strap or pin touches
                                                       anywhere on the die
static IR drop                         0.5%, 2.5%      ``ir_drop_pct`` of a sign-off report whose
                                                       inputs hold this very database
clock-tree slew                        the SDC's       every clocked pin from the register clock pins
                                                       back to the ports, every corner and mode
=====================================  ==============  ================================================

Note the following rules behind these figures:

- A register that drives a generated clock's source (the clk_cfg divider)
  is a clock-tree element, and it is left out of the clk_core leaves.
  It is clocked early on purpose so that clk_cfg stays within 714 ps.
- SRAM clock pins are not counted as flops, and a partition's flops are
  counted through its pin.
- The skew in a partition and the rx_clk skew include the 5% OCV of the
  SDC, with no credit for the common clock path. The script prints the
  figure on late arrivals alone beside each.
- A false path leaves an enable without a check, and a multicycle path or
  a max delay moves its capture edge, so either fails the enable target.
- The utilization of the final database is printed beside the floorplan
  figure. It grows with the hold buffers and is not a target.
- The clock-tree slew is judged only if the SDC of a mode sets
  ``set_max_transition -clock_path``. Neither level's SDC does so now,
  and sign-off's own clock-slew check (60 ps at typical) stands.

The block-wide clk_core skew (100 ps) is judged by the flat timing check,
because it needs the clock paths of both levels in one timing graph. Its
func sessions at the slow and fast corners read every clk_core register
of the top and of the four partitions, with the SDC's 5% derates. For each
pair of registers, the late arrival at one less the early arrival at the
other is reduced by the late less the early arrival at the deepest clock
pin that both paths share, which is the common-path pessimism that OpenSTA
removes on a path between them. The skew is the largest of these over all
pairs at the worse corner. The divider is left out as above, and so are the
SRAM clock pins, whose figure the session log gives apart. The check prints
the spread of the late arrivals alone beside the skew, with the registers
and regional gates that set each figure.

Flat timing
-----------

``flat_timing.py`` runs OpenSTA once for each mode (func, shift) and
corner (slow, fast), four sessions in parallel. Each session reads the
kit's Liberty for the corner, the SRAMs' view, the partition's final
netlist and the top's, links eab_top, reads the top's SPEF and the
partition's SPEF under each instance (``read_spef -path u_linkN``), and
then the top's SDC of the mode with clocks propagated. The check passes if
setup and hold slack are at least 0 in every session and the block-wide
clk_core skew meets its target (see Targets). The worst paths of each
session are kept beside its log.

Two things are added to the top's SDC in these sessions:

- The partition's bounds on its own registers (the elastic buffer and
  event count crossings) are applied again under every instance. The
  top's SDC bounds rx_clk to clk_core only between whole clocks, and the
  clear request from clk_core to rx_clk would otherwise be timed as a
  synchronous path.
- In shift, the case analysis on test_mode is removed. OpenSTA passes no
  clock edge through an ICG whose SE is held at 1, which would leave every
  gated register untimed. clk_core and rx_clk stay held at 0, so scan_clk
  remains the only clock that reaches a register.

The script can also run on the partition alone (``make checks-flat-link``),
which times it with its own SDCs and must give sign-off's figures.

Pending rows
------------

Each check owns a set of keys without a colon in ``signoff/pending`` and
rewrites only those rows. A met target has no row. A missed or unmeasured
target has a row with its figure, or with the reason it was not measured.

The sign-off command accepts one list of open items, so the project keeps
``signoff/pending`` only and has no ``tb/pending``. To try a check without
touching the list, give ``CHECKS_PENDING`` another file, for example
``build/checks/pending``.

==============================  ===========================================================
Keys                            Check
==============================  ===========================================================
scan_flush_LEVEL                scan shift simulation of a level
reset_x_LEVEL_rtl, _netlist     reset check of a level's RTL or final netlist
NAME_link, NAME_top             targets, for example clk_core_insertion_top or ir_drop_link
flat_timing                     flat timing of the whole block
clk_core_skew_top               block-wide clk_core skew, from flat timing
==============================  ===========================================================

Bad inputs
----------

``make checks-test`` runs each check on a bad input and expects it to fail
with the message below. The inputs are small files in ``tests/cases``
that are applied to copies under ``build/checks/tests``.

=============================  ============  ===========================================================
Bad input                      Check         Expected failure
=============================  ============  ===========================================================
checks_cut_chain.sed           scan_flush    the SI pin of u_elastic.read_valid on an undriven net,
                                             "chain is cut"
checks_reset_removed.patch     reset_x       read_valid left out of the core reset in link_elastic,
                                             "unknown samples on lnk_valid"
checks_slvt_swap.tcl           targets       every logic cell of the partition swapped to SLVT,
                                             "SLVT share ... missed"
checks_tight_clock.sdc         flat_timing   200 ps more setup uncertainty on clk_core, a negative
                                             worst setup
checks_late_clock_leaf.sdc     flat_timing   the leaf buffer of one clk_core register derated by 10
                                             late, judged against the partition's 80 ps,
                                             "clk_core skew ... missed"
=============================  ============  ===========================================================

Results on the present databases
--------------------------------

The figures below are from the release 1.3 candidate's ``make signoff``
(commit d9c0e92, see the README), on the final databases of both levels
with their spare cells. Release 1.2's are in the README beside them.

==============================  ==========  ====================================================
Check                           Level       Result
==============================  ==========  ====================================================
scan shift simulation           eab_link    pass, chain 0 3,013 flops, chain 1 205 flops (46
                                            spare flops among them), rx_rst_n toggled
scan shift simulation           eab_top     pass, 16 chains with the partitions', 22,117 flops (320
                                            spare flops among them), rx0_rst_n to rx3_rst_n toggled
reset check, RTL                eab_link    pass, 416 samples, none unknown
reset check, netlist            eab_link    pass, 416 samples, none unknown
reset check, RTL                eab_top     pass, 412 samples, none unknown
reset check, netlist            eab_top     pass, 412 samples, none unknown
targets                         eab_link    pass, every target met
targets                         eab_top     pass, every target met
flat timing, partition alone    eab_link    pass, +34.9 ps setup, +13.4 ps hold, 19.3 ps skew
flat timing                     eab_top     missed, -17.2 ps setup, +4.5 ps hold, 145.8 ps skew (pending)
==============================  ==========  ====================================================

=====================================  ==================  ========================  ==========
Target                                 eab_link 6_final    eab_top 6_final           Limit
=====================================  ==================  ========================  ==========
clk_core insertion                     224.2 ps            561.9 ps                  595 ps
clk_core skew (late arrivals alone)    35.3 ps (8.7)                                 80 ps
clk_core spread over partition pins                        10.6 ps                   25 ps
rx_clk insertion                       225.2 ps            227.8 ps                  350 ps
rx_clk skew (late arrivals alone)      41.7 ps (12.9)      41.9 ps                   80 ps
clk_cfg insertion                                          516.3 ps                  714 ps
clk_core flops behind a gate                               89.4% (8,906 of 9,960)    85%
worst gate enable setup slack                              359.5 ps (slow)           0 ps
SLVT share                             4.5%                4.7% (4.6% block)         25%
utilization at the floorplan           58.0%               52.0%                     58%, 52%
utilization now, with spares           67.5%               57.3%
utilization now, without spares        66.2%               56.7%
widest channel, cells in channels                          11.8 um, none             12 um
free M7 tracks                                             74.1%                     33.3%
static IR drop                         0.26%               1.04%                     0.5%, 2.5%
=====================================  ==================  ========================  ==========

Flat timing of the whole block (top and partition netlists with their
SPEF) gives:

==========  ======  ==========  ==========
Mode        Corner  Setup (ps)  Hold (ps)
==========  ======  ==========  ==========
func        slow    -17.2       22.3
func        fast    264.3       6.9
shift       slow    4,973.8     22.3
shift       fast    5,332.1     4.5
==========  ======  ==========  ==========

The block-wide clk_core skew is 145.8 ps at the slow corner (105.9 ps of
late spread, 22.5 ps of credit at clk_cluster4642) and 96.8 ps at the fast
corner. The latest register is u_planes.u_plane2.valid_seen, on the free
clk_core leaf whose clock-pin slew is pending, and the earliest
u_deskew0.stage1_data[94] behind the plane 0 gate. The worst setup is on
the rx data inputs of partition 0 (rx0_data[48] to
u_link0/u_capture.present_word[48]), through 14 hold buffers inside the
partition. Both stand in ``signoff/pending`` (run record Spare cells at
both levels).

Not checked
-----------

- The scan simulation covers shift only. Capture and the chain's timing
  are left to sign-off's shift mode.
- The simulations run without delays, so they show function and unknown
  values and nothing of timing.
- The reset check drives idle inputs, so it does not reach states that
  only traffic creates. The testbench covers resets in traffic.
- The SRAMs have a typical view only and the top is timed on the
  partition's views, so every figure of the top is an estimate.
