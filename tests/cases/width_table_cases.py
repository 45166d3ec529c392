"""Layouts for the width table check's test.

Writes BAD.gds with six faults and GOOD.gds with none, on the layers of
the kit's layer map (M2 20/0, M5 50/0, M6 60/0, M7 70/0), in um:
- bad: vertical M7 pieces 0.064 wide and 0.576, 1.344 and 20 tall, a
  horizontal M6 piece 0.064 tall, an L-shaped M5 polygon, and a
  horizontal M7 piece 0.064 tall in a cell placed turned by 90 degrees,
  which makes it a vertical piece 0.064 wide.
- good: vertical M7 pieces 0.032 and 0.544 wide, a horizontal M7 piece
  across the direction, a square M7 via landing 0.032 wide, a horizontal
  M6 piece 0.032 tall and a horizontal M2 piece 0.018 tall, and the
  turned cell with a horizontal M7 piece 0.032 tall.

Usage: width_table_cases.py BAD.gds GOOD.gds
"""

import sys

import klayout.db as kdb


def layout_with(boxes, turned_height):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    for (layer, x1, y1, x2, y2) in boxes:
        top.shapes(layout.layer(layer, 0)).insert(kdb.DBox(x1, y1, x2, y2))
    turned = layout.create_cell("TURNED")
    turned.shapes(layout.layer(70, 0)).insert(kdb.DBox(0, 0, 2.0, turned_height))
    top.insert(kdb.DCellInstArray(turned.cell_index(), kdb.DCplxTrans(1, 90, False, 50, 0)))
    return layout, top


bad, top = layout_with([(70, 0, 0, 0.064, 0.576), (70, 1, 0, 1.064, 1.344), (70, 2, 0, 2.064, 20),
                        (60, 0, 30, 5, 30.064)], 0.064)
top.shapes(bad.layer(50, 0)).insert(kdb.DPolygon([kdb.DPoint(10, 0), kdb.DPoint(10, 5), kdb.DPoint(10.024, 5),
                                                  kdb.DPoint(10.024, 0.024), kdb.DPoint(12, 0.024),
                                                  kdb.DPoint(12, 0)]))
bad.write(sys.argv[1])
good, top = layout_with([(70, 0, 0, 0.032, 20), (70, 1, 0, 1.544, 20), (70, 3, 0, 5, 0.064),
                         (70, 6, 0, 6.032, 0.032), (60, 0, 30, 5, 30.032), (20, 0, 40, 5, 40.018)], 0.032)
good.write(sys.argv[2])
