#!/usr/bin/env python3
# Slice supply feed points

# Prints the [power] sources of signoff/rsu_slice.toml: the V6 cuts where the
# top's M7 straps land on the slice's M6 supply pins, in the slice's own
# coordinates. Every column sees the same points, and the north row, mirrored
# about x, lands on its own pins at mirrored heights, which is the same set.
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])


def main(top_path, slice_path):
    for path in (top_path, slice_path):
        if not os.path.exists(path):
            sys.exit(f"slice_feeds: {path} is missing")
    top = odb.dbDatabase.create()
    odb.read_db(top, top_path)
    block = top.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    slice_db = odb.dbDatabase.create()
    odb.read_db(slice_db, slice_path)
    pins = {}
    for bterm in slice_db.getChip().getBlock().getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            pins[bterm.getNet().getName()] = [box for bpin in bterm.getBPins() for box in bpin.getBoxes() if box.getTechLayer().getName() == "M6"]
    first = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "rsu_slice" and inst.getOrient() == "R0")
    origin = first.getBBox()
    print("[power]")
    for net_name in ("VDD", "VSS"):
        points = set()
        for swire in block.findNet(net_name).getSWires():
            for wire in swire.getWires():
                via = wire.getTechVia() or wire.getBlockVia() if wire.isVia() else None
                if via is None or not via.getName().startswith("via6_7"):
                    continue
                x = (wire.xMin() + wire.xMax()) // 2 - origin.xMin()
                y = (wire.yMin() + wire.yMax()) // 2 - origin.yMin()
                if any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in pins[net_name]):
                    points.add((x, y))
        entries = ", ".join(f'["M6", {x / dbu:.3f}, {y / dbu:.3f}]' for x, y in sorted(points))
        print(f"sources.{net_name} = [{entries}]")
        print(f"# {net_name}: {len(points)} feed points", file=sys.stderr)


if __name__ == "__main__":
    arguments = [a for a in sys.argv[1:] if a != "--"]
    if len(arguments) != 2:
        sys.exit("usage: slice_feeds.py TOP_PDN_DB SLICE_DB")
    main(*arguments)
