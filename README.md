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

Release 1.2 (commit cf14b66) is the last release signed off at both
levels (section Release 1.2). Release 1.3 added spare cells, a scripted
metal-only ECO stage and a testbench of the partition's own; its second
candidate (commit 3e8640b, section Release 1.3 candidate 2) is not signed
off.

The RTL at this revision mends five faults of release, deskew and the
schedule, each with a testbench case that fails on the RTL before it
(commits 7dd6287 and 7a5134f), and the constraints mend two faults
(section Mended RTL). Both levels are laid out from it: the partition at
3243b25, and the top's back end again from its clock trunk stage at
e4fea64, with the balance aimed at the partitions' flops, the ECO's
clock trim mended and the forwarded clock on the AXI registers' tree,
and with the trunk width stage of 08769f1 on its routed database
(section Mended RTL lists the runs). Both levels give SIGNOFF PASS:

- eab_link gives SIGNOFF PASS: 27 checks pass, and `--release` passes
  too (28 checks). Its shift SDC gives the scan_clk pin a clock of its
  own, scan_clk_pin, with the top's lag as source latency, which the
  sign-off command accepts.
- eab_top gives SIGNOFF PASS: 29 checks pass, drc among them, with setup
  +12.4 ps at SS and hold +9.8 ps at FF, and levels passes on the
  partition's PASS. The clock trunk's rule now keeps M7, like M6, at the
  minimum width of 0.032 um with double spacing: vertical is M7's track
  direction, and M7's width table has no 0.064 um. The width table check
  of the top's GDS reads every drawn shape of M2 to M7 and passes; on
  the layout at e4fea64 it found seven vertical M7 pieces 0.064 um wide,
  two on `clk_free`, of which the deck marked the shorter, and five on the upper
  trunk, which the deck, sampling windows and marking only pieces
  shorter than 641 nm, could not see.
- The block-wide clk_core skew in the flat timing of both netlists is
  89.9 ps at SS (limit 100 ps; 44.2 ps of late spread), where the layout
  at 3243b25 gave 141.3 ps (105.6 ps of late spread).
- The top's utilization at the floorplan is 53.4% against the plan's
  52 +/- 1%, listed in `signoff/pending`: the mended RTL adds about 2,500
  cells in the outline fixed at RTL freeze, which the specification fixes
  at that point, not the figure after it, so the layout is not changed
  for it.
- The hand-off views are written, `make handoff-test` passes, and the
  check of the top's AXI Liberty arcs against the routed top passes (up
  to 14.9 ps optimistic on output hold at SS, limit 17.0 ps).

At the top the testbench passes all twelve runs on the mended RTL, with
line and branch coverage of 99.5% and 98.6% and 96.7% and 95.0% of the
mutant draws caught (survivors 19 and 98). The top's mutant 19, a
partition's scan_clk pin held low, is still caught only by the scan flush
on the faulted netlist, not by the testbench (Kalamazoo-EAB verification
plan, Surviving mutants). The partition's testbench catches all 50
mutants of its draw.

## Targets

"This layout" figures are the mended RTL's, from the runs of section
Mended RTL (layout commit 08769f1). Release 1.3 candidate
figures are the first candidate's, from its `make signoff` (section
Release 1.3 candidate); the second candidate's main figures are in its
own section. Release 1.2's are from its own `make signoff` (section
Release 1.2). Slack is the worst over every path group of the mode;
"flat" figures come from the own flat timing of both netlists with their
SPEF.

