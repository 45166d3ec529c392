"""Width table check of a layout.

The technology LEF gives some routing layers a width table
(LEF58_WIDTHTABLE) for wires in the layer's preferred direction. This
check reads every shape of those layers in the GDS, flattened through
every cell, and fails where a piece that runs in the layer's preferred
direction has a width that the table lacks, or where a shape is not a
rectangle (the layers are RECTONLY). A piece counts as running in the
preferred direction when it is at least as long that way as it is wide,
so squares are checked too; a piece across the preferred direction is
outside the table's scope and only counted.

The check reads each drawn shape on its own: two shapes that abut or
overlap side by side are not merged first. It reads the drawing datatype
that the KLayout technology's layer map gives each layer (M7 : 70/0), as
the kit's DRC deck does; the pin and label datatypes are not mask shapes
and are not read.

Usage: check_width_table.py --gds GDS --tech-lef LEF --lyt LYT [--out REPORT]
"""

import argparse
import re
import sys
from collections import Counter

import klayout.db as kdb


def read_tables(lef_path):
    """Width tables and directions of the LEF's routing layers, in nm."""
    bodies = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            match = re.match(r"LAYER\s+(\S+)", line)
            if match:
                name = match.group(1)
                bodies[name] = ""
                continue
            if name and re.match(r"END\s+%s\s*$" % re.escape(name), line):
                name = None
            elif name:
                bodies[name] += line
    tables = {}
    for name, body in bodies.items():
        match = re.search(r'LEF58_WIDTHTABLE\s+"([^"]*)"', body)
        if not match:
            continue
        rule = match.group(1)
        if re.search(r"WRONGDIRECTION|ORTHOGONAL", rule):
            raise SystemExit("width_table: %s has a table outside the preferred direction: %s" % (name, rule.strip()))
        widths = re.fullmatch(r"\s*WIDTHTABLE\s+([0-9.\s]+);\s*", rule)
        direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
        if not widths or not direction:
            raise SystemExit("width_table: cannot read the table or direction of %s" % name)
        tables[name] = (direction.group(1), sorted(round(float(w) * 1000) for w in widths.group(1).split()))
    if not tables:
        raise SystemExit("width_table: no width table in %s" % lef_path)
    return tables


def read_layer_map(lyt_path):
    """GDS layer and datatype of each drawn layer in the KLayout technology."""
    text = open(lyt_path).read()
    entries = re.findall(r"'(\w+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise SystemExit("width_table: no layer map in %s" % lyt_path)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--out")
    parser.add_argument("--list", type=int, default=50, help="faults listed in full")
    args = parser.parse_args()

    tables = read_tables(args.tech_lef)
    layer_map = read_layer_map(args.lyt)
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        raise SystemExit("width_table: %s has no single top cell" % args.gds)
    nm = layout.dbu * 1000

    lines = ["width_table: %s, top cell %s" % (args.gds, top.name)]
    faults = []
    total = 0
    for name, (direction, table) in tables.items():
        if name not in layer_map:
            raise SystemExit("width_table: %s has no GDS layer in %s" % (name, args.lyt))
        index = layout.find_layer(*layer_map[name])
        shapes = Counter()
        if index is not None:
            shapes_iter = top.begin_shapes_rec(index)
            while not shapes_iter.at_end():
                shape = shapes_iter.shape()
                cell = layout.cell(shapes_iter.cell_index()).name
                if shape.is_box():
                    box = shape.box
                elif shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                    polygon = shape.polygon
                    if not polygon.is_box():
                        box = polygon.bbox().transformed(shapes_iter.trans())
                        faults.append((name, "not a rectangle", cell, box, None))
                        shapes["not a rectangle"] += 1
                        shapes_iter.next()
                        continue
                    box = polygon.bbox()
                else:
                    shapes_iter.next()
                    continue
                box = box.transformed(shapes_iter.trans())
                width = round(box.width() * nm)
                height = round(box.height() * nm)
                along, across = (height, width) if direction == "VERTICAL" else (width, height)
                if along < across:
                    shapes["across the direction"] += 1
                elif across in table:
                    shapes["in the table"] += 1
                else:
                    shapes["outside the table"] += 1
                    faults.append((name, "%d nm wide" % across, cell, box, across))
                shapes_iter.next()
        total += sum(shapes.values())
        lines.append("width_table: %s (%s, table %s nm): %d shapes, %d in the table, %d across the direction, "
                     "%d outside the table, %d not rectangles"
                     % (name, direction.lower(), " ".join(str(w) for w in table), sum(shapes.values()),
                        shapes["in the table"], shapes["across the direction"], shapes["outside the table"],
                        shapes["not a rectangle"]))

    if not total:
        raise SystemExit("width_table: %s has no shape on any layer with a width table" % args.gds)
    for name, what, cell, box, _ in faults[:args.list]:
        lines.append("width_table: fault %s %s at (%.3f, %.3f) to (%.3f, %.3f) um, in cell %s"
                     % (name, what, box.left * layout.dbu, box.bottom * layout.dbu,
                        box.right * layout.dbu, box.top * layout.dbu, cell))
    if len(faults) > args.list:
        lines.append("width_table: %d more faults not listed" % (len(faults) - args.list))
    if faults:
        lines.append("width_table: FAIL, %d shapes outside the width table or not rectangles" % len(faults))
    else:
        lines.append("width_table: PASS, every piece in a preferred direction is in its layer's width table")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
