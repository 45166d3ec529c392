#!/usr/bin/env python3
# Targets that sign-off does not measure

import argparse
import hashlib
import json
import os
import re

from common import fail, run, say, update_pending

CHECK = "targets"
HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ["slow", "typical", "fast"]

# Limits in ps and percent
CLK_CORE_INSERTION = 595.0
CLK_CORE_SKEW_PARTITION = 80.0
PIN_SPREAD = 25.0
RX_CLK_INSERTION = 350.0
RX_CLK_SKEW = 80.0
CLK_CFG_INSERTION = 714.0
GATED_SHARE = 85.0
SLVT_SHARE = 25.0
CHANNEL_WIDTH = 12.0
RESERVED_FREE = 100.0 / 3
# The outline is set from the utilization of the scan netlist at the
# floorplan, and rounding to whole sites and rows may move it by a point.
UTILIZATION_TOLERANCE = 1.0


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            try:
                figures[name] = float(value)
            except ValueError:
                figures[name] = value
    return figures


def slew_limit(paths):
    for path in paths:
        with open(path) as handle:
            for line in handle:
                line = line.split("#")[0]
                if "set_max_transition" in line and "-clock_path" in line:
                    match = re.search(r"set_max_transition\s+(?:-\S+\s+)*([\d.]+)", line)
                    if match:
                        return match.group(1)
    return ""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# IR drop from sign-off
