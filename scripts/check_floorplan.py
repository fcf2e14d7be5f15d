#!/usr/bin/env python3
# Floorplan and scan check

import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Run inside OpenROAD, whose Python has the database
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

UTILIZATION = (0.49, 0.55)
PIN_GRID = 0.048
COLUMN_GRID = 0.192
MAX_CHANNEL = 12.0
ASPECT = (1.8, 2.2)
BUFFERS = re.compile(r"^(BUF|HB)")


def settings(level):
    """Flow settings from the level's config.mk and its sign-off limits."""
    values = {}
    with open(os.path.join(ROOT, "flow", level, "config.mk")) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    with open(os.path.join(ROOT, "signoff", level + ".toml"), "rb") as handle:
        project = tomllib.load(handle)
    includes = project.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        with open(os.path.join(ROOT, name), "rb") as handle:
            project.setdefault("routing", {}).update(tomllib.load(handle).get("routing", {}))
    return values, project["routing"]


class Check:
    def __init__(self, level, path):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: {path} is missing")
        self.level = level
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.failures = 0
        self.config, self.routing = settings(level)

    def um(self, value):
        return value / self.dbu

    def result(self, passed, what):
        print(("pass " if passed else "FAIL ") + what, flush=True)
        if not passed:
            self.failures += 1

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    # Cells, taps and macros over the core, and no row or cell inside a halo
    def utilization(self):
        core = self.block.getCoreArea()
        area = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"):
                area += master.getWidth() * master.getHeight()
        share = area / (core.dx() * core.dy())
        if self.level == "rsu_slice":
            low, high = UTILIZATION
            self.result(low <= share <= high, f"utilization {100 * share:.1f}% within {100 * low:.0f} to {100 * high:.0f}%")
        else:
            rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in self.block.getRows())
            cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in self.block.getInsts() if not inst.getMaster().isBlock())
            print(f"info utilization {100 * share:.1f}% of the core with the slices, {100 * cells / rows:.1f}% of the spine's rows", flush=True)

    def keepouts(self):
        halo_x = round(float(self.config["MACRO_ROWS_HALO_X"]) * self.dbu)
        halo_y = round(float(self.config["MACRO_ROWS_HALO_Y"]) * self.dbu)
        zones = []
        for macro in self.macros():
            box = macro.getBBox()
            zones.append((macro.getName(), box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
        rows = 0
        for row in self.block.getRows():
            box = row.getBBox()
            for name, x0, y0, x1, y1 in zones:
                if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                    rows += 1
        self.result(rows == 0, f"keep-outs: {rows} rows reach into a macro halo")
        inside = 0
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            for name, x0, y0, x1, y1 in zones:
                if x0 + halo_x < x < x1 - halo_x and y0 + halo_y < y < y1 - halo_y:
                    inside += 1
        self.result(inside == 0, f"keep-outs: {inside} cells placed over a macro")

    # Routing layers and supply pins as the limits say
    def layers(self):
        top = self.routing["top_layer"]
        self.result(self.config.get("MAX_ROUTING_LAYER") == top, f"routing layers: flow stops at {self.config.get('MAX_ROUTING_LAYER')}, limit {top}")
        tech = self.db.getTech()
        highest = tech.findLayer(top).getRoutingLevel()
        supply = tech.findLayer(self.routing["top_supply_layer"]).getRoutingLevel()
        above = set()
        supply_layers = set()
        for net in self.block.getNets():
            for wire in net.getSWires():
                for shape in wire.getWires():
                    layer = shape.getTechLayer() if not shape.isVia() else None
                    if layer is not None and layer.getRoutingLevel() > supply:
                        above.add(layer.getName())
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if bterm.getSigType() in ("POWER", "GROUND"):
                        supply_layers.add(layer.getName())
                    elif layer.getRoutingLevel() > highest:
                        above.add(layer.getName())
        self.result(not above, f"routing layers: nothing above {top} for signals or {self.routing['top_supply_layer']} for supplies {sorted(above)}")
        self.result(supply_layers == {self.routing["top_supply_layer"]}, f"supply pins on {sorted(supply_layers)}")

    def pin(self, name):
        bterm = self.block.findBTerm(name)
        box = bterm.getBPins()[0].getBoxes()[0]
        return box.getTechLayer().getName(), (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2

    def edge(self, x, y):
        die = self.block.getDieArea()
        distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        return min(distances, key=distances.get)

    # The slice: banks upright at the sides, pins toward the lane, pins north on M5
    def slice_floorplan(self):
        core = self.block.getCoreArea()
        for macro in self.macros():
            name = macro.getName()
            box = macro.getBBox()
            if "bank_even" in name:
                placed = macro.getOrient() == "MY" and box.xMin() == core.xMin()
                self.result(placed, f"macro {name}: {macro.getOrient()} at the west core edge, pins east")
            elif "bank_odd" in name:
                placed = macro.getOrient() == "R0" and box.xMax() == core.xMax()
                self.result(placed, f"macro {name}: {macro.getOrient()} at the east core edge, pins west")
            else:
                self.result(False, f"macro {name} is not a bank")
            self.result(box.getDY() > box.getDX(), f"macro {name} stands upright")
        wrong = []
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            layer, x, y = self.pin(bterm.getName())
            on_track = abs((self.um(x) - 0.012) / PIN_GRID - round((self.um(x) - 0.012) / PIN_GRID)) < 1e-3
            if layer != "M5" or self.edge(x, y) != "north" or not on_track:
                wrong.append(bterm.getName())
        self.result(not wrong, f"pins: every signal pin on the north edge on an M5 track {wrong[:5]}")

    # The top: two rows of four around the spine, north row mirrored
    def top_floorplan(self):
        die = self.block.getDieArea()
        aspect = die.dx() / die.dy()
        self.result(ASPECT[0] <= aspect <= ASPECT[1], f"outline {self.um(die.dx()):.1f} x {self.um(die.dy()):.1f} um, {aspect:.2f}:1")
        slices = {}
        for macro in self.macros():
            found = re.search(r"g_slice\\?\[(\d+)", macro.getName())
            if found:
                slices[int(found.group(1))] = macro
        self.result(sorted(slices) == list(range(8)), f"eight slices, found {sorted(slices)}")
        if sorted(slices) != list(range(8)):
            return
        for row, orientation in ((range(0, 4), "R0"), (range(4, 8), "MX")):
            boxes = [slices[k].getBBox() for k in row]
            orients = [slices[k].getOrient() for k in row]
            self.result(all(o == orientation for o in orients), f"slices {row.start} to {row.stop - 1} {orients}, expected {orientation}")
            self.result(len({b.yMin() for b in boxes}) == 1, f"slices {row.start} to {row.stop - 1} in one row")
            for left, right in zip(boxes, boxes[1:]):
                channel = self.um(right.xMin() - left.xMax())
                pitch = self.um(right.xMin() - left.xMin())
                self.result(0 < channel <= MAX_CHANNEL, f"channel {channel:.3f} um at most {MAX_CHANNEL}")
                self.result(abs(pitch / COLUMN_GRID - round(pitch / COLUMN_GRID)) < 1e-6, f"column pitch {pitch:.3f} um a multiple of {COLUMN_GRID}")
            columns = [self.um(b.xMin()) for b in boxes]
            self.result(all(abs(c / COLUMN_GRID - round(c / COLUMN_GRID)) < 1e-6 for c in columns), f"columns {columns} on the {COLUMN_GRID} um grid")
        south_top = slices[0].getBBox().yMax()
        north_bottom = slices[4].getBBox().yMin()
        print(f"info spine {self.um(north_bottom - south_top):.2f} um high", flush=True)
        middle = (die.xMin() + die.dx() / 4, die.xMax() - die.dx() / 4)
        sides = {"job_": "north", "res_": "north", "fill_": "west", "cfg_": "south", "scan_": "south",
                 "test_mode": "south", "clk_": "south", "rst_": "south"}
        wrong = []
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            side = next(edge for prefix, edge in sides.items() if name.startswith(prefix))
            layer, x, y = self.pin(name)
            if self.edge(x, y) != side:
                wrong.append(name)
            elif side in ("north", "south") and not middle[0] <= x <= middle[1]:
                wrong.append(name)
            elif side == "west" and not south_top <= y <= north_bottom:
                wrong.append(name)
        self.result(not wrong, f"pins: links on their edges, north and south near the middle, fill at the spine {wrong[:5]}")

    def follow(self, net, seen):
        """Scan inputs, slice pins and ports reached from a net through buffers."""
        found = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" or (inst.getMaster().isBlock() and pin == "scan_in"):
                found.append(iterm)
            elif BUFFERS.match(inst.getMaster().getName()) and inst.getName() not in seen:
                seen.add(inst.getName())
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet():
                        found.extend(self.follow(out.getNet(), seen))
        found.extend(net.getBTerms())
        return found

    def root_port(self, iterm):
        """The port behind an input pin, through buffers, inverters and clock gates."""
        for _ in range(200):
            net = iterm.getNet()
            if net is None:
                return None
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
            if driver is None:
                return None
            inst = driver.getInst()
            inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getMTerm().getName() in ("A", "CLK")]
            if not inputs:
                return None
            iterm = inputs[0]
        return None

    # Every scan flop on one chain from scan_in to scan_out, one clock a chain
    def chains(self):
        flops = {inst.getName(): inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
        plain = [inst.getName() for inst in self.block.getInsts() if re.match(r"DFFHQN", inst.getMaster().getName())]
        excluded = self.config.get("SCAN_EXCLUDE", "").split()
        stray = [name for name in plain if not any(re.fullmatch(p.replace("*", ".*"), name) for p in excluded)]
        self.result(not stray, f"scan: {len(plain)} plain flops, none outside the synchronizers {stray[:3]}")
        if self.level == "arbutus_rsu":
            self.result(len(plain) > 0, "scan: synchronizer stages found and kept plain")
        ports = sorted(b.getName() for b in self.block.getBTerms() if b.getName().startswith("scan_in"))
        on_chain = set()
        for port in ports:
            index = port[len("scan_in"):].strip("[]") or "0"
            net = self.block.findBTerm(port).getNet()
            clocks = set()
            count = 0
            slices = []
            end = None
            while net is not None and end is None:
                reached = self.follow(net, set())
                scan_inputs = [r for r in reached if isinstance(r, odb.dbITerm)]
                outputs = [r for r in reached if isinstance(r, odb.dbBTerm) and r.getName().startswith("scan_out")]
                if len(scan_inputs) > 1:
                    self.result(False, f"scan chain {index} forks at {net.getName()}")
                    break
                if not scan_inputs:
                    end = outputs[0].getName() if outputs else "nothing"
                    break
                inst = scan_inputs[0].getInst()
                if inst.getMaster().isBlock():
                    slices.append(inst.getName())
                    net = inst.findITerm("scan_out").getNet()
                    continue
                if inst.getName() in on_chain:
                    self.result(False, f"scan chain {index} loops at {inst.getName()}")
                    break
                on_chain.add(inst.getName())
                clocks.add(self.root_port(inst.findITerm("CLK")))
                count += 1
                net = inst.findITerm("QN").getNet()
            expected = f"scan_out[{index}]" if "[" in port else "scan_out"
            self.result(end == expected, f"scan chain {index}: {count} flops {slices} from {port} to {end}")
            self.result(len(clocks) <= 1, f"scan chain {index} on one clock {sorted(c or '?' for c in clocks)}")
            if self.level == "arbutus_rsu" and index != "8":
                self.result(len(slices) == 1 and re.search(rf"g_slice\\?\[{index}\\?\]", slices[0]) is not None, f"scan chain {index} passes through slice {index}")
        enables = [name for name, flop in flops.items() if self.root_port(flop.findITerm("SE")) != "scan_en"]
        self.result(not enables, f"scan: every scan enable driven from scan_en {enables[:3]}")
        missing = set(flops) - on_chain
        self.result(not missing, f"scan: {len(flops) - len(missing)} of {len(flops)} scan flops on a chain")

    # Clock gates stay the RTL's ICGx1 cells
    def clock_gates(self):
        gates = [inst.getMaster().getName() for inst in self.block.getInsts() if inst.getMaster().getName().startswith("ICG")]
        other = sorted(set(gates) - {"ICGx1_ASAP7_75t_R"})
        self.result(gates and not other, f"clock gates: {len(gates)} ICGx1_ASAP7_75t_R {other}")

    def run(self):
        print(f"Checking {self.level} floorplan and scan", flush=True)
        self.utilization()
        self.keepouts()
        self.layers()
        if self.level == "rsu_slice":
            self.slice_floorplan()
        else:
            self.top_floorplan()
        self.clock_gates()
        self.chains()
        print(f"{self.failures} failures", flush=True)
        return 1 if self.failures else 0


if __name__ == "__main__":
    arguments = [a for a in sys.argv[1:] if a != "--"]
    if len(arguments) != 2 or arguments[0] not in ("rsu_slice", "arbutus_rsu"):
        sys.exit("usage: check_floorplan.py rsu_slice|arbutus_rsu DATABASE")
    sys.exit(Check(*arguments).run())
