# Kalamazoo-EAB

Kalamazoo-EAB is the egress deskew and reassembly buffer of one 400G port of
a time-slotted circuit-switch fabric adapter. It takes one 106.25 Gb/s link
from each of four switch planes, finds word and frame alignment on each,
removes up to 300 ns of skew between the planes in SRAM, checks every cell
against a 256-slot schedule and delivers the cells in sequence order on a
512-bit egress bus under credit flow control. It is built in ASAP7 for
1.125 GHz at the slow corner: four hardened link partitions (eab_link) and a
top level (eab_top) with 17 SRAM macros.

<img src="runs/eab_top_final.png" alt="eab_top routed" width="480">

## Status

Release 1.2 is commit cf14b66, at which `make signoff` gave the figures
below. Both levels are signed off:

- eab_link gives SIGNOFF PASS (27 checks), and SIGNOFF PASS with
  `--release` (28).
- eab_top gives SIGNOFF PASS (29 checks), setup and hold in both modes at
  every corner, slew, clocks, DRC, LVS, IR drop and the levels check
  among them, and SIGNOFF PASS with `--release` (30).
- Every own script passes on both levels: scan flush, four-state reset
  checks, the targets that `signoff` does not measure, and flat timing
  with a block-wide clk_core skew of 87.4 ps at SS against 100 ps.

A `make signoff` from an empty `build/`, on a fresh clone of commit
c533a3c (whose design inputs are those of cf14b66: it changed only
documents and run records), reproduced release 1.2 in 2 h 52 min on this
machine: the same final DEF and netlist at both levels, the same SPEF
apart from its date line, the same figures in `runs/signoff.csv`, and
every check passing (section Release 1.2). Commit 06cfbcf, after the
release, changed the clock trunk and ECO scripts (a clear stop on a
scan_en net without a cell driver, and the date of an unchanged ECO
copy); rebuilt on the release's build, both stages wrote databases
identical to the release's (run record Clock-pin slew and test port slew
at the top).

`signoff/pending` is empty. The run records in `runs/` give the report
lines of each fix. Two mutants stay open (Kalamazoo-EAB verification
plan, Surviving mutants): the partition's mutant 92, the write side's
clear acknowledge taken one rx cycle early, is caught by no test, and the
top's mutant 19, a partition's scan_clk pin held low, is caught only by
the scan flush on the faulted netlist, not by the testbench.

## Targets

Figures from release 1.2's `make signoff` (below). Slack is the worst
over every path group of the mode; "flat" figures come from the own flat
timing of both netlists with their SPEF.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| eab_link setup, func, SS / FF | met | +69.9 / +290.6 ps | sign-off |
| eab_link hold, func, SS / FF | met | +31.5 / +13.4 ps | sign-off |
| eab_link setup / hold, shift, SS / FF | met | +5,063 / +5,397 ps, +25.5 / +11.2 ps | sign-off |
| eab_top setup, func, SS / FF | met | +18.5 / +241.2 ps | sign-off |
| eab_top hold, func, SS / FF | met | +15.3 / +10.1 ps | sign-off |
| eab_top setup / hold, shift, SS / FF | met | +5,062 / +5,355 ps, +15.3 / +6.3 ps | sign-off |
| whole block, flat, func: setup / hold at SS, hold at FF | met | +18.5 ps / +15.3 ps, +7.8 ps | own flat timing |
| whole block, flat, shift hold, SS / FF | met | +15.3 / +7.8 ps | own flat timing |
| clk_core insertion, partition flops included | 595 ps | 504.2 ps | own targets |
| clk_core skew, block-wide, flat (CRPR), SS / FF | 100 ps | 87.4 / 66.3 ps (42.3 / 40.3 ps late spread), the same with the SRAM clock pins | own flat timing |
| clk_core skew in the partition | 80 ps | 40.3 ps (14.9 ps late spread) | own targets, eab_link |
| clk_core spread over the four partition pins, SS / TT / FF | 25 ps | 17.9 / 12.7 / 9.9 ps | own targets |
| rx_clk insertion from the top's port / in the partition | 350 ps | 228.9 / 226.1 ps | own targets |
| rx_clk skew | 80 ps | 42.2 ps | own targets |
| clk_cfg insertion | 714 ps | 509.6 ps | own targets |
| clk_core flops behind a regional gate | 85% | 89.6% (8,758 of 9,780) | own targets |
| gate-enable setup slack, SS / TT / FF | 0 ps | 382.3 / 519.2 / 599.1 ps | own targets |
| data slew, every corner and mode, eab_link / eab_top | 320 ps | 282 / 282 ps | sign-off |
| clock-pin slew at TT, eab_link / eab_top | 60 ps | 21.1 / 42.1 ps | sign-off |
| SLVT share, eab_link / block | 25% | 4.5% / 4.6% | own targets |
| static IR drop, eab_link (VDD / VSS) | 0.5% | 0.21% / 0.22% | sign-off |
| static IR drop, eab_top (VDD / VSS) | 2.5% | 1.02% / 1.03% | sign-off |
| egress throughput at full load | 424.0 Gb/s | 424.53 Gb/s | bench test=workload |
| cells, eab_link (planned 20,000) | estimate | 12,658 synthesized, 15,520 routed | sign-off |
| cells, eab_top's own (planned 17,000) | estimate | 35,775 synthesized, 44,328 placed and routed | sign-off |
| utilization at the floorplan, eab_link / eab_top | 58% / 52% | 58.0% / 52.0% | own targets |
| outline, eab_link / eab_top | 3,784.8 / 38,577.0 um2 | 89.856 x 42.12 / 173.394 x 222.48 um | sign-off goals |
| plain channels between partitions | 12 um | 11.8 um, no cell in them | own targets |
| M7 left to the cross-port buses | one third | 75.2% of tracks free, ten bands of 91 tracks | own targets |
| DRC / router markers, eab_top | 0 | 0 / 0 | sign-off |
| scan flush, every chain | passes | eab_link 2 chains, eab_top 16 chains (21,797 flops), rx resets toggled | own scan flush |
| four-state reset, RTL and netlist | no unknown output | passes at both levels | own reset check |
| mutants caught, overall / control, eab_top / eab_link | 85% / 70% | 96.7 / 95.0%, 93.3 / 90.0% | sign-off |
| line / branch coverage, eab_top | 90% / 90% | 99.8% / 98.9% | sign-off |

