#!/usr/bin/env python3
# Partition and spine utilization

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7")

# Run inside OpenROAD, whose Python has the database
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLICES = 8


class Failure(Exception):
    pass


def config(level):
    values = {}
    with open(os.path.join(ROOT, "flow", level, "config.mk")) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def load(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise Failure(f"{path} holds no design")
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def physical(master):
    return master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()) is not None


def area(box):
    return max(box[2] - box[0], 0) * max(box[3] - box[1], 0)


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def corners(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def standard_cells(block):
    """Standard cells by area, and what was left out by master."""
    cells = []
    left_out = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if physical(master):
            left_out[master.getName()] = left_out.get(master.getName(), 0) + 1
            continue
        cells.append(inst)
    return cells, left_out


def share(used, free, what):
    if free <= 0:
        raise Failure(f"{what}: no free area")
    value = 100.0 * used / free
    if value > 100.0:
        raise Failure(f"{what}: {value:.1f}% is above 100%")
    return value


def left_out_text(left_out):
    if not left_out:
        return "none present"
    return ", ".join(f"{count} {name}" for name, count in sorted(left_out.items()))


def slice_utilization(path):
    """Standard cells over the core less the SRAMs and their halos."""
    print(f"rsu_slice: {path}", flush=True)
    block, dbu = load(path)
    settings = config("rsu_slice")
    try:
        halo_x = float(settings["MACRO_ROWS_HALO_X"]) * dbu
        halo_y = float(settings["MACRO_ROWS_HALO_Y"]) * dbu
    except (KeyError, ValueError):
        raise Failure("flow/rsu_slice/config.mk gives no SRAM halo (MACRO_ROWS_HALO_X, MACRO_ROWS_HALO_Y)")
    core = corners(block.getCoreArea())
    cells, left_out = standard_cells(block)
    if not cells:
        raise Failure("rsu_slice: no standard cells")
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)

    # Take the SRAMs and their halos out of the core
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 2:
        raise Failure(f"rsu_slice: expected two SRAMs, found {len(macros)}")
    taken = 0
    zones = []
    for macro in macros:
        box = corners(macro.getBBox())
        zone = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        clipped = (max(zone[0], core[0]), max(zone[1], core[1]), min(zone[2], core[2]), min(zone[3], core[3]))
        taken += area(clipped) - sum(overlap(clipped, other) for other in zones)
        zones.append(clipped)
    free = area(core) - taken
    value = share(cell_area, free, "rsu_slice")

    print(f"rsu_slice: core {area(core) / dbu ** 2:.1f} um2, SRAMs with {halo_x / dbu:g} um halo "
          f"{taken / dbu ** 2:.1f} um2, free {free / dbu ** 2:.1f} um2", flush=True)
    print(f"rsu_slice: {len(cells)} standard cells, {cell_area / dbu ** 2:.1f} um2; left out: "
          f"{left_out_text(left_out)}", flush=True)
    return value, cell_area / dbu ** 2


