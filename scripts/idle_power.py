#!/usr/bin/env python3
# Idle power against full load

import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HERE = ROOT / "tests" / "power"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
RESULTS = ROOT / "build" / "flow" / "results" / "asap7"
SLICE_RESULTS = RESULTS / "rsu_slice" / "final"
TOP_RESULTS = RESULTS / "arbutus_rsu" / "final"
SRAM_MODEL = PLATFORM / "verilog" / "fakeram_256x128.v"
SRAM = "fakeram_256x128"
LIMIT = 0.15
SLICES = 8
THREADS = 3
MIN_ANNOTATED = 0.95
SIM_TIMEOUT = 6 * 3600
STA_TIMEOUT = 2 * 3600
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(?:SL|L|R))\s+\S")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def run(command, log, timeout, cwd=ROOT, env=None):
    """Run a tool with its output in a log; a non-zero exit or a time-out fails."""
    with open(log, "w") as handle:
        try:
            done = subprocess.run([str(c) for c in command], cwd=cwd, env=env, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if done.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{Path(command[0]).name} exited with {done.returncode}, see {log}\n" + "\n".join(tail))
    return Path(log).read_text(errors="replace")


# Liberty

def flow_settings(level):
    """The typical libraries and the LEF files as the flow lists them for a level."""
    names = ("TYPICAL_LIB_FILES", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS")
    output = subprocess.run(
        ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"), f"FLOW_HOME={FLOW_HOME}",
         f"WORK_HOME={ROOT / 'build' / 'flow'}", f"DESIGN_CONFIG={ROOT / 'flow' / level / 'config.mk'}"]
        + [f"print-{name}" for name in names], cwd=ROOT, capture_output=True, text=True)
    values = dict(re.findall(r"^(\w+):(.*)$", output.stdout, re.M))
    if output.returncode != 0 or any(name not in values for name in names):
        raise Failure(f"the flow does not list the libraries of {level}: {output.stderr.strip()[-300:]}")
    libraries = values["TYPICAL_LIB_FILES"].split()
    lefs = (values["TECH_LEF"] + " " + values["SC_LEF"] + " " + values["ADDITIONAL_LEFS"]).split()
    if not libraries:
        raise Failure(f"the flow lists no typical libraries for {level}")
    for path in libraries + lefs:
        if not Path(path).is_file():
            raise Failure(f"{level}: {path} is missing")
    cells = [p for p in libraries if "asap7sc7p5t" in Path(p).name]
    if not cells or not all("_TT_" in Path(p).name for p in cells):
        raise Failure(f"the standard-cell libraries of {level} are not all at the TT corner")
    return libraries, lefs


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().replace("\\\n", " ")


def liberty_cells(files):
    """Cell name to the text of its group."""
    cells = {}
    for path in files:
        text = read_liberty(path)
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells.setdefault(match.group(1), text[match.start():end])
    return cells


def liberty_group(text):
    """Parse one group into (kind, arguments, attributes, subgroups)."""
    tokens = LIBERTY_TOKEN.findall(text)
    position = tokens.index("{") + 1

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        groups = []
        while position < len(tokens):
            key = tokens[position]
            position += 1
            if key == "}":
                break
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                attributes.setdefault(key, tokens[position + 1].strip('"'))
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    groups.append(group(key, values))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
        return (kind, arguments, attributes, groups)

    return group("cell", [])


def subgroups(group, kind):
    return [g for g in group[3] if g[0] == kind]


def verilog_expression(function):
    """A liberty function as a Verilog expression: inversion, then XOR, AND and OR."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise Failure(f"cannot read the liberty function '{function}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            value = f"(~{unary()})"
        elif token == "(":
            value = f"({either()})"
            if take() != ")":
                raise Failure(f"unbalanced liberty function '{function}'")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            value = token
        else:
            raise Failure(f"cannot read the liberty function '{function}'")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = f"({value} ^ {unary()})"
        return value

    def both():
        value = exclusive()
        while peek() is not None and (peek() in ("*", "&", "!", "(", "0", "1") or peek()[0].isalpha() or peek()[0] == "_"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    value = either()
    if position != len(tokens):
        raise Failure(f"cannot read the liberty function '{function}'")
    return value


def check_clock_gate(name, group, clock, enable, test):
    """The statetable must be a latch open while the clock is low, passing enable or test."""
    tables = subgroups(group, "statetable")
    if len(tables) != 1:
        raise Failure(f"{name}: expected one statetable")
    order = tables[0][1][0].split()
    rows = [row.strip() for row in tables[0][2].get("table", "").split(",") if row.strip()]
    if sorted(order) != sorted([clock, enable, test]) or not rows:
        raise Failure(f"{name}: statetable inputs {order}")
    for row in rows:
        fields = [part.split() for part in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != 3:
            raise Failure(f"{name}: cannot read statetable row '{row}'")
        values = dict(zip(order, fields[0]))
        result = fields[2][0]
        if values[clock] == "H":
            if result != "N":
                raise Failure(f"{name}: latch not held while the clock is high")
            continue
        if values[clock] != "L" or "-" in (values[enable], values[test]):
            raise Failure(f"{name}: unexpected statetable row '{row}'")
        expected = "H" if "H" in (values[enable], values[test]) else "L"
        if result != expected:
            raise Failure(f"{name}: statetable row '{row}' is not enable or test")


def cell_model(name, text):
    """A zero-delay Verilog model of one cell from its liberty group."""
    group = liberty_group(text)
    pins = {}
    for pin in subgroups(group, "pin"):
        for pin_name in pin[1]:
            pins[pin_name] = pin[2]
    inputs = [p for p, a in pins.items() if a.get("direction") == "input"]
    outputs = [p for p, a in pins.items() if a.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {p};" for p in inputs] + [f"  output {p};" for p in outputs]
    flops = subgroups(group, "ff")
    latches = subgroups(group, "latch")
    gate = group[2].get("clock_gating_integrated_cell")

    if flops:
        state, inverse = flops[0][1]
        settings = flops[0][2]
        clock = settings["clocked_on"].replace(" ", "")
        found = re.fullmatch(r"(!?)([A-Za-z_]\w*)", clock)
        if not found:
            raise Failure(f"{name}: cannot model clocked_on '{clock}'")
        events = [("negedge " if found.group(1) else "posedge ") + found.group(2)]
        lines += ["  /*verilator tracing_off*/", f"  reg {state};", f"  wire {inverse} = ~{state};"]
        body = f"{state} <= {verilog_expression(settings['next_state'])};"
        if "clear" in settings or "preset" in settings:
            lines.append(f"  wire clear_state = {verilog_expression(settings.get('clear', '0'))};")
            lines.append(f"  wire preset_state = {verilog_expression(settings.get('preset', '0'))};")
            events += ["posedge clear_state", "posedge preset_state"]
            both = {"L": "1'b0", "H": "1'b1"}.get(settings.get("clear_preset_var1"))
            if both is None:
                raise Failure(f"{name}: cannot model clear_preset_var1 '{settings.get('clear_preset_var1')}'")
            body = (f"if (clear_state && preset_state) {state} <= {both}; "
                    f"else if (clear_state) {state} <= 1'b0; "
                    f"else if (preset_state) {state} <= 1'b1; else {body}")
        lines += [f"  always @({' or '.join(events)}) {body}", "  /*verilator tracing_on*/"]
    elif latches:
        state, inverse = latches[0][1]
        settings = latches[0][2]
        if "clear" in settings or "preset" in settings:
            raise Failure(f"{name}: cannot model a latch with clear or preset")
        lines += ["  /*verilator tracing_off*/", f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always_latch if ({verilog_expression(settings['enable'])}) "
                  f"{state} <= {verilog_expression(settings['data_in'])};", "  /*verilator tracing_on*/"]
    elif gate is not None:
        if gate != "latch_posedge_precontrol":
            raise Failure(f"{name}: cannot model a {gate} clock gate")
        role = {}
        for pin, attributes in pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if attributes.get(key) == "true":
                    role[key] = pin
        state = [p for p, a in pins.items() if a.get("direction") == "internal"]
        if len(role) != 3 or len(state) != 1:
            raise Failure(f"{name}: clock-gate pins {role}, state {state}")
        clock, enable, test = (role["clock_gate_clock_pin"], role["clock_gate_enable_pin"],
                               role["clock_gate_test_pin"])
        check_clock_gate(name, group, clock, enable, test)
        lines += ["  /*verilator tracing_off*/", f"  reg {state[0]};",
                  f"  always_latch if (!{clock}) {state[0]} <= {enable} | {test} | power_dump.gates_open;",
                  "  /*verilator tracing_on*/"]
    elif subgroups(group, "statetable"):
        raise Failure(f"{name}: cannot model a statetable cell")

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise Failure(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(names, libraries, path):
    """Models of the cells the netlists use, generated from the typical libraries."""
    cells = liberty_cells(libraries)
    models = []
    physical = []
    for name in sorted(names):
        if name in cells:
            models.append(cell_model(name, cells[name]))
        elif PHYSICAL.match(name):
            physical.append(name)
            models.append(f"module {name} ();\nendmodule")
        else:
            raise Failure(f"cell {name} is in no typical library")
    header = ("// Zero-delay cell models generated by scripts/idle_power.py from the\n"
              "// typical liberty files of the platform\n\n"
              "`timescale 1ns/1ps\n\n")
    Path(path).write_text(header + "\n\n".join(models) + "\n")
    say(f"cell models: {len(models) - len(physical)} cells from {len(libraries)} libraries, "
        f"{len(physical)} physical-only cells left empty")


# Netlists

def netlist_cells(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            found = INSTANCE_LINE.match(line)
            if found:
                names.add(found.group(1))
    return names


def take_inputs(level, design, folder):
    """Copy a level's result, as the flow may rewrite it meanwhile, and find its parasitics."""
    design = Path(design)
    if not design.is_file():
        raise Failure(f"{level}: {design} is missing")
    if design.suffix not in (".v", ".odb"):
        raise Failure(f"{level}: {design} is neither a netlist (.v) nor a database (.odb)")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / f"{level}{design.suffix}"
    shutil.copyfile(design, copy)
    spef = design.with_suffix(".spef")
    if spef.is_file():
        shutil.copyfile(spef, folder / f"{level}.spef")
        parasitics = "spef"
    else:
        parasitics = "placement" if design.suffix == ".odb" else "none"
    if design.suffix == ".v":
        return copy, copy, parasitics
    netlist = folder / f"{level}.v"
    script = folder / f"write_{level}.tcl"
    script.write_text(f"read_db {copy}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_splash", "-exit", "-threads", THREADS, script], folder / f"write_{level}.log", 1800)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        raise Failure(f"{level}: no netlist written from {design}")
    return copy, netlist, parasitics