## Release 1.2

Release 1.2 is commit cf14b66. It closes the two slews that release 1.1
left open (run record Clock-pin slew and test port slew at the top):

- The balance stage hangs each SRAM clock pin on a leaf of its own and
  sizes that leaf's driver there (74cab0e). Clock-pin slew went from
  92.1 to 42.1 ps at TT.
- The clock trunk stage splits the test_mode tree to 40 um wires once
  the scan clock gates have moved (74cab0e), and the scan_en nets into
  groups of at most 32 neighbouring loads (cf14b66). The worst data slew
  went from 0.389 to 0.282 ns at SS.
- A second routed ECO pass at the fast corner repairs the hold that the
  first ECO route takes (cc4b1a8). The trial at 74cab0e had lost 14.8 ps
  there, ending at -4.8 ps.

Its figures were made in these steps, each by make or by `signoff` on
this machine, on the trials' build, where the content stamps took the
partition and the top's placement as built and reran the top from its
clock trunk stage:

1. `make signoff SIGNOFF_RECORD="--record --release"` at cf14b66 built the
   top to GDS from its clock tree stage (the clock trunk stage had been
   built alone by make at the same content, to read its log) and ran the
   own scripts. Both sign-off runs stopped at once
   ("write it in a run of your own"), since `signoff` refuses to record a
   release run, so the targets script could not read the top's IR drop.
2. `make signoff` at cf14b66 on the same build took every stage as built
   (it copied the ECO pass that has nothing to do again, which writes no
   new database), ran both sign-off runs with `--record` and the own
   scripts, and ended in "every level signed off and every check passed".
3. `signoff run --release` on both levels, `make handoff`, `make
   handoff-lib-check`, `make handoff-test` and `make trunk-tables` on the
   same build.

| Run | Verdict |
|---|---|
| `signoff run signoff/eab_link.toml` | SIGNOFF PASS, 27 checks pass |
| `signoff run signoff/eab_top.toml` | SIGNOFF PASS, 29 checks pass |
| `signoff run signoff/eab_link.toml --release` | SIGNOFF PASS, 28 checks pass |
| `signoff run signoff/eab_top.toml --release` | SIGNOFF PASS, 30 checks pass |
| `make checks` | all pass at both levels: scan flush with the rx resets toggled, reset checks, targets, flat timing (skew 87.4 ps) |
| `make handoff`, `make handoff-lib-check` | 20 files; the AXI arcs of the top's Liberty within -0.2 to +0.4 ps of the routed top (output hold 14.6 ps optimistic at SS, within its limit) |