# The figure counts only if its run read this very database.
def ir_drop(reports, database):
    digest = sha256(database)
    older = None
    for path in reports:
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            report = json.load(handle)
        figure = report.get("figures", {}).get("ir_drop_pct")
        if figure is None:
            continue
        if digest in report.get("inputs", {}).values():
            return figure, path, True
        older = (figure, path, False)
    return older if older else (None, None, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", required=True, nargs="+", help="databases, the first that exists is read")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--libs", required=True, nargs=3, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--freeze-db", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--ir-limit", type=float, required=True)
    parser.add_argument("--signoff-report", nargs="+", default=[])
    parser.add_argument("--partition", default="", help="master of the hardened partition")
    parser.add_argument("--partition-figures", help="the partition's own figures.json")
    parser.add_argument("--reserved-layer", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    suffix = "link" if arguments.partition == "" else "top"
    rows = []
    results = []

    def judge(key, description, value, limit, met, unit, corner="slow", note="", detail=""):
        figure = "not measured" if value is None else f"{value:.1f} {unit}{detail}, limit {limit} {unit}".rstrip()
        verdict = "met" if met else "open" if met is None or value is None else "missed"
        results.append((description, corner, figure, verdict))
        say(CHECK, f"{arguments.level}: {description}{' at ' + corner if corner else ''}: {figure}, {verdict}")
        key = f"{key}_{suffix}"
        earlier = [row for row in rows if row[0] == key]
        if (met and not note) or (earlier and verdict != "missed") or (earlier and "missed" in earlier[0][1]):
            return
        for row in earlier:
            rows.remove(row)
        if value is None:
            reason = f"not measured{note}"
        else:
            where = f" at {corner}" if corner else ""
            reason = f"{value:.1f} {unit}{where}{detail}, limit {limit} {unit}, {verdict}{note}"
        rows.append((key, reason))

    # Pick the database
    database = next((path for path in arguments.db if os.path.exists(path)), None)
    if database is None:
        text = f"not measured: no {arguments.level} database ({arguments.db[0]})"
        if arguments.pending:
            update_pending(arguments.pending, {f"targets_{suffix}"}, [(f"targets_{suffix}", text)], CHECK)
        fail(CHECK, text)
    stage = os.path.splitext(os.path.basename(database))[0]
    final = stage == "6_final"
    spef = os.path.splitext(database)[0] + ".spef" if final else ""
    if final and not os.path.exists(spef):
        fail(CHECK, f"no parasitics {spef} beside {database}")
    has_tree = int(stage.split("_")[0]) >= 4
    note = "" if final else f" on {stage}, not a final database"
    say(CHECK, f"{arguments.level}: reading {database} ({stage}{', extracted parasitics' if final else ''})")

    # Read the partition's own figures
    partition = {}
    if arguments.partition:
        if not arguments.partition_figures or not os.path.exists(arguments.partition_figures):
            fail(CHECK, "the top needs the partition's figures: run the partition's target check first")
        with open(arguments.partition_figures) as handle:
            partition = json.load(handle)
        if partition.get("stage") != "6_final":
            fail(CHECK, f"the partition's figures come from {partition.get('stage')}, not its final database")
        source = partition.get("database", "")
        if not os.path.exists(source) or sha256(source) != partition.get("database_sha256"):
            fail(CHECK, f"the partition's database {source or '(not recorded)'} changed after its figures "
                        "were taken: run its target check again")

    # Measure the layout
    layout = os.path.join(arguments.out, "layout.json")
    os.environ.update({"TARGET_DB": database, "FREEZE_DB": arguments.freeze_db, "TARGET_FIGURES": layout,
                       "PARTITION_MASTER": arguments.partition, "RESERVED_LAYER": arguments.reserved_layer})
    if not os.path.exists(arguments.freeze_db):
        fail(CHECK, f"no floorplan database {arguments.freeze_db}")
    run(["openroad", "-exit", "-no_init", "-python", os.path.join(HERE, "targets_layout.py")],
        os.path.join(arguments.out, "layout.log"), CHECK)
    with open(layout) as handle:
        figures = json.load(handle)

    # Measure the clocks, one corner a session
    limit = slew_limit([arguments.func_sdc, arguments.shift_sdc])
    modes = {"func": arguments.func_sdc}
    if limit:
        modes["shift"] = arguments.shift_sdc
    else:
        say(CHECK, f"{arguments.level}: the SDC sets no clock-path slew limit, so clock slew is left to sign-off")
    clocks = {}
    if has_tree:
        for corner, libs in zip(CORNERS, arguments.libs):
            for mode, sdc in modes.items():
                output = os.path.join(arguments.out, f"clocks_{corner}_{mode}.txt")
                os.environ.update({"TARGET_CORNER": corner, "TARGET_MODE": mode, "TARGET_FIGURES": output,
                                   "CORNER_LIBS": libs, "TARGET_SDC": sdc, "TARGET_SPEF": spef,
                                   "SLEW_LIMIT": limit})
                run(["openroad", "-exit", "-no_init", os.path.join(HERE, "targets_timing.tcl")],
                    os.path.join(arguments.out, f"clocks_{corner}_{mode}.log"), CHECK)
                clocks[(corner, mode)] = read_figures(output)
    figures["clocks"] = {f"{corner}_{mode}": values for (corner, mode), values in clocks.items()}
    figures["stage"] = stage
    figures["database"] = database
    figures["database_sha256"] = sha256(database)
    with open(os.path.join(arguments.out, "figures.json"), "w") as handle:
        json.dump(figures, handle, indent=1)

    # Judge the clocks
    if not has_tree:
        for key in ["clk_core_insertion", "rx_clk_insertion", "rx_clk_skew"] + \
                   (["clk_core_pin_spread", "clk_cfg_insertion", "gated_flops", "gate_enables"] if partition
                    else ["clk_core_skew"]):
            judge(key, key.replace("_", " "), None, "", False, "", note=f": {stage} has no clock tree yet")
    elif not partition:
        slow = clocks[("slow", "func")]
        judge("clk_core_insertion", "clk_core insertion in the partition", slow["latest_clk_core"],
              CLK_CORE_INSERTION, slow["latest_clk_core"] <= CLK_CORE_INSERTION, "ps", note=note)
        skew = slow["latest_clk_core"] - slow["earliest_early_clk_core"]
        skew_late = slow["latest_clk_core"] - slow["earliest_clk_core"]
        judge("clk_core_skew", "clk_core skew in the partition", skew, CLK_CORE_SKEW_PARTITION,
              skew <= CLK_CORE_SKEW_PARTITION, "ps", note=note, detail=f" ({skew_late:.1f} ps on late arrivals)")
        judge("rx_clk_insertion", "rx_clk insertion", slow["latest_rx_clk"], RX_CLK_INSERTION,
              slow["latest_rx_clk"] <= RX_CLK_INSERTION, "ps", note=note)
        skew = slow["latest_rx_clk"] - slow["earliest_early_rx_clk"]
        skew_late = slow["latest_rx_clk"] - slow["earliest_rx_clk"]
        judge("rx_clk_skew", "rx_clk skew", skew, RX_CLK_SKEW, skew <= RX_CLK_SKEW, "ps", note=note,
              detail=f" ({skew_late:.1f} ps on late arrivals)")
    else:
        instances = sorted(name[len("pin_clk_core_"):] for name in clocks[("slow", "func")]
                           if name.startswith("pin_clk_core_"))
        if len(instances) != figures["partitions"] or not instances:
            fail(CHECK, f"found {len(instances)} partition clock pins for {figures['partitions']} partitions")
        for corner in CORNERS:
            own = clocks[(corner, "func")]
            inner = partition["clocks"][f"{corner}_func"]
            latest = {"top flops": own["latest_clk_core"]}
            earliest = {"top flops": own["earliest_early_clk_core"]}
            for name in instances:
                latest[f"{name} flops"] = own[f"pin_clk_core_{name}"] + inner["latest_clk_core"]
                earliest[f"{name} flops"] = own[f"pin_early_clk_core_{name}"] + inner["earliest_early_clk_core"]
            say(CHECK, f"{arguments.level}: clk_core at {corner} from {min(earliest.values()):.1f} ps "
                       f"({min(earliest, key=earliest.get)}, early) to {max(latest.values()):.1f} ps "
                       f"({max(latest, key=latest.get)}, late)")
            pins = [own[f"pin_clk_core_{name}"] for name in instances]
            spread = max(pins) - min(pins)
            judge("clk_core_pin_spread", "clk_core spread over the partition pins", spread, PIN_SPREAD,
                  spread <= PIN_SPREAD, "ps", corner, note)
            if corner != "slow":
                continue
            judge("clk_core_insertion", "clk_core insertion, partition flops included", max(latest.values()),
                  CLK_CORE_INSERTION, max(latest.values()) <= CLK_CORE_INSERTION, "ps", corner, note)
            rx_latest = [own[f"pin_rx_clk_{name}"] + inner["latest_rx_clk"] for name in instances]
            rx_skew = [own[f"pin_rx_clk_{name}"] - own[f"pin_early_rx_clk_{name}"] + inner["latest_rx_clk"]
                       - inner["earliest_early_rx_clk"] for name in instances]
            judge("rx_clk_insertion", "rx_clk insertion from the top port", max(rx_latest), RX_CLK_INSERTION,
                  max(rx_latest) <= RX_CLK_INSERTION, "ps", corner, note)
            judge("rx_clk_skew", "rx_clk skew", max(rx_skew), RX_CLK_SKEW, max(rx_skew) <= RX_CLK_SKEW, "ps",
                  corner, note)
            judge("clk_cfg_insertion", "clk_cfg insertion", own["latest_clk_cfg"], CLK_CFG_INSERTION,
                  own["latest_clk_cfg"] <= CLK_CFG_INSERTION, "ps", corner, note)

            # Share of clk_core flops behind a regional gate
            # Spare flops hang on their region's clock, so they count like
            # any register on a gated or free branch.
            partition_flops = int(inner["registers_clk_core"])
            gated_pins = sum(str(own[f"pin_source_clk_core_{name}"]).startswith("gate") for name in instances)
            gated = own["gated_clk_core"] + gated_pins * partition_flops
            total = own["registers_clk_core"] + len(instances) * partition_flops
            share = 100.0 * gated / total
            judge("gated_flops", f"clk_core flops behind a gate ({int(gated)} of {int(total)}, spares included)", share,
                  GATED_SHARE, share >= GATED_SHARE, "%", corner, note)

        # Gate enables at every corner
        for corner in CORNERS:
            own = clocks[(corner, "func")]
            gates = [name[len("enable_exception_"):] for name in own if name.startswith("enable_exception_")]
            if not gates:
                fail(CHECK, f"no clock gate found at {corner}")
            excepted = [gate for gate in gates if own[f"enable_exception_{gate}"] != 0]
            slacks = [own[f"enable_slack_{gate}"] for gate in gates if f"enable_slack_{gate}" in own]
            worst = min(slacks) if slacks else None
            met = not excepted and worst is not None and worst >= 0
            extra = f" ({len(excepted)} under an exception)" if excepted else ""
            judge("gate_enables", f"worst enable setup slack of {len(gates)} gates{extra}", worst, 0.0, met,
                  "ps", corner, note)

    # Judge clock slew where the SDC limits it
    if limit and has_tree:
        for (corner, mode), values in clocks.items():
            judge("clock_slew", f"clock-tree slew in {mode}, {int(values['clock_slew_over'])} pins over",
                  values["clock_slew_worst"], float(limit), values["clock_slew_over"] == 0, "ps", corner, note)

    # Judge the layout
    share = 100.0 * figures["slvt_cells"] / figures["cells"]
    judge("slvt_share", f"SLVT share ({figures['slvt_cells']} of {figures['cells']} cells)", share,
          SLVT_SHARE, share <= SLVT_SHARE, "%", "", note)
    if partition:
        cells = figures["cells"] + figures["partitions"] * partition["cells"]
        slvt = figures["slvt_cells"] + figures["partitions"] * partition["slvt_cells"]
        judge("slvt_share_block", f"SLVT share of the block ({slvt} of {cells} cells)", 100.0 * slvt / cells,
              SLVT_SHARE, 100.0 * slvt / cells <= SLVT_SHARE, "%", "", note)
    freeze = figures["freeze_utilization_pct"]
    met = abs(freeze - arguments.utilization) <= UTILIZATION_TOLERANCE and figures["freeze_core_matches"]
    extra = "" if figures["freeze_core_matches"] else ", core differs from the floorplan's"
    placed = (f"now {figures['utilization_pct']:.1f}% with {figures['spare_cells']} spare cells of "
              f"{figures['spare_area_um2']:.1f} um2, {figures['utilization_without_spares_pct']:.1f}% without")
    judge("utilization", f"utilization at the floorplan{extra} ({placed})", freeze,
          f"{arguments.utilization:.0f} +/- {UTILIZATION_TOLERANCE:.0f}", met, "%", "", note)
    if partition:
        channels = figures["channels_um"]
        widest = max(channels) if channels else None
        met = len(channels) == figures["partitions"] - 1 and all(0 <= width <= CHANNEL_WIDTH for width in channels)
        met = met and figures["channel_cells"] == 0
        judge("channels", f"widest of {len(channels)} partition channels, {figures['channel_cells']} cells in them",
              widest, CHANNEL_WIDTH, met, "um", "", note)
    if arguments.reserved_layer:
        free = figures["reserved_free_pct"]
        judge("reserved_tracks", f"free {arguments.reserved_layer} tracks ({figures['reserved_tracks'] - figures['reserved_used_tracks']}"
              f" of {figures['reserved_tracks']})", free, f"{RESERVED_FREE:.1f}", free >= RESERVED_FREE, "%", "", note)

    # Judge the IR drop
    drop, source, current = ir_drop(arguments.signoff_report, database)
    if drop is None:
        judge("ir_drop", "static IR drop", None, arguments.ir_limit, False, "%", "",
              note=f": no sign-off report with ir_drop_pct for {database}")
    elif not current:
        judge("ir_drop", f"static IR drop from {source}", drop, arguments.ir_limit, None, "%", "",
              f", read on another database than {database}")
    else:
        judge("ir_drop", f"static IR drop from {source}", drop, arguments.ir_limit, drop <= arguments.ir_limit,
              "%", "", note)

    # Report
    width = max(len(description) for description, *_ in results)
    print(f"\n{'target':<{width}}  {'corner':<8}{'figure':<58}result")
    for description, corner, text, verdict in results:
        print(f"{description:<{width}}  {corner:<8}{text:<58}{verdict}")
    print()
    if arguments.pending:
        # The whole block's clk_core skew is judged by flat timing
        owned = {f"{key}_{suffix}" for key in ["targets", "clk_core_insertion", "clk_core_skew", "rx_clk_insertion",
                                               "rx_clk_skew", "clk_core_pin_spread", "clk_cfg_insertion",
                                               "gated_flops", "gate_enables", "clock_slew", "slvt_share",
                                               "slvt_share_block", "utilization", "channels", "reserved_tracks",
                                               "ir_drop"]} - {"clk_core_skew_top"}
        update_pending(arguments.pending, owned, rows, CHECK)
    if rows:
        fail(CHECK, f"{arguments.level}: {len(rows)} targets missed or not judged on a final database")
    say(CHECK, f"PASS {arguments.level}: every target met on {stage}")


if __name__ == "__main__":
    main()