| Target (specification) | Limit | This layout | Release 1.3 candidate | Release 1.2 | Source |
|---|---|---|---|---|---|
| eab_link setup, func, SS / FF | met | +34.0 / +294.1 ps | +34.9 / +291.9 ps | +69.9 / +290.6 ps | sign-off |
| eab_link hold, func, SS / FF | met | +37.4 / +9.3 ps | +38.3 / +13.4 ps | +31.5 / +13.4 ps | sign-off |
| eab_link setup / hold, shift, SS / FF | met | +5,086 / +5,389 ps, +37.4 / +11.0 ps | +5,018 / +5,373 ps, +38.3 / +13.4 ps | +5,063 / +5,397 ps, +25.5 / +11.2 ps | sign-off |
| eab_top setup, func, SS / FF | met | +12.4 / +232.6 ps | +10.0 / +263.7 ps | +18.5 / +241.2 ps | sign-off |
| eab_top hold, func, SS / FF | met | +16.4 / +9.8 ps | +22.3 / +10.0 ps | +15.3 / +10.1 ps | sign-off |
| eab_top setup / hold, shift, SS / FF | met | +4,972 / +5,309 ps, +19.0 / +9.8 ps | +5,010 / +5,342 ps, +22.3 / +9.2 ps | +5,062 / +5,355 ps, +15.3 / +6.3 ps | sign-off |
| whole block, flat, func: setup / hold at SS, hold at FF | met | +12.4 ps / +16.4 ps, +6.7 ps | -17.2 ps (missed) / +22.3 ps, +6.9 ps | +18.5 ps / +15.3 ps, +7.8 ps | own flat timing |
| whole block, flat, shift hold, SS / FF | met | +19.0 / +6.7 ps | +22.3 / +4.5 ps | +15.3 / +7.8 ps | own flat timing |
| clk_core insertion, partition flops included | 595 ps | 558.1 ps | 561.9 ps | 504.2 ps | own targets |
| clk_core skew, block-wide, flat (CRPR), SS | 100 ps | 89.9 ps (44.2 ps late spread) | 145.8 ps, missed (105.9 ps late spread) | 87.4 ps (42.3 ps late spread) | own flat timing |
| clk_core skew in the partition | 80 ps | 35.1 ps (8.6 ps late spread) | 35.3 ps (8.7 ps late spread) | 40.3 ps (14.9 ps late spread) | own targets, eab_link |
| clk_core spread over the four partition pins, SS / TT / FF | 25 ps | 13.6 / 9.9 / 7.5 ps | 10.6 / 9.8 / 9.6 ps | 17.9 / 12.7 / 9.9 ps | own targets |
| rx_clk insertion from the top's port / in the partition | 350 ps | 225.4 / 222.8 ps | 227.8 / 225.2 ps | 228.9 / 226.1 ps | own targets |
| rx_clk skew | 80 ps | 40.9 ps | 41.9 ps | 42.2 ps | own targets |
| clk_cfg insertion | 714 ps | 593.1 ps | 516.3 ps | 509.6 ps | own targets |
| clk_core flops behind a regional gate | 85% | 86.4% (8,907 of 10,314, spare flops included) | 89.4% (8,906 of 9,960, spare flops included) | 89.6% (8,758 of 9,780) | own targets |
| gate-enable setup slack, SS / TT / FF | 0 ps | 338.3 / 486.9 / 574.1 ps | 359.5 / 503.2 / 587.2 ps | 382.3 / 519.2 / 599.1 ps | own targets |
| data slew, every corner and mode, eab_link / eab_top | 320 ps | 241 / 311 ps | 233 / 314 ps | 282 / 282 ps | sign-off |
| clock-pin slew at TT, eab_link / eab_top | 60 ps | 16.4 / 46.4 ps | 16.3 / 89.0 (missed, pending) ps | 21.1 / 42.1 ps | sign-off |
| SLVT share of the working cells, eab_link / block | 25% | 4.5% / 5.0% (top alone 5.6%) | 4.5% / 4.6% (top alone 4.7%) | 4.5% / 4.6% | own targets |
| static IR drop, eab_link (VDD / VSS) | 0.5% | 0.26% / 0.24%, the partition's layout | 0.26% / 0.24% | 0.21% / 0.22% | sign-off |
| static IR drop, eab_top (VDD / VSS) | 2.5% | 1.02% / 1.04% | 1.02% / 1.04% | 1.02% / 1.03% | sign-off |
| egress throughput at full load | 424.0 Gb/s | 424.53 Gb/s | 424.53 Gb/s | 424.53 Gb/s | bench test=workload (top) |
| cells, eab_link (planned 20,000) | estimate | 12,658 synthesized, 15,772 placed and routed (391 spare) | 12,658 synthesized, 15,564 routed and 391 spare | 12,658 synthesized, 15,520 routed | sign-off, own targets |
| cells, eab_top's own (planned 17,000) | estimate | 38,316 synthesized, 48,793 placed and routed (1,156 spare) | 35,775 synthesized, 44,839 placed and routed and 1,156 spare | 35,775 synthesized, 44,328 placed and routed | sign-off, own targets |
| spare cells, eab_link / eab_top | about 2% of the cell area | 47.6 um2 / 140.8 um2, release 1.3's | 47.6 um2 (2.0%) / 140.8 um2 (2.0%) of release 1.2's | none | spare stage |
| utilization at the floorplan, eab_link / eab_top | 58% / 52% | 58.0% / 53.4%, missed, pending | 58.0% / 52.0% | 58.0% / 52.0% | own targets |
| placed utilization with / without spares, eab_link / eab_top | reported | 67.1 / 65.8%, 59.0 / 58.4% | 67.5 / 66.2%, 57.3 / 56.7% | 66.0%, 56.4% | own targets |
| outline, eab_link / eab_top | 3,784.8 / 38,577.0 um2 | the same | 89.856 x 42.12 / 173.394 x 222.48 um | the same | sign-off goals |
| plain channels between partitions | 12 um | 11.8 um, no cell in them | 11.8 um, no cell in them | 11.8 um, no cell in them | own targets |
| M7 left to the cross-port buses | one third | 74.6% of tracks free | 74.1% of tracks free, ten bands of 91 tracks | 75.2% of tracks free | own targets |
| DRC / router markers, eab_top | 0 | 0 (drc passes, and the width table check finds no piece outside the table) / 0 | 0 / 0 | 0 / 0 | sign-off |
| scan flush, every chain | passes | eab_link 2 chains (3,218 flops), eab_top 16 chains (22,471 flops), rx resets toggled | eab_link 2 chains (3,218 flops), eab_top 16 chains (22,117 flops, 320 of them spare), rx resets toggled | eab_link 2 chains, eab_top 16 chains (21,797 flops), rx resets toggled | own scan flush |
| four-state reset, RTL and netlist | no unknown output | passes at both levels | passes at both levels | passes at both levels | own reset check |
| mutants caught, overall / control, eab_top / eab_link | 85% / 70% | 96.7 / 95.0%, 100 / 100% (partition's own testbench) | 96.7 / 95.0%, 100 / 100% (partition's own testbench) | 96.7 / 95.0%, 93.3 / 90.0% | sign-off |
| line / branch coverage, eab_top / eab_link | 90% / 90% | 99.5 / 98.6%, 100 / 100% | 99.8 / 98.9%, 100 / 100% | 99.8 / 98.9%, 99.2 / 98.7% | sign-off |

