# Layout figures for the target check

import json
import os
import re

import odb

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_")

# Spare cells are counted apart from the working logic: their area joins
# the placed utilization, but not the cell count or the SLVT share.
SPARE = re.compile(r"^spare_")


def open_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


def area(box, units):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / units / units


def utilization(block, partition_master):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    cell_area = 0.0
    macro_area = 0.0
    footprints = 0.0
    cells = 0
    slvt = 0
    spare_cells = 0
    spare_area = 0.0
    for instance in block.getInsts():
        master = instance.getMaster()
        name = master.getName()
        box = instance.getBBox()
        if name == partition_master:
            footprints += area(box, units)
        elif master.isBlock():
            macro_area += area(box, units)
        elif SPARE.match(instance.getName()):
            spare_cells += 1
            spare_area += master.getWidth() * master.getHeight() / units / units
        elif not PHYSICAL.match(name):
            cells += 1
            slvt += name.endswith("_SL")
            cell_area += master.getWidth() * master.getHeight() / units / units
    core_area = area(core, units)
    return {
        "cells": cells,
        "slvt_cells": slvt,
        "spare_cells": spare_cells,
        "spare_area_um2": spare_area,
        "cell_area_um2": cell_area,
        "macro_area_um2": macro_area,
        "partition_area_um2": footprints,
        "core_area_um2": core_area,
        "utilization_pct": 100.0 * (cell_area + spare_area + macro_area) / (core_area - footprints),
        "utilization_without_spares_pct": 100.0 * (cell_area + macro_area) / (core_area - footprints),
        "core": [core.xMin(), core.yMin(), core.xMax(), core.yMax()],
    }


figures = {}
database, block = open_block(os.environ["TARGET_DB"])
units = block.getDbUnitsPerMicron()
partition_master = os.environ.get("PARTITION_MASTER", "")
figures.update(utilization(block, partition_master))
print(f"targets: {os.environ['TARGET_DB']}: {figures['cells']} cells, {figures['slvt_cells']} SLVT, "
      f"{figures['spare_cells']} spare cells ({figures['spare_area_um2']:.2f} um2), "
      f"utilization {figures['utilization_pct']:.2f}% ({figures['utilization_without_spares_pct']:.2f}% without spares)",
      flush=True)

# Utilization at the floorplan
# The outline was set from this database, before placement and repair
# added buffers, and its core must be the final one.
freeze_path = os.environ.get("FREEZE_DB", "")
if freeze_path:
    _, freeze_block = open_block(freeze_path)
    freeze = utilization(freeze_block, partition_master)
    figures["freeze_utilization_pct"] = freeze["utilization_pct"]
    figures["freeze_core_matches"] = freeze["core"] == figures["core"]
    print(f"targets: {freeze_path}: utilization {freeze['utilization_pct']:.2f}% at the floorplan", flush=True)

# Channels between partitions
partitions = sorted((instance.getBBox() for instance in block.getInsts()
                     if instance.getMaster().getName() == partition_master), key=lambda box: -box.yMax())
figures["partitions"] = len(partitions)
figures["channels_um"] = [(upper.yMin() - lower.yMax()) / units for upper, lower in zip(partitions, partitions[1:])]

# Count cells in the channels
# A plain channel holds no cell between the partitions' west and east edges.
channel_cells = 0
for upper, lower in zip(partitions, partitions[1:]):
    west = min(upper.xMin(), lower.xMin())
    east = max(upper.xMax(), lower.xMax())
    for instance in block.getInsts():
        box = instance.getBBox()
        if (box.xMax() > west and box.xMin() < east and box.yMin() < upper.yMin() and box.yMax() > lower.yMax()
                and not instance.getMaster().isBlock() and not PHYSICAL.match(instance.getMaster().getName())):
            channel_cells += 1
figures["channel_cells"] = channel_cells

# Free M7 tracks
# A track is free when no wire, strap or pin on M7 touches it anywhere on
# the die. Routing blockages do not count, since they hold the band free.
reserved_layer = os.environ.get("RESERVED_LAYER", "")
if reserved_layer:
    layer = database.getTech().findLayer(reserved_layer)
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise SystemExit(f"targets: no track grid on {reserved_layer}")
    vertical = layer.getDirection() == "VERTICAL"
    tracks = sorted(grid.getGridX() if vertical else grid.getGridY())
    spans = []

    def keep(box):
        spans.append((box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax()))

    for net in block.getNets():
        for special in net.getSWires():
            for box in special.getWires():
                if not box.isVia() and box.getTechLayer().getName() == reserved_layer:
                    keep(box)
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.layer is not None and shape.layer.getName() == reserved_layer and not shape.shape.isVia():
                    keep(shape.shape)
    for terminal in block.getBTerms():
        for pin in terminal.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == reserved_layer:
                    keep(box)
    spans.sort()
    used = 0
    for track in tracks:
        hit = False
        for low, high in spans:
            if low > track:
                break
            if high >= track:
                hit = True
                break
        used += hit
    figures["reserved_tracks"] = len(tracks)
    figures["reserved_used_tracks"] = used
    figures["reserved_free_pct"] = 100.0 * (len(tracks) - used) / len(tracks)
    print(f"targets: {reserved_layer}: {len(tracks) - used} of {len(tracks)} tracks free", flush=True)

with open(os.environ["TARGET_FIGURES"], "w") as handle:
    json.dump(figures, handle, indent=1)
