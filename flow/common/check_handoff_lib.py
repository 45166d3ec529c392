#!/usr/bin/env python3
# AXI arcs of the top's hand-off Liberty against the routed top

import argparse
import os
import re
import subprocess
import sys

CHECK = "check_handoff_lib"
HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ["slow", "fast"]
SIDES = ["view", "routed"]

# Limits on the view's slack less the routed top's, in ps
# The view's AXI arcs come from the timing of the routed top as the parent
# sees it, so the two agree to within the driver's delay into a lumped pin
# capacitance instead of the port's RC net (0.8 ps on release 1.1).
OPTIMISM_LIMIT = 3.0
# An output has one clock-to-output table, which carries the late path, and
# the parent takes it for the early path too. The output's hold slack in
# the view is therefore optimistic by the early-to-late spread of the
# launching register's clock branch and the output path, up to 15.2 ps at
# SS and 7.4 ps at FF on release 1.1.
OUTPUT_HOLD_LIMIT = 17.0
# A view more pessimistic than this costs the integrator margin for nothing.
PESSIMISM_LIMIT = 20.0

FIGURE = re.compile(r"^(\S+) (in|out) (rise|fall) (setup|hold) (none|-?\d+\.\d+)$")
EDGE = re.compile(r"^clk_cfg_out rise (late|early) (-?\d+\.\d+)$")


def say(text):
    print(f"{CHECK}: {text}", flush=True)


def fail(text):
    print(f"{CHECK}: FAIL {text}", flush=True)
    sys.exit(1)


