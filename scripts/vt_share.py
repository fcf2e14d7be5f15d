#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7")
LIMIT = 32.0
SLICES = 8
VT = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("fakeram_256x128", "rsu_slice")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class Failure(Exception):
    pass


def masters_from_database(path):
    """Master names of every instance of a database."""
    try:
        import odb
    except ImportError:
        raise Failure("an .odb input needs OpenROAD's Python")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        raise Failure(f"{path} holds no design")
    names = []
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        kind = "physical" if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") else None
        names.append((master.getName(), kind))
    return names


def masters_from_netlist(path, top):
    """Master names of every leaf instance of a Verilog netlist, through its hierarchy."""
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            found = re.match(r"module\s+(\\\S+|\w+)", text)
            if found:
                current = found.group(1).lstrip("\\")
                modules[current] = []
                continue
            if text.startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if current is not None and found and found.group(1) not in KEYWORDS:
                modules[current].append(found.group(1).lstrip("\\"))
    if top not in modules:
        raise Failure(f"{path} has no module {top}")

    # Expand the hierarchy from the level's own module
    names = []
    pending = [top]
    depth = 0
    while pending:
        depth += 1
        if depth > 1000000:
            raise Failure(f"{path}: the hierarchy does not end")
        module = pending.pop()
        for master in modules[module]:
            if master in modules:
                pending.append(master)
            else:
                names.append((master, None))
    return names


def masters_from_list(path):
    """Master names, one a line, from a cell list; '#' starts a comment."""
    names = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                names.append((text, None))
    return names


def count(level, path):
    if not os.path.isfile(path):
        raise Failure(f"{level}: {path} is missing")
    if path.endswith(".odb"):
        names = masters_from_database(path)
    elif path.endswith(".v"):
        names = masters_from_netlist(path, level)
    else:
        names = masters_from_list(path)
    counts = {vt: 0 for vt in VT.values()}
    physical = {}
    macros = {}
    for name, kind in names:
        if name in MACROS:
            macros[name] = macros.get(name, 0) + 1
            continue
        if kind == "physical" or PHYSICAL.match(name):
            physical[name] = physical.get(name, 0) + 1
            continue
        found = CELL.match(name)
        if not found or found.group(1) not in VT:
            raise Failure(f"{level}: cannot tell the threshold voltage of {name} in {path}")
        counts[VT[found.group(1)]] += 1
    if sum(counts.values()) == 0:
        raise Failure(f"{level}: no standard cells in {path}")
    left_out = ", ".join(f"{n} {name}" for name, n in sorted(physical.items())) or "none present"
    print(f"{level}: {path}: {sum(counts.values())} standard cells; left out {left_out}; "
          f"macros {', '.join(f'{n} {name}' for name, n in sorted(macros.items())) or 'none'}", flush=True)
    return counts


def row(name, counts):
    total = sum(counts.values())
    share = 100.0 * counts["SLVT"] / total
    print(f"| {name} | {counts['SLVT']} | {counts['LVT']} | {counts['RVT']} | {total} | {share:.1f}% |")
    return share


def main():
    parser = argparse.ArgumentParser(description="SLVT cells as a share of all standard cells.")
    parser.add_argument("--slice", default=os.path.join(RESULTS, "rsu_slice", "final", "6_final.odb"),
                        help="slice database (.odb), netlist (.v) or cell list (one master a line)")
    parser.add_argument("--top", default=os.path.join(RESULTS, "arbutus_rsu", "final", "6_final.odb"),
                        help="top database, netlist or cell list, or 'none' for the slice alone")
    arguments = [a for a in sys.argv[1:] if a != "--"]
    args = parser.parse_args(arguments)

    # Read databases inside OpenROAD, whose Python has them
    if any(p.endswith(".odb") for p in (args.slice, args.top)) and "odb" not in sys.modules:
        try:
            import odb  # noqa: F401
        except ImportError:
            os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)]
                      + arguments)

    slice_counts = count("rsu_slice", args.slice)
    top_counts = None if args.top == "none" else count("arbutus_rsu", args.top)
    print("")
    print("| Level | SLVT | LVT | RVT | Cells | SLVT share |")
    print("|---|---|---|---|---|---|")
    slice_share = row("rsu_slice", slice_counts)
    if top_counts is None:
        judged, share = "rsu_slice alone", slice_share
    else:
        row("arbutus_rsu, own cells", top_counts)
        whole = {vt: top_counts[vt] + SLICES * slice_counts[vt] for vt in slice_counts}
        share = row(f"whole design, top and {SLICES} slices", whole)
        judged = "whole design"
    print("")
    print("Tap, fill and decap cells and the macros are left out.")
    verdict = "pass" if share <= LIMIT else "FAIL"
    print(f"{verdict}: SLVT share {share:.1f}% of the {judged}, limit {LIMIT:.0f}%", flush=True)
    return 0 if share <= LIMIT else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL {error}", flush=True)
        sys.exit(1)