def top_utilization(path, slice_cell_area):
    """The top's own cells in the spine over the spine's free area, and the whole die."""
    print(f"arbutus_rsu: {path}", flush=True)
    block, dbu = load(path)
    core = corners(block.getCoreArea())
    die = corners(block.getDieArea())
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "rsu_slice"]
    if len(slices) != SLICES:
        raise Failure(f"arbutus_rsu: expected {SLICES} rsu_slice instances, found {len(slices)}")
    if any(not inst.isPlaced() for inst in slices):
        raise Failure("arbutus_rsu: a slice is not placed")

    # Find the spine between the two rows of slices
    rows = sorted({inst.getBBox().yMin() for inst in slices})
    if len(rows) != 2:
        raise Failure(f"arbutus_rsu: slices in {len(rows)} rows, expected two")
    south = [inst for inst in slices if inst.getBBox().yMin() == rows[0]]
    north = [inst for inst in slices if inst.getBBox().yMin() == rows[1]]
    bottom = max(inst.getBBox().yMax() for inst in south)
    top = min(inst.getBBox().yMin() for inst in north)
    if top <= bottom:
        raise Failure("arbutus_rsu: the rows of slices leave no spine")
    band = (core[0], bottom, core[2], top)

    # Free area: the rows in the band less any placement blockage over them
    blockages = [corners(b.getBBox()) for b in block.getBlockages()]
    free = 0
    for row in block.getRows():
        box = corners(row.getBBox())
        inside = (max(box[0], band[0]), max(box[1], band[1]), min(box[2], band[2]), min(box[3], band[3]))
        free += area(inside) - sum(overlap(inside, b) for b in blockages)

    # Cells of the top whose centre lies in the band
    cells, left_out = standard_cells(block)
    if not cells:
        raise Failure("arbutus_rsu: no standard cells")
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    if unplaced:
        raise Failure(f"arbutus_rsu: {len(unplaced)} standard cells are not placed, such as {unplaced[0]}")
    spine_area = 0
    spine_count = 0
    total_area = 0
    for inst in cells:
        box = inst.getBBox()
        size = inst.getMaster().getWidth() * inst.getMaster().getHeight()
        total_area += size
        if band[1] <= (box.yMin() + box.yMax()) // 2 < band[3]:
            spine_area += size
            spine_count += 1
    spine = share(spine_area, free, "spine")
    slice_outline = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in slices)

    die_area = area(die)
    whole = share(total_area + slice_outline, die_area, "die")
    print(f"arbutus_rsu: spine {(top - bottom) / dbu:.2f} um high, {area(band) / dbu ** 2:.1f} um2, "
          f"free {free / dbu ** 2:.1f} um2 in rows", flush=True)
    print(f"arbutus_rsu: {spine_count} of the top's {len(cells)} standard cells in the spine, "
          f"{spine_area / dbu ** 2:.1f} um2; left out: {left_out_text(left_out)}", flush=True)
    results = [("spine, the top's cells over its free area", spine),
               ("die, the top's cells and the eight slice outlines over the die", whole)]
    if slice_cell_area is not None:
        cells_only = share(total_area / dbu ** 2 + SLICES * slice_cell_area, die_area / dbu ** 2, "die")
        results.append(("die, standard cells of the whole design over the die", cells_only))
    print(f"arbutus_rsu: die {(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um, "
          f"{die_area / dbu ** 2:.1f} um2", flush=True)
    return results


def main():
    parser = argparse.ArgumentParser(description="Utilization of the slice, the spine and the die.")
    parser.add_argument("--slice", default=os.path.join(RESULTS, "rsu_slice", "final", "6_final.odb"))
    parser.add_argument("--top", default=os.path.join(RESULTS, "arbutus_rsu", "final", "6_final.odb"),
                        help="top database, or 'none' for the slice alone")
    arguments = [a for a in sys.argv[1:] if a != "--"]
    args = parser.parse_args(arguments)

    try:
        start = 100.0 * float(config("rsu_slice")["SLICE_UTILIZATION"])
    except (KeyError, ValueError):
        raise Failure("flow/rsu_slice/config.mk gives no SLICE_UTILIZATION")
    rows = []
    slice_value, slice_cells = slice_utilization(args.slice)
    rows.append(("rsu_slice", "standard cells over the core less the SRAMs and halos", slice_value))
    if args.top != "none":
        for what, value in top_utilization(args.top, slice_cells):
            rows.append(("arbutus_rsu", what, value))

    print("")
    print("| Level | Measure | Utilization | Starting figure |")
    print("|---|---|---|---|")
    for level, what, value in rows:
        print(f"| {level} | {what} | {value:.1f}% | {f'{start:.0f}%' if level == 'rsu_slice' else ''} |")
    print("")
    print("Fill, tap and decap cells are left out. A level without cells, or above 100%, fails.")
    print("pass: utilization measured", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL {error}", flush=True)
        sys.exit(1)
