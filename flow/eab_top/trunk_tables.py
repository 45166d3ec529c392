#!/usr/bin/env python3
# Trunk plan tables

import argparse
import os
import sys
import textwrap

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
MODES = ["func", "shift"]
PLANES = ["u_link0", "u_link1", "u_link2", "u_link3"]
GATES = ["u_gate_link0", "u_gate_link1", "u_gate_link2", "u_gate_link3", "u_gate_deskew0",
         "u_gate_deskew1", "u_gate_deskew2", "u_gate_deskew3", "u_gate_merge"]
TAPS = ["clk_free_tap", "clk_west_tap", "clk_south_tap", "clk_channel_tap", "clk_north_tap", "clk_divider_tap",
        "clk_enable_link_tap", "clk_enable_deskew_tap", "clk_enable_merge_tap"]
REGIONS = GATES[4:] + TAPS
SCAN_PINS = ["u_clocks.u_core_mux.u_mux/B1", "u_clocks.u_cfg_mux.u_mux/B1"] + [
    f"{plane}/scan_clk" for plane in PLANES]


def fail(message):
    print(f"trunk_tables: {message}", file=sys.stderr)
    sys.exit(1)


def read_session(path, corner, mode):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        kind, rest = fields[0], fields[1:]
        if kind in ("session", "parasitics", "database"):
            values[kind] = " ".join(rest)
        elif kind == "partition_spread":
            values[kind] = rest[0]
        elif kind == "scan_buffers":
            values[kind] = rest
        else:
            values[(kind, rest[0])] = rest[1:]
    if values.get("session") != f"{corner} {mode}":
        fail(f"{path} holds session '{values.get('session')}', not {corner} {mode}")
    return values


def need(session, key, where):
    if key not in session:
        fail(f"{where} has no value for {key if isinstance(key, str) else ' '.join(key)}")
    return session[key]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False)