4. `make signoff` on a fresh clone of c533a3c with an empty `build/`
   (2 h 52 min). Both levels gave SIGNOFF PASS (eab_link 26 checks,
   eab_top 28, with the figures of step 2) and the own scripts ended in
   "checks: all passed". The lock check had no locked reference to compare with in
   that folder and was not applicable there; run alone with the
   reference beside the clone, it passed at both levels. The final DEF
   and netlist of both levels equalled the trials' build byte for byte,
   the SPEF differed only in its `*DATE` line, and `runs/signoff.csv`
   was written unchanged.
5. On that build, `signoff run --release` gave SIGNOFF PASS at eab_link
   (28 checks) and at eab_top (30 checks), as in step 3, with the locked
   reference beside the clone. `make handoff` wrote the 20 files again:
   each equals step 3's apart from the SPEF date line, the GDS date
   records, and the order of two derate lines in the top's SDC. `make handoff-lib-check` wrote the same report, `make
   handoff-test` passed its four cases, and `make trunk-tables` changed
   only the commit that the tables name.

Release 1.1 (commit 4443489) missed the clock-pin slew (92.1 ps) and the
data slew on the test_mode wire (0.389 ns). Release 1.0 (commit 72afcb2)
also missed the block-wide skew (138.8 ps) and the flat shift hold at the
rx reset synchronizers (-54.0 ps). The partition was rebuilt twice from
global routing and gave the same DEF, netlist and SPEF (run record
Partition repeatability).

## Hand-off views

`make handoff`, after `make signoff`, writes both levels' views into
`build/handoff/`, with a manifest of every file, its SHA-1, the commit and
the database that made it: GDS, LEF (the top's opens the ten reserved M7
bands and leaves every signal pin clear of obstructions), Liberty for SS,
TT and FF (the top's with arcs for the AXI ports against clk_cfg_out),
the routed netlist with and without supply pins, SPEF and the SDC of each
mode. On release 1.2's build it wrote all 20 files, and `make handoff-lib-check` times the top's AXI arcs in a parent against the routed top. The Kalamazoo-EAB flow
document, section Hand-off, says what each is for, and the integration
notes say how to use them.

## RTL freeze

The RTL was frozen at commit d0b7e53. The outline of each level follows
from that netlist (Kalamazoo-EAB specification, section Outline at RTL
freeze). One change followed, for a reason from a report: flat timing of
the first routed top missed shift hold by 789.8 ps between each
partition's two clock pins, so each partition's scan_clk pin now follows
its own clk_core branch through a gate with test_mode (rtl/top/eab_top.v,
rtl/top/eab_scan_gate.v; Kalamazoo-EAB design review, finding L1). The
partition's RTL is unchanged.

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command,
which judges every level), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and
rumur for the protocol models. The test command is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
eab_link flow through placement with its flow and floorplan checks, the top
through placement on the placed partition's views with the same checks, and
`signoff run --early` on both placed levels. Other targets:

| Target | Result |
|---|---|
| `make model` | the Murphi models of release and of the schedule pipeline |
| `make link-place`, `make top-place` | each level through detailed placement |
| `make link-final` | the partition through routing to GDS, netlist and SPEF |
| `make link-abstract` | the partition's LEF and one Liberty view a corner |
| `make link-signoff` | the partition's full sign-off run |
| `make top-cts`, `make top-route`, `make top-final` | the top's clock trunk and trees, its routing, and its final database, parasitics and GDS |
| `make top-clocks` | the top's clock report (arrivals, insertion, skew, gate enables) at each corner |
| `make checks`, `make checks-test` | the project's own sign-off scripts, and each on its bad input |
| `make signoff` | every level from a clean checkout to GDS, `signoff` on each and the own scripts (hours; outside CI) |
| `make top-eco` | the top's timing ECO on its routed database |
| `make trunk-tables` | `doc/trunk_tables.rst` from the top's final database |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |
| `make handoff-lib-check`, `make handoff-test` | the top's AXI Liberty arcs timed in a parent against the routed top, and the hand-off steps on their bad inputs |

The documents are in `doc/`: the specification, the interface (ports,
formats, registers), the integration notes, the design review, the
partition, datapath and control designs, the floorplan, the clock trunk,
the flow, the protocol models and the verification plan.