## Mended RTL

Commit 7a5134f mends five faults that the testbench cases of 7dd6287 show
(Kalamazoo-EAB verification plan, Results):

- a member held back from its first read by a credit pause now overflows
  and is counted, where it lost its marker record unseen;
- a tried plane far ahead of the members no longer keeps healthy planes
  out of the release set;
- a schedule write and the merge's write-back combine byte by byte, where
  any write to the pending slot dropped the write-back;
- a slot idle in the first frame after an alignment takes its E from its
  next good cell;
- a new alignment never takes a frame that the old set was reading.

The interface, datapath and protocol models documents state the rules,
and both Murphi models pass with them (release 11,865,711 states with
four planes, schedule 3,015,040 states). The constraints bound rx_clk to
clk_core only at the four lock synchronizers, and the partition's shift
SDC gives the scan_clk pin the 20 to 55 ps lag of the top's scan clock
gate, with the shift outputs counted from the clock pins.

The layout was built in fresh clones with the locked limits beside them,
at the pinned thread counts:

1. The partition's run to GDS started at 1756fbf with an empty `build/`,
   stopped in its shift hold stage on an error of the shift SDC, and was
   taken up from that stage at f79dc19 and again at 279f0f7. At 4c36524
   the shift SDC gives the scan_clk pin a clock of its own; the shift
   hold stage ran again on it and wrote a database identical byte for
   byte, so the later stages stood and only the final reports reran.