# Parent netlist
# It holds eab_top as one cell, each pin on a port of the same name, from
# the port declarations of the routed netlist.
def write_parent(netlist, path):
    with open(netlist) as handle:
        head = handle.read(200000)
    header = re.search(r"^module eab_top\s*\(([^;]*)\);", head, re.M)
    if header is None:
        fail(f"no eab_top module at the start of {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    declarations = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", head, re.M):
        declarations[name] = f"{direction} {width}{name};"
    missing = [name for name in names if name not in declarations]
    if missing:
        fail(f"{netlist} declares no direction for {', '.join(missing)}")
    lines = [f"module eab_parent ({', '.join(names)});"]
    lines += [f"  {declarations[name]}" for name in names]
    lines.append(f"  eab_top u_eab ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"parent with {len(names)} ports in {path}")


def read_figures(path, log):
    figures = {}
    edges = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        fail(f"no figures in {path}, see {log}")
    for line in lines:
        figure = FIGURE.match(line)
        edge = EDGE.match(line)
        if figure:
            port, direction, data_edge, check, value = figure.groups()
            figures[(port, direction, data_edge, check)] = None if value == "none" else float(value)
        elif edge:
            edges[edge.group(1)] = float(edge.group(2))
        else:
            fail(f"cannot parse '{line}' in {path}")
    if not figures or set(edges) != {"late", "early"}:
        fail(f"{path} is incomplete, see {log}")
    return figures, edges


def group_of(port):
    return port.split("[")[0]


def compare(corner, view, routed):
    lines = []
    failures = []
    untimed = []
    groups = {}
    for key in sorted(set(view) | set(routed)):
        port, direction, data_edge, check = key
        view_slack = view.get(key)
        routed_slack = routed.get(key)
        name = f"{port} {data_edge} {'input' if direction == 'in' else 'output'} {check}"
        if view_slack is None and routed_slack is None:
            untimed.append(f"{port} {check}")
            continue
        if view_slack is None:
            failures.append(f"{corner}: {name} has no arc in the view (routed slack {routed_slack:.1f} ps)")
            continue
        if routed_slack is None:
            failures.append(f"{corner}: {name} has an arc in the view but no path on the routed top")
            continue
        difference = view_slack - routed_slack
        limit = OUTPUT_HOLD_LIMIT if (direction, check) == ("out", "hold") else OPTIMISM_LIMIT
        if difference > limit:
            failures.append(f"{corner}: {name} is {difference:.1f} ps optimistic in the view (limit {limit:.1f} ps)")
        elif difference < -PESSIMISM_LIMIT:
            failures.append(f"{corner}: {name} is {-difference:.1f} ps pessimistic in the view "
                            f"(limit {PESSIMISM_LIMIT:.1f} ps)")
        row = groups.setdefault((direction, check, group_of(port)), {"ports": set(), "view": [], "routed": [],
                                                                    "difference": []})
        row["ports"].add(port)
        row["view"].append(view_slack)
        row["routed"].append(routed_slack)
        row["difference"].append(difference)

    # A session that times nothing must not pass as agreement
    order = {("in", "setup"): 0, ("in", "hold"): 1, ("out", "setup"): 2, ("out", "hold"): 3}
    for direction, check in order:
        if not any(key[:2] == (direction, check) for key in groups):
            failures.append(f"{corner}: no AXI {'input' if direction == 'in' else 'output'} {check} "
                            f"was timed on both sides")

    lines.append(f"{corner}: worst slack of each AXI port group, view in the parent and routed top, in ps")
    lines.append(f"{'group':<16}{'check':<14}{'ports':>6}{'view':>10}{'routed':>10}{'view - routed':>18}")
    for (direction, check, group), row in sorted(groups.items(), key=lambda item: (order[item[0][:2]], item[0][2])):
        spread = f"{min(row['difference']):+.1f} .. {max(row['difference']):+.1f}"
        lines.append(f"{group:<16}{('input ' if direction == 'in' else 'output ') + check:<14}"
                     f"{len(row['ports']):>6}{min(row['view']):>10.1f}{min(row['routed']):>10.1f}{spread:>18}")
    if untimed:
        lines.append(f"untimed on both sides: {', '.join(sorted(set(untimed)))}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--partition-views", required=True, nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--kit-libs", required=True, nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--macro-libs", required=True, nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    report_file = os.path.join(arguments.out, "report.txt")
    if os.path.exists(report_file):
        os.remove(report_file)

    # Check the inputs
    kit_libs = [libs.split() for libs in arguments.kit_libs]
    inputs = [*arguments.views, *arguments.partition_views, *arguments.macro_libs, *kit_libs[0], *kit_libs[1],
              arguments.netlist, arguments.spef, arguments.sdc]
    for path in inputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    parent = os.path.join(arguments.out, "eab_parent.v")
    write_parent(arguments.netlist, parent)

    # Time each side and corner in its own sta session
    sessions = []
    for index, corner in enumerate(CORNERS):
        for side in SIDES:
            if side == "view":
                libs = kit_libs[index] + [arguments.views[index]]
            else:
                libs = kit_libs[index] + arguments.macro_libs + [arguments.partition_views[index]]
            name = f"{side}_{corner}"
            figures = os.path.join(arguments.out, f"{name}.txt")
            log = os.path.join(arguments.out, f"{name}.log")
            for stale in (figures, log):
                if os.path.exists(stale):
                    os.remove(stale)
            environment = dict(os.environ, LIB_CHECK_SIDE=side, LIB_CHECK_CORNER=corner, LIB_CHECK_LIBS=" ".join(libs),
                               LIB_CHECK_SDC=arguments.sdc, LIB_CHECK_PARENT=parent,
                               LIB_CHECK_NETLIST=arguments.netlist, LIB_CHECK_SPEF=arguments.spef,
                               LIB_CHECK_FIGURES=figures)
            say(f"sta on the {side} at {corner} > {log}")
            with open(log, "w") as handle:
                try:
                    process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit",
                                                os.path.join(HERE, "check_handoff_lib.tcl")],
                                               stdout=handle, stderr=subprocess.STDOUT, env=environment)
                except FileNotFoundError:
                    fail("sta is not installed")
            sessions.append((corner, side, figures, log, process))

    # Collect the figures
    # A failed session stops the others, which would run on unattended.
    def give_up(text):
        for session in sessions:
            session[4].kill()
        fail(text)

    results = {}
    for corner, side, figures, log, process in sessions:
        try:
            status = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            give_up(f"sta timed out on the {side} at {corner}, see {log}")
        with open(log) as handle:
            text = handle.read()
        if status != 0 or re.search(r"^Error", text, re.M) or "check_handoff_lib: done" not in text:
            give_up(f"sta failed on the {side} at {corner}, see {log}")
        results[(corner, side)] = read_figures(figures, log)
        say(f"{side} at {corner}: {len(results[(corner, side)][0])} figures")

    # Compare and report
    report = [f"views: {', '.join(arguments.views)}", f"routed top: {arguments.netlist} with {arguments.spef}"]
    failures = []
    for corner in CORNERS:
        view, view_edges = results[(corner, "view")]
        routed, routed_edges = results[(corner, "routed")]
        lines, corner_failures = compare(corner, view, routed)
        report += [""] + lines
        report.append(f"clk_cfg_out rise at the pin from an ideal clk_core edge: view {view_edges['late']:.1f} ps, "
                      f"routed {routed_edges['late']:.1f} ps late and {routed_edges['early']:.1f} ps early")
        difference = view_edges["late"] - routed_edges["late"]
        if abs(difference) > OPTIMISM_LIMIT:
            corner_failures.append(f"{corner}: the view's clk_cfg_out edge is {difference:+.1f} ps off the routed "
                                   f"late edge (limit {OPTIMISM_LIMIT:.1f} ps)")
        failures += corner_failures
    report += ["", f"limits: {OPTIMISM_LIMIT:.1f} ps optimistic ({OUTPUT_HOLD_LIMIT:.1f} ps on output hold), "
                   f"{PESSIMISM_LIMIT:.1f} ps pessimistic"]
    print("\n".join(report), flush=True)
    with open(report_file, "w") as handle:
        handle.write("\n".join(report + [f"FAIL {failure}" for failure in failures]) + "\n")
    if failures:
        for failure in failures[:20]:
            say(f"FAIL {failure}")
        if len(failures) > 20:
            say(f"and {len(failures) - 20} more, see {report_file}")
        fail(f"{len(failures)} AXI figures of the view disagree with the routed top")
    say(f"PASS: the AXI arcs of {' and '.join(arguments.views)} are within the limits of the routed top")


if __name__ == "__main__":
    main()