def heading(text):
    return f"{text}\n{'~' * len(text)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--values", required=True, help="folder of the sessions' value files")
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read every session
    sessions = {}
    for corner, _ in CORNERS:
        for mode in MODES:
            path = f"{args.values}/trunk_tables_{corner}_{mode}.values"
            sessions[corner, mode] = read_session(path, corner, mode)
            print(f"trunk_tables: read {path}")
    for key, session in sessions.items():
        if session.get("database") != os.path.abspath(args.database):
            fail(f"{' '.join(key)} was timed on {session.get('database')}, not {args.database}")
    parasitics = {session["parasitics"] for session in sessions.values()}
    if len(parasitics) != 1:
        fail(f"sessions disagree on parasitics: {sorted(parasitics)}")
    parasitics = parasitics.pop()

    def value(corner, mode, key):
        return need(sessions[corner, mode], key, f"{corner} {mode}")

    # Partition pins
    pin_tables = []
    for mode, clock in (("func", "clk_core"), ("shift", "scan_clk")):
        rows = []
        for plane in PLANES:
            rows.append([f"``{plane}``"] + [
                "{} to {}".format(*value(corner, mode, ("partition_pin", plane))) for corner, _ in CORNERS])
        rows.append(["spread (late)"] + [value(corner, mode, "partition_spread") for corner, _ in CORNERS])
        pin_tables.append((mode, clock, table(["Pin"] + [label for _, label in CORNERS], rows)))

    # Gate enables
    rows = []
    for gate in GATES:
        rows.append([f"``{gate}``"] + [value(corner, mode, ("enable_slack", gate))[0]
                                       for mode in MODES for corner, _ in CORNERS])
    enable_table = table(["Gate"] + [f"{label} {mode}" for mode in MODES for _, label in CORNERS], rows)

    # Taps
    rows = []
    reference = sessions["slow", "func"]
    for tap in TAPS:
        placed = need(reference, ("tap", tap), "slow func")
        for key, session in sessions.items():
            if need(session, ("tap", tap), " ".join(key)) != placed:
                fail(f"{tap} differs between sessions")
        instance, x, y, count = placed
        rows.append([f"``{instance}``", x, y, count])
    tap_table = table(["Instance", "x (um)", "y (um)", "Clock pins"], rows)

    # Regions
    rows = []
    for region in REGIONS:
        counts = {value(corner, "func", ("region", region))[0] for corner, _ in CORNERS}
        if len(counts) != 1:
            fail(f"{region} differs in clock pins between corners")
        row = [f"``{region}``", counts.pop()]
        for corner, _ in CORNERS:
            _, earliest, latest, skew = value(corner, "func", ("region", region))
            row += [f"{earliest} to {latest}", skew]
        rows.append(row)
    region_header = ["Region", "Clock pins"]
    for _, label in CORNERS:
        region_header += [f"{label} insertion", f"{label} skew"]
    region_table = table(region_header, rows)

    # Scan clock
    counts = {tuple(value(corner, "shift", "scan_buffers")) for corner, _ in CORNERS}
    if len(counts) != 1:
        fail("scan_clk buffer counts differ between corners")
    port_buffers, delay_buffers = counts.pop()
    rows = []
    for pin in SCAN_PINS:
        row = [f"``{pin}``"]
        for corner, _ in CORNERS:
            row += value(corner, "shift", ("scan_pin", pin))
        rows.append(row)
    scan_header = ["Pin"]
    for _, label in CORNERS:
        scan_header += [f"{label} arrival", f"{label} slew"]
    scan_table = table(scan_header, rows)

    # Write the document
    basis = (f"and the parasitics extracted into ``{args.spef}``" if args.spef
             else "with parasitics estimated from the placement")
    text = [
        ".. Generated by make trunk-tables (flow/eab_top/trunk_tables.tcl and",
        "   flow/eab_top/trunk_tables.py). Do not edit.",
        f"   Database {args.database}, SPEF {args.spef or 'none'}, commit {args.commit}.",
        "",
        paragraph(f"These tables are generated by ``make trunk-tables`` from ``{args.database}`` {basis}, "
                  f"at commit ``{args.commit}``. Each corner and mode is timed in an openroad session of "
                  "its own, and every figure is in ps unless marked."),
        "",
        heading("Partition clock pins"),
        "",
        paragraph("Arrival at each partition's clk_core pin, earliest to latest. In shift mode the root "
                  "mux passes scan_clk to the same pins. The spread compares late arrivals."),
        "",
    ]
    for mode, clock, rendered in pin_tables:
        text += [f"{'Functional' if mode == 'func' else 'Shift'} mode ({clock}):", "", rendered, ""]
    text += [
        heading("Gate enables"),
        "",
        paragraph("Setup slack at each gate's ICG ``ENA`` pin. In shift mode test_mode is left free so "
                  "that the gates pass scan_clk, and the clock muxes and the partitions' scan clock "
                  "gates are held in their shift state."),
        "",
        enable_table,
        "",
        heading("Taps"),
        "",
        paragraph("Legalized position (lower left corner) of each ungated tap and enable tap, and the "
                  "register and SRAM clock pins below it through its tree and delay buffers."),
        "",
        tap_table,
        "",
        heading("Regions"),
        "",
        paragraph("Clock arrival at the register and SRAM clock pins of each region in functional mode. "
                  "Insertion runs from the earliest early arrival to the latest late arrival, and skew "
                  "compares late arrivals only, so the derates do not count as skew. The regions of "
                  "``u_gate_link0`` to ``u_gate_link3`` are the partitions, whose flops the partition "
                  "view does not show at the top, so they are left out here. ``make checks-flat`` "
                  "times them flat."),
        "",
        region_table,
        "",
        heading("Scan clock"),
        "",
        paragraph(f"In shift mode scan_clk passes {port_buffers} buffers from its port to the root muxes, "
                  f"and the configuration mux takes {delay_buffers} more in the ``scan_cfg_delay`` chain. "
                  "Late arrival and slew at the root muxes and at each partition's scan_clk pin:"),
        "",
        scan_table,
        "",
    ]
    with open(args.output, "w") as output:
        output.write("\n".join(text))
    print(f"trunk_tables: wrote {args.output}")


if __name__ == "__main__":
    main()