2. `make signoff` at 233b1a6 and at 62cf72f stopped in the top's global
   route; at 3243b25 it built the top's back end to GDS with the route
   stage's present rules (run record Release, deskew and schedule mends:
   the new layout). That layout missed the block-wide skew and the slow
   view's check.
3. On that build, whose placement stood, the top's back end ran again
   from its clock trunk stage with the mends of 5ee83fe, 16c9716 and
   0adf992, and its ECO passes again from the trim with e4fea64 (run
   record Block-wide skew, the slow view and the partition's shift
   clocks). Its top failed drc on two markers of M7.W.3.
4. On the same build, at 08769f1, the trunk width stage ran on the routed
   database of 5_7_eco_setup and the final database and GDS were written
   again (run record Trunk rule widths and the width table check). The
   flow files of 08769f1 are those of this revision.
5. On the same build: `signoff run --record` on both levels and
   `--release` on the partition (the partition's database is the one
   signed off at e4fea64), the own scripts (`make checks`), `make
   handoff`, `make handoff-test`, `make handoff-lib-check`, `make
   trunk-tables` and `make top-final-image`.

| Run | Verdict |
|---|---|
| `signoff run signoff/eab_link.toml --record` | SIGNOFF PASS: 27 checks pass |
| `signoff run signoff/eab_link.toml --release` | SIGNOFF PASS: 28 checks pass |
| `signoff run signoff/eab_top.toml --record` | SIGNOFF PASS: 29 checks pass |
| width table check of the top's GDS (`make top-final`) | passes: no piece of M2 to M7 outside its layer's width table (7 on the layout at e4fea64) |
| own scripts, eab_link | scan flush (2 chains, 3,218 flops), both reset checks, targets and flat timing (shift hold +11.0 ps at FF in sign-off, setup +34.0 ps) pass |
| own scripts, eab_top | scan flush (16 chains, 22,471 flops) and both reset checks pass; flat timing meets setup and hold in both modes (hold +6.7 ps at FF) and the block-wide clk_core skew (89.9 ps at SS, limit 100 ps); targets miss the utilization at the floorplan (53.4%, limit 52 +/- 1%) and meet the rest |
| `make handoff`, `make handoff-test`, `make handoff-lib-check` | 20 files; both hand-off checks pass (output hold up to 14.9 ps optimistic at SS, limit 17.0 ps) |

| Figure | This layout | Layout at 3243b25 |
|---|---|---|
| eab_link hold, shift, FF (with the scan_clk lag) | +11.0 ps | +9.1 ps (flat timing only) |
| eab_top setup, func, SS / TT / FF | +12.4 / +161.6 / +232.6 ps | +8.6 / +203.0 / +244.1 ps |
| eab_top hold, func, SS / FF / shift, FF | +16.4 / +9.8 / +9.8 ps | +15.6 / +10.0 / +8.3 ps |
| eab_top power with four partitions, TT | 181.6 mW | 181.9 mW |
| eab_top clock-pin slew at TT / IR drop | 46.4 ps / 1.04% | 45.8 ps / 1.04% |
| eab_top placed cells | 48,793 | 48,623 |
| whole block, flat: setup at SS, hold at FF (func / shift) | +12.4 ps, +6.7 / +6.7 ps | +8.6 ps, +6.6 / +0.6 ps |
| clk_core skew, block-wide, flat (CRPR), SS | 89.9 ps (44.2 ps late spread) | 141.3 ps (105.6 ps late spread) |
| clk_core insertion, partition flops included, SS | 558.1 ps | 554.6 ps |
| clk_cfg insertion, SS | 593.1 ps | 535.2 ps |
| top AXI view, output hold, SS / FF | up to 14.9 / 6.9 ps optimistic | up to 18.8 / 8.7 ps |

