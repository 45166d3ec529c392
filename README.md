# Kalamazoo-EAB

Kalamazoo-EAB is the egress deskew and reassembly buffer of one 400G port of
a time-slotted circuit-switch fabric adapter. It takes one 106.25 Gb/s link
from each of four switch planes, finds word and frame alignment on each,
removes up to 300 ns of skew between the planes in SRAM, checks every cell
against a 256-slot schedule and delivers the cells in sequence order on a
512-bit egress bus under credit flow control. It is built in ASAP7 for
1.125 GHz at the slow corner: four hardened link partitions (eab_link) and a
top level (eab_top) with 17 SRAM macros.

![eab_top routed](runs/eab_top_final.png)

## Status

The design is **not signed off**. The link partition is routed to GDS and
its full sign-off run gives SIGNOFF PASS. The top level is routed to GDS on
its frozen outline. Its full sign-off run passes 22 checks, LVS among
them, and misses seven (slack, clocks, electrical, constrained, routing,
DRC and IR drop). Every miss stands in `signoff/pending` with its figure
and cause.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| egress throughput, full load, every cell delivered | at least 424.0 Gb/s | 424.53 Gb/s | bench test=workload, eab_link sign-off (22b612e) |
| eab_link sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS | eab_link run 4 (22b612e) |
| eab_link setup, clk_core / rx_clk, routed | met | +70.2 / +329.0 ps | eab_link run 4 (22b612e) |
| eab_link hold, routed | met | +7.4 ps | eab_link run 4 (22b612e) |
| eab_link static IR drop | 1.0% | 0.28% | eab_link run 4 (22b612e) |
| eab_link cells (planned 20,000) | estimate | 12,658 synthesized, 14,442 routed | link_synth_depth14, link_route4 (f253f7f, 22b612e) |
| eab_top cells of its own (planned 17,000) | estimate | 35,792 synthesized, 9,109 flops | top_place_final, run L (310b056) |
| outline at RTL freeze, eab_link / eab_top | 58% / 52% | 89.856 x 42.12 um, 58.0% / 173.394 x 222.48 um, 52.0% | floorplan stages (310b056) |
| eab_top sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass, 7 open (pending list) | eab_top full run (17da0fb) |
| eab_top setup, routed, worst of all corners and modes | met | +7.1 ps | eab_top full run (17da0fb) |
| eab_top hold, routed, func | met | -87.6 ps on rx data at the partition pins against the views; +6.8 ps (SS) and -23.7 ps (FF) flat | eab_top full run, own flat timing (17da0fb) |
| eab_top hold, routed, shift | met | -300.5 ps | eab_top full run (17da0fb) |
| eab_top global-route overflow / router violations | 0 / 0 | 0 / 8 (M4 spacing where stacked banks abut) | eab_top route, run L (17da0fb) |
| eab_top clk_core insertion / pin spread, routed | 595 / 25 ps | 586.5 / 2.7 ps | own targets check on 6_final (17da0fb) |
| eab_top clk_core skew, block-wide, routed | 100 ps | 211.4 ps (144.6 ps on late arrivals) | own targets check on 6_final (17da0fb) |
| eab_top clk_cfg insertion, gate-enable setup | 714 ps, met | 528.0 ps, +367.6 ps or better | own targets check on 6_final (17da0fb) |
| eab_top static IR drop | 2.0% | 7.39% (VSS) | eab_top full run (17da0fb) |
| eab_top DRC | 0 | 250 (M6.W.3, 248 of them at the east edge's M6 pins) | eab_top full run (17da0fb) |
| SLVT share | at most 25% | 4.8% (eab_link), 4.7% (eab_top) | own targets checks on 6_final (22b612e, 17da0fb) |
| scan shift simulation, every chain | passes | eab_link 2 chains, eab_top 16 chains (21,797 flops) pass | own scan flush on 6_final (22b612e, 17da0fb) |
| mutants caught, eab_top / eab_link | 85% overall, 70% control | 90% / 90% overall | CI run on a clean clone (17da0fb) |
| line / branch coverage, eab_top | 90% / 90% | 99.8% / 98.9% | CI run on a clean clone (17da0fb) |

Open items stand in `signoff/pending`, and the run records in `runs/` give
each figure's report lines.

## RTL freeze

The RTL is frozen at commit d0b7e53, the last commit that changes `rtl/`.
The outline of each level follows from that netlist (Kalamazoo-EAB
specification, section Outline at RTL freeze). From here on an RTL change
needs a reason from a report, a review or a failing test.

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

The documents are in `doc/`: the specification, the interface (ports,
formats, registers), the design review, the partition, datapath and control
designs, the floorplan, the flow, the protocol models and the verification
plan.