def rtl_files(top, stop):
    """The RTL of a module and its parts, without a part and what only it uses."""
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / f for f in design["files"]]
    defined = {}
    uses = {}
    for path in files:
        text = re.sub(r"//.*", "", path.read_text())
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            defined[module] = path
        uses[path] = set(re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", text, re.M | re.S))
    keep = set()
    pending = [top]
    while pending:
        module = pending.pop()
        if module == stop or module not in defined or defined[module] in keep:
            continue
        keep.add(defined[module])
        pending += [m for m in uses[defined[module]] if m in defined]
    if not keep:
        raise Failure(f"no RTL for {top}")
    packages = [p for p in files if p.name.endswith("_pkg.sv")]
    return packages + [p for p in files if p in keep and p not in packages]


# Simulation

def verilator_build(sources, folder, trace):
    """Build a bench, or reuse the last build of the same sources."""
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SHORTREAL", "-Wno-MULTITOP", "--Mdir", folder / "obj", "-o", "simulation"]
    if trace:
        sources = [HERE / "power.vlt"] + sources
        command += ["--trace", "--trace-underscore"]
    command += sources
    digest = hashlib.sha256(" ".join(str(c) for c in command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    folder.mkdir(parents=True, exist_ok=True)
    stamp = folder / "obj" / "sources.sha256"
    binary = folder / "obj" / "simulation"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        say(f"verilator: reusing {binary}, built from the same sources")
        return binary
    if binary.is_file():
        binary.unlink()
    run(command, folder / "build.log", 3 * 3600)
    if not binary.is_file():
        raise Failure(f"no simulation built in {folder}")
    stamp.write_text(digest.hexdigest())
    return binary


def figures(log, where):
    values = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", log, re.M))
    if "BENCH PASS" not in log:
        raise Failure(f"the workload run did not pass {where}")
    for key in ("workload_start_ns", "workload_end_ns", "idle_start_ns", "idle_end_ns"):
        if key not in values:
            raise Failure(f"the workload run printed no {key} {where}")
    return values


def reference_run(folder, models):
    """The workload on the RTL, for the window times."""
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / f for f in design["files"]] + [SRAM_MODEL, models]
    sources += [ROOT / f for f in design["bench"]["files"]] + [HERE / "power_dump.sv"]
    folder.mkdir(parents=True, exist_ok=True)
    say("reference: building the bench on the RTL")
    binary = verilator_build(sources, folder, False)
    say("reference: running +test=workload")
    log = run([binary, "+test=workload"], folder / "workload.log", 600)
    values = figures(log, "on the RTL")
    say(f"reference: full load {values['workload_start_ns']} to {values['workload_end_ns']} ns, "
        f"idle {values['idle_start_ns']} to {values['idle_end_ns']} ns")
    return values


def check_idle_vectors():
    """The workload writes no register and resets nothing, so CONTROL keeps its reset value."""
    writes = 0
    path = ROOT / "tests" / "cases" / "vectors" / "workload.cmd"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            word = line.strip()
            if not word or word.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-fA-F]+", word):
                raise Failure(f"{path} line {number} is not a command word")
            opcode = (int(word, 16) >> 296) & 0xFF
            if opcode in (0x08, 0x09, 0x0A, 0x0B, 0x0D, 0x10, 0x11):
                writes += 1
    if writes:
        raise Failure(f"the workload has {writes} register writes or resets, so CONTROL may leave its reset value")


# Power

def power_session(job):
    """One OpenSTA session: a level, the activity of one window in one scope."""
    name, window, level, scope, vcd, folder = job
    env = dict(os.environ)
    env.update({
        "POWER_LIBS": " ".join(level["libraries"]),
        "POWER_LEFS": " ".join(level["lefs"]),
        "POWER_DESIGN": str(level["design"]),
        "POWER_TOP": level["name"],
        "POWER_SDC": str(ROOT / "flow" / level["name"] / f"{level['name']}.sdc"),
        "POWER_PARASITICS": level["parasitics"],
        "POWER_SPEF": str(level["design"].with_suffix(".spef")),
        "POWER_RC": str(ROOT / "flow" / "scripts" / "set_rc.tcl"),
        "PLATFORM_DIR": str(PLATFORM),
        "POWER_VCD": str(vcd),
        "POWER_SCOPE": scope,
        "POWER_MACROS": " ".join(level["macros"]),
    })
    log = folder / f"power_{name}_{window}.log"
    text = run(["openroad", "-no_splash", "-exit", "-threads", 1, HERE / "power_report.tcl"], log, STA_TIMEOUT,
               env=env)
    found = re.search(r"^power: standard cells (\d+) internal (\S+) switching (\S+) leakage (\S+) total (\S+)$",
                      text, re.M)
    macros = re.search(r"^power: macros (\d+) total (\S+)$", text, re.M)
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not (found and macros and annotated and unannotated):
        raise Failure(f"no power figures in {log}")
    result = {"cells": int(found.group(1)), "internal": float(found.group(2)),
              "switching": float(found.group(3)), "leakage": float(found.group(4)),
              "total": float(found.group(5)), "macros": int(macros.group(1)), "macro_power": float(macros.group(2)),
              "annotated": int(annotated.group(1)), "unannotated": int(unannotated.group(1))}
    pins = result["annotated"] + result["unannotated"]
    if result["cells"] == 0:
        raise Failure(f"{name} {window}: no standard cells in {log}")
    if result["total"] <= 0.0:
        raise Failure(f"{name} {window}: no power in {log}")
    if pins == 0 or result["annotated"] / pins < MIN_ANNOTATED:
        raise Failure(f"{name} {window}: {result['annotated']} of {pins} pins annotated from the VCD, "
                      f"below {MIN_ANNOTATED:.0%}, see {log}")
    return (name, window), result


def dump_run(binary, folder, window, start_ns, stop_ns, watch, open_gates):
    """One run of the netlist bench with a VCD of one window."""
    vcd = folder / f"{window}.vcd"
    command = [binary, "+test=workload", f"+power_vcd={vcd}", f"+power_from_ns={start_ns}",
               f"+power_to_ns={stop_ns}"]
    if watch:
        command.append("+power_watch")
    if open_gates:
        command.append("+power_open_gates")
    say(f"netlist: running +test=workload, {window} window from {start_ns} to {stop_ns} ns")
    log = run(command, folder / f"{window}.log", SIM_TIMEOUT)
    if not vcd.is_file() or vcd.stat().st_size == 0:
        raise Failure(f"the {window} run wrote no VCD")
    say(f"netlist: {window} window VCD of {vcd.stat().st_size / 1e9:.2f} GB")
    return vcd, log


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def clean_vcd(source, target, netlists, others=()):
    """Keep the pins of the netlists' cells, with brackets in scope names escaped.

    OpenSTA annotates pins from the variables of instance scopes, misses an
    instance whose name holds an unescaped bracket, and stops on some net
    names of the netlists. Nets and the bench's signals are dropped, so only
    the variables of scopes without subscopes below the scopes of the
    netlists (dotted paths), and not below the scopes of others, are kept.
    Returns every scope path of the source, its names joined by dots.
    """
    root = ["", [], []]
    stack = [root]
    names = []
    scopes = set()
    with open(source, "rb") as handle:
        while True:
            line = handle.readline()
            if not line:
                raise Failure(f"{source} has no end of definitions")
            text = line.strip()
            if text.startswith(b"$enddefinitions"):
                break
            if text.startswith(b"$scope"):
                node = [text.split()[2].decode(), [], []]
                stack[-1][2].append(node)
                stack.append(node)
                names.append(node[0])
                scopes.add(".".join(names))
            elif text.startswith(b"$upscope"):
                stack.pop()
                names.pop()
            elif text.startswith(b"$var"):
                stack[-1][1].append(line)
            elif text.startswith(b"$timescale"):
                while b"$end" not in text:
                    text += b" " + handle.readline().strip()
                timescale = text
        body = handle.tell()

        unit = [n for n in root[2] if n[0] == "arbutus_rsu_tb"]
        unit = [n for n in (unit[0][2] if unit else []) if n[0] == "dut"]
        if not unit:
            raise Failure(f"{source} holds no arbutus_rsu_tb.dut")
        kept = 0
        with open(target, "wb") as out:
            out.write(b"$comment pins of arbutus_rsu_tb.dut, kept by scripts/idle_power.py $end\n")
            out.write(timescale + b"\n")
            out.write(b"$scope module arbutus_rsu_tb $end\n")
            pending = [("open", unit[0], "arbutus_rsu_tb.dut")]
            while pending:
                kind, node, path = pending.pop()
                if kind == "close":
                    out.write(b"$upscope $end\n")
                    continue
                out.write(f"$scope module {escape(node[0])} $end\n".encode())
                inside = any(path.startswith(n + ".") for n in netlists)
                if not node[2] and inside and not any(path.startswith(n + ".") for n in others):
                    out.writelines(node[1])
                    kept += len(node[1])
                pending.append(("close", node, path))
                pending += [("open", child, f"{path}.{child[0]}") for child in reversed(node[2])]
            out.write(b"$upscope $end\n$enddefinitions $end\n")
            handle.seek(body)
            shutil.copyfileobj(handle, out, 1 << 24)
    if kept == 0:
        raise Failure(f"{source} holds no cell pins under arbutus_rsu_tb.dut")
    return scopes


def slice_scope(scopes, index):
    """The VCD scope of a slice, as -scope of read_vcd takes it."""
    wanted = f"arbutus_rsu_tb.dut.g_slice[{index}].u_slice"
    if wanted not in scopes:
        raise Failure(f"slice {index} ({wanted}) is not in the VCD")
    if f"arbutus_rsu_tb.dut.g_slice[{index}]" in scopes:
        return f"arbutus_rsu_tb/dut/{escape(f'g_slice[{index}]')}/u_slice"
    return f"arbutus_rsu_tb/dut/{escape(f'g_slice[{index}].u_slice')}"


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load, at the typical corner.")
    parser.add_argument("--slice", default=str(SLICE_RESULTS / "6_final.odb"),
                        help="slice netlist (.v) or database (.odb)")
    parser.add_argument("--top", default=str(TOP_RESULTS / "6_final.odb"),
                        help="top netlist (.v) or database (.odb), or 'rtl' for the slices alone under the RTL top")
    parser.add_argument("--open-gates", action="store_true",
                        help="hold every clock gate open through the idle window, to see the check fail")
    parser.add_argument("--build", default=str(ROOT / "build" / "h3" / "power"), help="work folder")
    parser.add_argument("--keep-vcd", action="store_true", help="keep the VCD files")
    args = parser.parse_args()

    folder = Path(args.build)
    folder.mkdir(parents=True, exist_ok=True)
    slices_only = args.top == "rtl"
    say(f"idle power: slice {args.slice}, top {args.top}")
    for tool in ("verilator", "openroad", "make"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not installed")
    for path in (SRAM_MODEL, HERE / "power_dump.sv", HERE / "power_report.tcl", HERE / "power.vlt"):
        if not path.is_file():
            raise Failure(f"{path} is missing")
    check_idle_vectors()

    # Inputs, libraries and cell models
    levels = {"rsu_slice": {"design": args.slice, "macros": [SRAM]}}
    if not slices_only:
        levels["arbutus_rsu"] = {"design": args.top, "macros": ["rsu_slice"]}
    for name, level in levels.items():
        level["name"] = name
        level["design"], level["netlist"], level["parasitics"] = take_inputs(name, level["design"],
                                                                          folder / "inputs")
        level["libraries"], level["lefs"] = flow_settings(name)
        say(f"{name}: {Path(getattr(args, 'slice' if name == 'rsu_slice' else 'top')).name}, "
            f"parasitics {level['parasitics']}")
    names = {"ICGx1_ASAP7_75t_R"}
    for level in levels.values():
        names |= netlist_cells(level["netlist"])
    models = folder / "cells.v"
    write_cell_models(names, levels["rsu_slice"]["libraries"], models)

    # Window times from the RTL
    reference = reference_run(folder / "rtl", models)

    # Simulate each level's netlist under the other level's RTL, since
    # Verilator does not get through both netlists at once
    design = json.loads((ROOT / "design.json").read_text())
    bench = [ROOT / f for f in design["bench"]["files"]] + [HERE / "power_dump.sv", models]
    slice_paths = [f"arbutus_rsu_tb.dut.g_slice[{k}].u_slice" for k in range(SLICES)]
    benches = {"slices": ([levels["rsu_slice"]["netlist"], SRAM_MODEL] + rtl_files("arbutus_rsu", "rsu_slice")
                          + bench, slice_paths, [])}
    if not slices_only:
        benches["top"] = ([levels["arbutus_rsu"]["netlist"], SRAM_MODEL] + rtl_files("rsu_slice", None) + bench,
                          ["arbutus_rsu_tb.dut"], slice_paths)
    cleaned = {}
    for name, (sources, netlists, others) in benches.items():
        say(f"{name}: building the bench on the " + ("slice netlist under the RTL top" if name == "slices"
                                                       else "top netlist over the RTL slices"))
        binary = verilator_build(sources, folder / f"{name}_bench", True)
        runs = folder / (f"{name}_gates_open" if args.open_gates else f"{name}_runs")
        runs.mkdir(parents=True, exist_ok=True)
        full_vcd, full_log = dump_run(binary, runs, "full", reference["workload_start_ns"],
                                      reference["workload_end_ns"], False, False)
        idle_vcd, idle_log = dump_run(binary, runs, "idle", reference["idle_start_ns"],
                                      reference["idle_end_ns"], True, args.open_gates)

        # The run must match the RTL cycle for cycle, and the idle window stay quiet
        values = figures(idle_log, f"with the {name} netlist")
        for key in ("workload_start_ns", "workload_end_ns", "tests_per_kcycle", "idle_start_ns", "idle_end_ns"):
            if values.get(key) != reference.get(key):
                raise Failure(f"the {name} run differs from the RTL in {key}: {values.get(key)} against "
                              f"{reference.get(key)}")
        if not re.search(r"^power_dump: dump ends at ", full_log, re.M):
            raise Failure(f"the {name} full-load run did not stop at the end of its window")
        quiet = re.search(r"^power_dump: watched to [\d.]+ ns, (\d+) clk_core cycles, (\d+) port moves$",
                          idle_log, re.M)
        if not quiet:
            raise Failure(f"the {name} idle window was not watched")
        if int(quiet.group(1)) < 500 or int(quiet.group(2)) != 0:
            raise Failure(f"the {name} idle window has {quiet.group(1)} cycles and {quiet.group(2)} port moves")
        if args.open_gates and "power_dump: every clock gate held open" not in idle_log:
            raise Failure("the clock gates were not held open")
        say(f"{name}: bench passes at {values['tests_per_kcycle']} tests per kcycle; idle window of "
            f"{quiet.group(1)} cycles with no port moving")

        # Keep the cells' pins for OpenSTA
        for window, vcd in (("full", full_vcd), ("idle", idle_vcd)):
            target = runs / f"{window}_pins.vcd"
            found = clean_vcd(vcd, target, netlists, others)
            cleaned[(name, window)] = (target, found)
            if not args.keep_vcd:
                vcd.unlink()
        say(f"{name}: cell pins kept in full_pins.vcd and idle_pins.vcd")

    # Power of each scope in each window
    found = cleaned[("slices", "idle")][1]
    scopes = {f"slice{k}": ("slices", slice_scope(found, k)) for k in range(SLICES)}
    if not slices_only:
        scopes["top"] = ("top", "arbutus_rsu_tb/dut")
    jobs = []
    for name, (bench_name, scope) in scopes.items():
        level = levels["arbutus_rsu" if name == "top" else "rsu_slice"]
        for window in ("full", "idle"):
            vcd = cleaned[(bench_name, window)][0]
            jobs.append((name, window, level, scope, vcd, vcd.parent))
    say(f"power: {len(jobs)} OpenSTA sessions, {THREADS} at a time")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        for key, result in pool.map(power_session, jobs):
            results[key] = result
            pins = result["annotated"] + result["unannotated"]
            say(f"power: {key[0]} {key[1]}: {result['total'] * 1e3:.3f} mW in {result['cells']} cells, "
                f"{result['annotated']} of {pins} pins annotated")
    if not args.keep_vcd:
        for vcd, _ in cleaned.values():
            vcd.unlink()

    # Report
    say("")
    say("| Scope | Standard cells | Full load (mW) | Idle (mW) | Idle / full |")
    say("|---|---|---|---|---|")
    for name in scopes:
        full_power = results[(name, "full")]["total"]
        idle_power = results[(name, "idle")]["total"]
        say(f"| {name} | {results[(name, 'full')]['cells']} | {full_power * 1e3:.3f} | {idle_power * 1e3:.3f} | "
            f"{idle_power / full_power:.3f} |")
    full_sum = sum(results[(name, "full")]["total"] for name in scopes)
    idle_sum = sum(results[(name, "idle")]["total"] for name in scopes)
    ratio = idle_sum / full_sum
    what = "eight slices only, the RTL top not counted" if slices_only else "whole design, top and eight slices"
    say(f"| {what} | | {full_sum * 1e3:.3f} | {idle_sum * 1e3:.3f} | {ratio:.3f} |")
    say("")
    stage = ", ".join(f"{name} {Path(getattr(args, 'slice' if name == 'rsu_slice' else 'top')).name} "
                      f"(parasitics {level['parasitics']})" for name, level in levels.items())
    say(f"Standard-cell power at the typical corner (TT libraries, 0.70 V, 0 C), {SRAM} macros left out. "
        f"Netlists: {stage}. Activity from zero-delay simulation of the workload run, the slices' from their "
        f"netlist under the RTL top" + ("" if slices_only else ", the top's from its netlist over the RTL slices")
        + f": full load from {reference['workload_start_ns']} to {reference['workload_end_ns']} ns, idle from "
        f"{reference['idle_start_ns']} to {reference['idle_end_ns']} ns of the same run"
        + (", every clock gate held open in the idle window" if args.open_gates else "") + ".")
    verdict = "pass" if ratio <= LIMIT else "FAIL"
    say(f"{verdict}: idle / full {ratio:.3f}, limit {LIMIT:.2f} ({what})")
    return 0 if ratio <= LIMIT else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL {error}", flush=True)
        sys.exit(1)