The top's utilization at the floorplan counts the synthesized cells of the
mended RTL against the locked outline: 53.4%, over the 52 +/- 1% of the
plan, listed in `signoff/pending`. The outline was fixed at RTL freeze, so
the layout keeps it.

The timing ECO, slew ECO and clock trim are stages of the flow and ran in
this build. The metal-only change files of the ECO trial
(`tests/cases/metal_eco_trial.tcl`, `metal_eco_moved.tcl` and
`metal_eco_shift_cell.tcl`, run record Metal-only ECO trial on eab_link)
are not part of this layout, nor of the build or CI; they run with `make
metal-eco LEVEL=eab_link ECO_CHANGE=...` on the partition's final
database of commit 0c196ae.

The integration notes keep the measured figures of release 1.2, the last
release signed off at both levels; this layout's are in the tables above
and in the run records.

## Release 1.3 candidate 2

The second candidate is commit 3e8640b. It keeps the first candidate's
RTL, spares, testbench and floorplan. It changes how the three missed
targets are reached, and one routing setting (run record Release 1.3: the
candidate's three misses):

- **The channel's clocks.** The 15 ungated registers in the channel
  between the partitions and the west bank column get a tap of their own
  and one leaf beside each partition (78884cb). In the first candidate
  the free tap's tree hung them on a leaf 66 um away, at 89.0 ps of clock
  slew at TT.
- **The partition's rx_data maximum** counts from the rx registers' late
  clock arrival, as the block's flat timing counts the top's budget; the
  minimum still counts from the pin (8b1ed0f). The flow times that
  minimum 20 ps later than sign-off does, since legalization spreads the
  hold buffers along the wire (6520270, 14194c0).
- **The balance stage's trim** counts the measured delay of a delay buffer
  (26.8 ps at SS, not 16), delays only the registers on a net that drives
  further buffers (6520270), acts from half a step, and aims plane 0's
  edge registers 42 ps early for routing (14194c0). In the first
  candidate a trim on such a net put 13 leaves of plane 3 about 50 ps
  late.
- **The top's global-route layer adjustment** is 22% (3e8640b), the
  router's own figure after the incremental route of the timing repair
  stopped on congestion (GRT-0232) at 25%.

Its figures come from one build in a fresh clone with an empty `build/`,
the locked limits beside it, at the pinned thread counts:

1. `make signoff` started at 14194c0 and built the partition to GDS and
   its views. On that partition, `signoff run --record` gave SIGNOFF PASS
   (27 checks) and `signoff run --release` SIGNOFF PASS (28 checks), each
   run alone while the top was built. The top's back end stopped in its
   global route stage on GRT-0232.
2. At 3e8640b, which changes only the top's back-end settings, `make
   top-final` rebuilt the top's back end from its clock trunk stage, since
   every back-end stage reads those settings; the partition and the top's
   placement were taken as built. The files that those stages read are
   the same at both commits, so a clean `make signoff` at 3e8640b would
   build the same stages; that was argued, not run.
3. `signoff run signoff/eab_top.toml --record` and the own scripts, each
   run alone on that build (not through `make signoff`).

| Run | Verdict |
|---|---|
| `signoff run signoff/eab_link.toml --record` | SIGNOFF PASS, 27 checks pass |
| `signoff run signoff/eab_link.toml --release` | SIGNOFF PASS, 28 checks pass |
| `signoff run signoff/eab_top.toml --record` | SIGNOFF FAIL: 24 checks pass; slack fails (setup -2.5 ps at SS, 3 of 20,085 endpoints) and routing (1 M7 spacing violation), both pending; power, ir and levels end in ERROR, since the partition's sign-off had written its report to its own folder and not to `build/eab_link/signoff/` |
| `signoff run signoff/eab_top.toml --only levels`, then `--only power,ir` (after the report was put there) | levels, power (180.08 mW) and ir (1.04%) pass |
| own scripts | scan flush, both reset checks and flat timing at the partition pass, and its targets once its sign-off report stood where the script reads it; at the block, scan flush (16 chains, 22,117 flops) and both reset checks pass, flat timing meets the skew (99.8 ps) and misses setup (-2.5 ps) and shift hold at FF (0.0 ps printed, below zero) |

Main figures against the first candidate's (run record Release 1.3: the
candidate's three misses):

| Figure | Candidate 2 | Candidate 1 |
|---|---|---|
| eab_link setup, func, SS / hold, func, FF | +32.2 / +8.6 ps | +34.9 / +13.4 ps |
| eab_link rx_data setup at SS (flow's final report) | +89.8 ps | +0.1 ps against the new maximum (trial) |
| eab_link power (its workload) | 9.771 mW | 9.857 mW |
| eab_top setup, func, SS | -2.5 ps (3 endpoints), pending | +10.0 ps |
| eab_top clock-pin slew at TT | passes (clocks) | 89.0 ps, pending |
| whole block, flat: setup at SS, shift hold at FF | -2.5 ps, 0.0 ps | -17.2 ps, +4.5 ps |
| clk_core skew, block-wide, flat (CRPR), SS | 99.8 ps (58.7 ps late spread) | 145.8 ps, missed (105.9 ps late spread) |


## Release 1.3 candidate

The candidate is commit d9c0e92. It keeps the RTL, the outline and
the floorplan of release 1.2 and adds:

- **Spare cells.** 23 clusters (391 cells) in the partition and 68 (1,156
  cells) at the top, each about 2% of the level's cell area, fixed before
  global placement in the regions where late fixes usually land. Their
  map, counts, ties and flops are in the Kalamazoo-EAB metal-only changes,
  section Spare cells, with the pictures `runs/eab_link_spares.png` and
  `runs/eab_top_spares.png`.
- **A metal-only ECO stage.** `make metal-eco` applies a change file to a
  routed final database, refuses any change to the base layers, and
  reroutes only what changed; `make metal-eco-frozen` runs the frozen check
  with keep = base_layers against the release database. A trial on a copy
  of the partition passed the frozen check with every cell figure at 0,
  and a moved cell failed it (run record Metal-only ECO trial on eab_link).
- **The partition's own testbench** (`tb/link/`), now the eab_link level's
  bench, with the clear's cycle counts stated in the link document
  (Kalamazoo-EAB link partition, section Clear timing). At eab_link it
  catches 30 of 30 and 20 of 20 drawn mutants, with 100% line and branch
  coverage.
- **A slew ECO stage** (5_6_slew_eco) after the top's timing ECO, for nets
  that the router detoured in the full north strip.

Its figures were made on one build, started empty in a fresh clone with
the locked limits beside it, at the pinned thread counts (run record Spare
cells at both levels):

1. The run started at 0c196ae (the spare stage) and built both levels to
   GDS. The clone was moved to d80864c (the partition's testbench, the ECO
   stage, documents; no script or setting of a build stage changed) while
   the top's ECO passes ran, before any sign-off run. This first pass of
   `make signoff` took 3 h 8 min. It ended with eab_link SIGNOFF PASS (27
   checks) and eab_top SIGNOFF FAIL on electrical (12 data pins over the
   slew limit, 0.872 ns) and clocks (6 clock pins at 89.0 ps), and the own
   flat timing missed setup (-17.3 ps) and skew (145.8 ps).
2. At 87a2a85, which adds stage 5_6_slew_eco, make built that stage alone
   on the same build. At d9c0e92, which lists the clock-pin slew as
   pending, `make signoff` ran only the stages after it (6_final and the
   GDS), both sign-off runs with `--record` and the own scripts:
   eab_link SIGNOFF PASS (27 checks), eab_top SIGNOFF OPEN with only the pending clock-pin slew, the data slew fixed (worst 0.314 ns), and the own scripts passing but flat timing, which missed setup (-17.2 ps) and skew (145.8 ps). The commits after d9c0e92 change only documents and run
   records.

| Run | Verdict |
|---|---|
| `signoff run signoff/eab_link.toml` | SIGNOFF PASS, 27 checks pass |
| `signoff run signoff/eab_top.toml` | SIGNOFF OPEN, 28 checks pass, clocks open (clock-pin slew, pending) |
| `make checks` | scan flush, reset checks and targets pass at both levels; flat timing of the partition passes; flat timing of the block misses setup (-17.2 ps at SS, rx data into partition 0) and skew (145.8 ps), both pending |

The partition's main figures moved from release 1.2 as the run record
explains: its worst setup at SS fell from +69.9 to +34.9 ps on the same
elastic read path, where the clk_core tree, with twelve spare flops more,
was built with one more level, and its power figure now comes from the
partition's own workload. `--release`, `make handoff` and `make handoff-test` were not run
on the candidate, since it is not signed off. The integration notes and
the trunk tables still give release 1.2's figures.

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
mode. On the mended RTL's build (layout commit 08769f1) it wrote all 20
files, as it had on release 1.2's, and `make handoff-test` passed.
`make handoff-lib-check` times the top's AXI arcs in a parent against the
routed top, and it passes: the slow view is up to 14.9 ps optimistic on
output hold (s_axi_bresp[1] and s_axi_rresp[1]), against its limit of
17.0 ps, where the layout at 3243b25 read 18.8 ps. Every other output
hold is 9.6 to 12.4 ps optimistic at SS and up to 6.9 ps at FF, and the
other AXI figures are within -0.4 to +0.7 ps. The Kalamazoo-EAB flow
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
width table check on a layout with six faults and on a clean one, the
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
| `make top-cts`, `make top-route`, `make top-final` | the top's clock trunk and trees, its routing, and its final database, parasitics and GDS; the GDS is kept only if every drawn shape of M2 to M7 passes the width table check (`build/eab_top_be/reports/width_table.txt`) |
| `make top-clocks` | the top's clock report (arrivals, insertion, skew, gate enables) at each corner |
| `make checks`, `make checks-test` | the project's own sign-off scripts, and each on its bad input |
| `make signoff` | every level from a clean checkout to GDS, `signoff` on each and the own scripts (hours; outside CI) |
| `make top-eco` | the top's timing ECO on its routed database |
| `make trunk-tables` | `doc/trunk_tables.rst` from the top's final database |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |
| `make handoff-lib-check`, `make handoff-test` | the top's AXI Liberty arcs timed in a parent against the routed top, and the hand-off steps on their bad inputs |
| `make metal-eco LEVEL=eab_link ECO_CHANGE=file` | a metal-only change on a copy of the partition's final database; `make metal-eco-frozen` and `make metal-eco-signoff` accept it |
| `make link-spare-image`, `make top-spare-image`, `make link-final-image`, `make top-final-image` | the spare maps and layout pictures in `runs/` |

The documents are in `doc/`: the specification, the interface (ports,
formats, registers), the integration notes, the design review, the
partition, datapath and control designs, the floorplan, the clock trunk,
the flow, the metal-only changes (spare cells and the ECO procedure), the
protocol models and the verification plan.
