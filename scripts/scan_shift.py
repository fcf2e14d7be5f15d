#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
RESULTS = ROOT / "build" / "flow" / "results" / "asap7"
BUILD = ROOT / "build" / "h2"
CLOCK_GATE = ROOT / "tests" / "cases" / "models" / "ICGx1_ASAP7_75t_R.v"
SRAM = ROOT / "tests" / "cases" / "models" / "fakeram_256x128.v"
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VTS = ["LVT", "RVT", "SLVT"]
THREADS = 3
MARGIN = 16
RESET_CYCLES = 20
SIM_TIMEOUT = 3600

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx)\w*_ASAP7_75t_")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class NetlistError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Structural netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.buses = {}
        self.instances = []
        self.parent = {}

    def find(self, bit):
        parent = self.parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while bit != root:
            parent[bit], bit = root, parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text, origin):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
        self.tokens = []
        for match in TOKEN.finditer(text + " "):
            escaped, name, number, mark = match.groups()
            if escaped is not None:
                self.tokens.append(("id", escaped))
            elif name is not None:
                self.tokens.append(("id", name))
            elif number is not None:
                self.tokens.append(("num", number))
            else:
                self.tokens.append(("mark", mark))
        self.position = 0
        self.origin = origin

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError(f"{self.origin}: expected {value or kind}, found '{token[1]}' "
                               f"at token {self.position}")
        self.position += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("id", "module")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        self.take("mark", "[")
        msb = int(self.take("num"))
        self.take("mark", ":")
        lsb = int(self.take("num"))
        self.take("mark", "]")
        return msb, lsb

    def names(self):
        names = [self.take("id")]
        while self.peek() == ("mark", ","):
            self.take()
            names.append(self.take("id"))
        self.take("mark", ";")
        return names

    def module(self):
        module = Module(self.take("id"))
        if self.peek() == ("mark", "("):
            self.take()
            while self.peek() != ("mark", ")"):
                token = self.take()
                if token in ("input", "output", "inout"):
                    raise NetlistError(f"{self.origin}: ANSI port list in {module.name}")
            self.take()
        self.take("mark", ";")
        while True:
            keyword = self.take("id")
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                bus = self.range() if self.peek() == ("mark", "[") else None
                for name in self.names():
                    if bus:
                        module.buses[name] = bus
                    if keyword != "wire":
                        module.ports.append(name)
                        module.direction[name] = keyword
            elif keyword == "assign":
                left = self.expression(module)
                self.take("mark", "=")
                right = self.expression(module)
                self.take("mark", ";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.origin}: assign of unequal widths in {module.name}")
                for first, second in zip(left, right):
                    module.join(first, second)
            else:
                self.instance(module, keyword)

    def instance(self, module, master):
        if self.peek() == ("mark", "#"):
            raise NetlistError(f"{self.origin}: parameters on an instance of {master}")
        name = self.take("id")
        self.take("mark", "(")
        pins = {}
        while self.peek() != ("mark", ")"):
            self.take("mark", ".")
            pin = self.take("id")
            self.take("mark", "(")
            pins[pin] = [] if self.peek() == ("mark", ")") else self.expression(module)
            self.take("mark", ")")
            if self.peek() == ("mark", ","):
                self.take()
        self.take()
        self.take("mark", ";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        kind, value = self.peek()
        if (kind, value) == ("mark", "{"):
            self.take()
            bits = self.expression(module)
            while self.peek() == ("mark", ","):
                self.take()
                bits += self.expression(module)
            self.take("mark", "}")
            return bits
        if kind == "num":
            self.take()
            width, _, digits = value.partition("'")
            if not digits:
                return [f"'{int(value) & 1}"]
            digits = digits.lstrip("sS")
            base, digits = digits[0].lower(), digits[1:].replace("_", "")
            if base == "b":
                text = digits
            elif base == "h":
                text = "".join(c if c in "xXzZ" else format(int(c, 16), "04b") for c in digits)
            else:
                text = format(int(digits, 8 if base == "o" else 10), "b")
            width = int(width) if width else len(text)
            text = text.rjust(width, "0")[-width:]
            return [f"'{c.lower()}" for c in text]
        name = self.take("id")
        if self.peek() == ("mark", "["):
            self.take()
            first = int(self.take("num"))
            last = first
            if self.peek() == ("mark", ":"):
                self.take()
                last = int(self.take("num"))
            self.take("mark", "]")
            step = -1 if first >= last else 1
            return [f"{name}[{i}]" for i in range(first, last + step, step)]
        return module.bits(name)


def read_netlist(path):
    say(f"reading {path}")
    return Parser(pathlib.Path(path).read_text(), str(path)).modules()


# Cell models

def library_files():
    folder = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for vt in VTS:
        for group in LIBRARY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
            if not found:
                raise NetlistError(f"no {group} {vt} Liberty file in {folder}")
            files.append(found[0])
    return files


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def liberty_cells(path, cells):
    """Pins, functions and state groups of every cell in a Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    stack = []
    cell = group = None
    with opener(path, "rt") as handle:
        for line in handle:
            opens = line.count("{")
            if opens:
                found = GROUP.match(line)
                kind, name = found.groups() if found else ("", "")
                stack.append(kind)
                stack += [""] * (opens - 1)
                if kind == "cell" and len(stack) == 2:
                    cell = cells[name] = {"pins": {}, "state": None, "table": False}
                elif cell is not None and len(stack) == 3 and stack[1] == "cell":
                    if kind == "pin":
                        group = cell["pins"][name] = {}
                    elif kind in ("ff", "latch"):
                        group = cell["state"] = {"kind": kind, "names": [n.strip() for n in name.split(",")]}
                    elif kind == "statetable":
                        cell["table"] = True
                        group = None
                    else:
                        group = None
            elif group is not None and len(stack) == 3 and ":" in line:
                found = ATTRIBUTE.match(line)
                if found:
                    group[found.group(1)] = found.group(2)
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
                if len(stack) < 3:
                    group = None
    return cells


def verilog_function(text):
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, cell):
    """A compact Verilog model of one cell, or None for cells without one."""
    if cell["table"]:
        return None
    pins = cell["pins"]
    inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    if any("function" not in pins[pin] for pin in outputs):
        return None
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
    state = cell["state"]
    if state:
        value, complement = state["names"]
        lines += [f"  reg {value};", f"  wire {complement} = ~{value};"]
        if state["kind"] == "ff":
            clock = state.get("clocked_on", "")
            edges = [("negedge " if clock.startswith("!") else "posedge ") + clock.lstrip("!")]
            body = []
            for level, constant in (("clear", "1'b0"), ("preset", "1'b1")):
                if level in state:
                    signal = state[level]
                    edges.append(("negedge " if signal.startswith("!") else "posedge ") + signal.lstrip("!"))
                    keyword = "if" if not body else "else if"
                    body.append(f"    {keyword} ({verilog_function(signal)}) {value} <= {constant};")
            update = f"{value} <= {verilog_function(state['next_state'])};"
            body.append(f"    else {update}" if body else f"    {update}")
            lines.append(f"  always @({' or '.join(edges)})")
            lines += body
        else:
            enable = verilog_function(state["enable"])
            data = verilog_function(state["data_in"])
            lines.append(f"  always @({enable.lstrip('~')} or {data.lstrip('~')})")
            lines.append(f"    if ({enable}) {value} <= {data};")
    lines += [f"  assign {pin} = {verilog_function(pins[pin]['function'])};" for pin in outputs]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_cell_models(folder):
    """Write Verilog models of the standard cells from their Liberty functions."""
    folder.mkdir(parents=True, exist_ok=True)
    cells = {}
    for path in library_files():
        liberty_cells(path, cells)
    models = folder / "cells.v"
    text = ["// Standard-cell models generated from the ASAP7 Liberty files by scripts/scan_shift.py\n"]
    for name in sorted(cells):
        model = cell_model(name, cells[name])
        if model:
            text.append(model)
    models.write_text("\n".join(text))
    return models


def model_ports(path):
    """Pin directions of every module in a behavioural model file."""
    ports = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", pathlib.Path(path).read_text(), re.S):
        pins = ports.setdefault(match.group(1), {})
        for declaration in re.finditer(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)",
                                       match.group(2)):
            pins[declaration.group(2)] = declaration.group(1)
    return ports


def write_extra_models(folder, masters, known):
    """Clock gates from the project's ICG model and empty physical cells."""
    gate = CLOCK_GATE.read_text()
    lines = ["// Clock-gate and physical-cell models generated by scripts/scan_shift.py", ""]
    added = {}
    for master, pins in sorted(masters.items()):
        if master in known:
            continue
        if master.startswith("ICG"):
            lines.append(gate.replace("module ICGx1_ASAP7_75t_R", f"module {master}"))
            added[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        elif PHYSICAL.match(master) and not pins:
            lines += [f"module {master};", "endmodule", ""]
            added[master] = {}
    path = folder / "extra.v"
    path.write_text("\n".join(lines) + "\n")
    return path, added


# Chain tracing

class Level:
    """A module with its connectivity, ready for tracing."""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.loads = {}
        self.drives = {}
        for index, (master, name, pins) in enumerate(module.instances):
            if master not in directions:
                raise NetlistError(f"no model for {master} (instance {name})")
            for pin, bits in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise NetlistError(f"{master} has no pin {pin} (instance {name})")
                for position, bit in enumerate(bits):
                    net = module.find(bit)
                    if direction == "input":
                        self.loads.setdefault(net, []).append((index, pin, position))
                    else:
                        self.drives.setdefault((index, pin), []).append(net)
        self.outputs = {}
        for port in module.ports:
            if module.direction[port] == "output":
                for bit in module.bits(port):
                    self.outputs.setdefault(module.find(bit), []).append(bit)

    def port_net(self, bit):
        return self.module.find(bit)

    def output_net(self, index, pin):
        nets = self.drives.get((index, pin), [])
        return nets[0] if nets else None

    def stops(self, net, parity):
        """Chain elements reached from a net through buffers and inverters."""
        found = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net is None or net in seen or net.startswith("'"):
                continue
            seen.add(net)
            for bit in self.outputs.get(net, []):
                if bit.startswith("scan_out"):
                    found.append(("port", bit, parity))
            for index, pin, _ in self.loads.get(net, []):
                master = self.module.instances[index][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", index, parity))
                elif pin == "scan_in" and "scan_out" in self.directions[master]:
                    found.append(("block", index, parity))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.output_net(index, "Y"), parity))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.output_net(index, "Y"), parity ^ 1))
        return found

    def trace(self, start, blocks):
        """Follow a chain from an input port bit to a scan_out bit."""
        net = self.port_net(start)
        parity = 0
        flops = []
        parts = []
        visited = set()
        where = f"port {start}"
        while True:
            found = self.stops(net, parity)
            if not found:
                raise NetlistError(f"chain from {start} breaks after {where} "
                                   f"({len(flops)} flops traced)")
            if len(found) > 1:
                names = ", ".join(self.describe(stop) for stop in found[:4])
                raise NetlistError(f"chain from {start} forks after {where} into {names}")
            kind, item, parity = found[0]
            if kind == "port":
                return {"end": item, "flops": flops, "parts": parts, "parity": parity,
                        "length": len(flops) + sum(part[1] for part in parts)}
            if item in visited:
                raise NetlistError(f"chain from {start} loops at {self.describe(found[0])}")
            visited.add(item)
            master, name, _ = self.module.instances[item]
            if kind == "flop":
                flops.append(item)
                parity ^= 1
                net = self.output_net(item, "QN")
            else:
                if master not in blocks:
                    raise NetlistError(f"chain from {start} enters {name}, whose netlist is not given")
                length, inner = blocks[master]
                parts.append((name, length))
                parity ^= inner
                net = self.output_net(item, "scan_out")
            where = name

    def describe(self, stop):
        kind, item, _ = stop
        return item if kind == "port" else self.module.instances[item][1]

    def scan_flops(self):
        return [i for i, (master, _, _) in enumerate(self.module.instances) if SCAN_FLOP.match(master)]

    def plain_flops(self):
        return [i for i, (master, _, _) in enumerate(self.module.instances) if PLAIN_FLOP.match(master)]


def chain_starts(module):
    if "scan_in" not in module.direction:
        raise NetlistError(f"{module.name} has no scan_in port")
    bits = module.bits("scan_in")
    return sorted(bits, key=lambda bit: int(re.search(r"(\d+)\]$", bit).group(1)) if "[" in bit else 0)


# Testbench

def testbench(module, chains, cycles):
    roles = {
        "clk_core": "clock", "clk_cfg": "clock",
        "rst_n": "reset_n", "rst_core_n": "reset_n", "rst_cfg_n": "reset_n",
        "test_mode": "1'b1", "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out",
    }
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        if port in roles:
            connections.append(f"    .{port}({roles[port]})")
        elif module.direction[port] == "input":
            connections.append(f"    .{port}({{{width}{{1'b0}}}})")
        else:
            connections.append(f"    .{port}()")
    missing = {"clk_core", "scan_en", "scan_in", "scan_out", "test_mode"} - set(module.ports)
    if missing:
        raise NetlistError(f"{module.name} lacks the ports {', '.join(sorted(missing))}")
    step = max(1, cycles // 8)
    return f"""// Scan shift testbench generated by scripts/scan_shift.py

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = {chains};
  localparam integer CYCLES = {cycles};

  reg clock = 1'b0;
  reg reset_n = 1'b0;
  reg scan_en = 1'b0;
  reg [CHAINS-1:0] scan_in = {{CHAINS{{1'b0}}}};
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] stimulus [0:CYCLES-1];
  integer cycle;
  integer response;

  // Both clocks run at 10 ns in shift
  always #5 clock = ~clock;

  {module.name} u_dut (
{(","  + chr(10)).join(connections)}
  );

  // Reset, then shift one bit per cycle into every chain
  initial begin
    $readmemb("stimulus.mem", stimulus);
    response = $fopen("response.txt", "w");
    repeat ({RESET_CYCLES}) @(negedge clock);
    reset_n = 1'b1;
    repeat (4) @(negedge clock);
    scan_en = 1'b1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      $fwrite(response, "%b\\n", scan_out);
      scan_in = stimulus[cycle];
      if (cycle % {step} == 0) begin
        $display("shift cycle %0d of %0d", cycle, CYCLES);
        $fflush;
      end
    end
    $fclose(response);
    $display("shift done");
    $finish;
  end

endmodule
"""


def streams(lengths, seed):
    """Flush of zeros, flush of ones, a pseudo-random pattern and a tail of zeros per chain."""
    plans = []
    for chain, length in enumerate(lengths):
        generator = random.Random(seed * 100 + chain)
        flush = length + MARGIN
        pattern = [generator.randint(0, 1) for _ in range(length + 64)]
        plans.append([0] * flush + [1] * flush + pattern + [0] * flush)
    cycles = max(len(plan) for plan in plans)
    for plan in plans:
        plan += [0] * (cycles - len(plan))
    return plans, cycles


def simulate(folder, level, sources, chains, cycles, simulator, seed, blocks):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "response.txt").unlink(missing_ok=True)
    shutil.rmtree(folder / "obj", ignore_errors=True)
    if simulator == "verilator":
        if shutil.which("verilator") is None:
            raise NetlistError("verilator is not installed")
        say(f"building {level} with Verilator")
        # Verilate each hardened block once rather than once per instance
        if blocks:
            config = folder / "blocks.vlt"
            config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in blocks))
            sources = [config] + sources
        command = ["verilator", "--binary", "-j", str(THREADS), "--top-module", "scan_shift_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                   "--MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "--Mdir", "obj"]
        command += ["--hierarchical"] if blocks else []
        command += [str(path) for path in sources]
        run_command = [str(folder / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2",
                       f"+verilator+seed+{seed}"]
    else:
        if shutil.which("iverilog") is None:
            raise NetlistError("iverilog is not installed")
        say(f"building {level} with Icarus Verilog")
        command = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + [str(p) for p in sources]
        run_command = ["vvp", "-n", "scan_shift.vvp"]
    started = time.time()
    with open(folder / "build.log", "w") as log:
        build = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    if build.returncode != 0:
        tail = (folder / "build.log").read_text()[-3000:]
        raise NetlistError(f"the {simulator} build failed (see {folder / 'build.log'}):\n{tail}")
    say(f"built in {time.time() - started:.0f} s, shifting {cycles} cycles")
    started = time.time()
    with open(folder / "simulation.log", "w") as log:
        process = subprocess.Popen(run_command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        timer = threading.Timer(SIM_TIMEOUT, process.kill)
        timer.start()
        finished = False
        for line in process.stdout:
            log.write(line)
            if line.startswith("shift"):
                say("  " + line.rstrip())
                finished = finished or line.startswith("shift done")
        process.wait()
        timer.cancel()
    if time.time() - started >= SIM_TIMEOUT:
        raise NetlistError(f"the simulation timed out after {SIM_TIMEOUT} s")
    if process.returncode != 0 or not finished:
        raise NetlistError(f"the simulation stopped early (see {folder / 'simulation.log'})")
    say(f"simulated in {time.time() - started:.0f} s")
    lines = (folder / "response.txt").read_text().split()
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        raise NetlistError("the response file is incomplete")
    # The file holds scan_out[chains-1] first
    return [[line[chains - 1 - chain] for line in lines] for chain in range(chains)]


def judge(plan, response, expected, parity):
    """Measure a chain's delay and inversion from the flush edge, then compare every bit."""
    flush = expected + MARGIN
    settled = response[flush - 1]
    if settled not in "01":
        return None, None, f"output is {settled} at the end of the zero flush"
    rise = next((j for j in range(flush, len(response)) if response[j] == str(1 - int(settled))), None)
    if rise is None:
        return None, int(settled), "the one flush never comes out"
    delay = rise - flush
    inversion = int(settled)
    errors = []
    if delay != expected:
        errors.append(f"delay {delay} cycles, the netlist has {expected} flops")
    if inversion != parity:
        errors.append(f"inversion {inversion}, the netlist gives {parity}")
    wrong = [j for j in range(expected, len(response)) if response[j] != str(plan[j - expected] ^ parity)]
    if wrong:
        errors.append(f"{len(wrong)} of {len(response) - expected} bits differ, first at cycle {wrong[0]}")
    return delay, inversion, "; ".join(errors)


# Netlist preparation

def netlist_file(path, folder):
    """The netlist itself, or one written from a database with OpenROAD."""
    path = pathlib.Path(os.path.abspath(path))
    if not path.exists():
        raise NetlistError(f"{path} is missing")
    if path.suffix != ".odb":
        return path
    folder.mkdir(parents=True, exist_ok=True)
    written = folder / (path.stem + ".v")
    say(f"writing {written} from {path}")
    script = folder / "write_netlist.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {written}\n")
    run = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(script)],
                         capture_output=True, text=True)
    if run.returncode != 0 or not written.exists():
        raise NetlistError(f"openroad could not write {written}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return written


def break_chain(path, folder, level, chain, order, pin):
    """Copy a netlist with one pin of the middle flop of a chain tied low."""
    module = level.module
    flops = order[chain]["flops"]
    if not flops:
        raise NetlistError(f"chain {chain} has no flop of its own in {module.name}")
    name = module.instances[flops[len(flops) // 2]][1]
    text = pathlib.Path(path).read_text()
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + r"\s"
    found = re.search(r"\s" + escaped + r"\s*\(", text)
    if not found:
        raise NetlistError(f"cannot find {name} in {path}")
    end = text.index(";", found.end())
    connection = re.compile(r"\." + pin + r"\(([^()]*)\)")
    statement = text[found.end():end]
    if not connection.search(statement):
        raise NetlistError(f"{name} has no {pin} connection")
    text = text[:found.end()] + connection.sub(f".{pin}(1'b0)", statement, count=1) + text[end:]
    broken = folder / ("broken_" + pathlib.Path(path).name)
    broken.write_text(text)
    say(f"tied {pin} of {name} (chain {chain}) low in {broken}")
    return broken


# Main

def main():
    parser = argparse.ArgumentParser(description="Shift a flush and a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", choices=["rsu_slice", "arbutus_rsu"], default="rsu_slice")
    parser.add_argument("--netlist", help="netlist or database of the level (default: its 6_final.v)")
    parser.add_argument("--slice-netlist", help="slice netlist or database for the top (default: its 6_final.v)")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="Verilator (two-state) or Icarus (four-state, about 35 minutes for the slice)")
    parser.add_argument("--break-chain", type=int, metavar="K",
                        help="tie low a pin of the middle flop of chain K in a copy, which must fail")
    parser.add_argument("--break-pin", choices=["SI", "SE"], default="SI", help="the pin that --break-chain ties low")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=str(BUILD), help="build folder")
    args = parser.parse_args()

    started = time.time()
    try:
        failures = run(args)
    except NetlistError as error:
        say(f"FAIL {error}")
        failures = 1
    say(f"scan shift {args.level}: {'FAIL' if failures else 'PASS'} in {time.time() - started:.0f} s")
    return 1 if failures else 0


def run(args):
    folder = pathlib.Path(os.path.abspath(args.build)) / "scan" / args.level
    folder.mkdir(parents=True, exist_ok=True)
    netlist = netlist_file(args.netlist or RESULTS / args.level / "final" / "6_final.v", folder)
    sources = [netlist]

    # Write the cell models
    say("writing cell models from Liberty")
    models = write_cell_models(folder / "models")
    directions = model_ports(models)
    directions.update(model_ports(SRAM))

    # Read the netlists
    blocks = {}
    design = read_netlist(netlist)
    if args.level not in design:
        raise NetlistError(f"{netlist} has no module {args.level}")
    if args.level == "arbutus_rsu":
        slice_netlist = netlist_file(args.slice_netlist or RESULTS / "rsu_slice" / "final" / "6_final.v", folder)
        inner = read_netlist(slice_netlist)
        if "rsu_slice" not in inner:
            raise NetlistError(f"{slice_netlist} has no module rsu_slice")
        design.update(inner)
        sources.append(slice_netlist)
    for name, module in design.items():
        directions[name] = dict(module.direction)
    masters = {}
    for module in design.values():
        for master, _, pins in module.instances:
            masters.setdefault(master, set()).update(pins)
    extra, added = write_extra_models(folder / "models", masters, directions)
    directions.update(added)
    missing = sorted(set(masters) - set(directions))
    if missing:
        raise NetlistError(f"no model for {', '.join(missing[:10])}")

    # Trace the slice's chain first, as the top's chains run through it
    if "rsu_slice" in design and args.level == "arbutus_rsu":
        slice_level = Level(design["rsu_slice"], directions)
        inner = slice_level.trace("scan_in", {})
        blocks["rsu_slice"] = (inner["length"], inner["parity"])
        say(f"rsu_slice netlist: chain of {inner['length']} flops, inversion {inner['parity']}")
    level = Level(design[args.level], directions)
    starts = chain_starts(level.module)
    order = []
    failures = 0
    for chain, start in enumerate(starts):
        try:
            traced = level.trace(start, blocks)
        except NetlistError as error:
            say(f"FAIL chain {chain}: {error}")
            traced = None
            failures += 1
        order.append(traced)
    scan_total = len(level.scan_flops())
    say(f"{args.level}: {scan_total} scan flops, {len(level.plain_flops())} plain flops in its own netlist")

    # Rebuild everything from a broken copy when asked
    if args.break_chain is not None:
        if not 0 <= args.break_chain < len(starts) or order[args.break_chain] is None:
            raise NetlistError(f"chain {args.break_chain} cannot be broken")
        broken = break_chain(netlist, folder, level, args.break_chain, order, args.break_pin)
        design[args.level] = read_netlist(broken)[args.level]
        sources[0] = broken
        level = Level(design[args.level], directions)
        order = []
        failures = 0
        for chain, start in enumerate(starts):
            try:
                order.append(level.trace(start, blocks))
            except NetlistError as error:
                say(f"FAIL chain {chain}: {error}")
                order.append(None)
                failures += 1

    # Check the chains' ends, slices and coverage
    covered = set()
    for chain, traced in enumerate(order):
        if traced is None:
            continue
        covered.update(traced["flops"])
        if traced["end"] != starts[chain].replace("scan_in", "scan_out"):
            say(f"FAIL chain {chain} ends at {traced['end']}")
            failures += 1
        for name, _ in traced["parts"]:
            index = re.search(r"\[(\d+)\]", name)
            if not index or int(index.group(1)) != chain:
                say(f"FAIL chain {chain} runs through {name}")
                failures += 1
    if all(traced is not None for traced in order) and len(covered) != scan_total:
        say(f"FAIL {scan_total - len(covered)} scan flops lie on no chain")
        failures += 1

    # Shift every chain at once
    fallback = scan_total + sum(length for length, _ in blocks.values()) * 8
    lengths = [traced["length"] if traced else fallback for traced in order]
    plans, cycles = streams(lengths, args.seed)
    sim_folder = folder / ("sim_" + args.simulator + ("_broken" if args.break_chain is not None else ""))
    sim_folder.mkdir(parents=True, exist_ok=True)
    with open(sim_folder / "stimulus.mem", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(plans[chain][cycle]) for chain in reversed(range(len(starts)))) + "\n")
    (sim_folder / "scan_shift_tb.v").write_text(testbench(level.module, len(starts), cycles))
    sources = [sim_folder / "scan_shift_tb.v"] + sources + [models, extra, SRAM]
    responses = simulate(sim_folder, args.level, sources, len(starts), cycles, args.simulator, args.seed,
                         sorted(blocks))

    # Report every chain
    say("")
    say(f"{'chain':<6} {'in':<12} {'out':<13} {'flops':>6} {'slice':<22} {'delay':>6} {'inv':>4}  result")
    for chain, traced in enumerate(order):
        parity = traced["parity"] if traced else 0
        delay, inversion, error = judge(plans[chain], responses[chain], lengths[chain], parity)
        if traced is None:
            error = "netlist trace failed" + (f"; {error}" if error else "")
        parts = ", ".join(f"{name} {length}" for name, length in traced["parts"]) if traced else ""
        own = len(traced["flops"]) if traced else "-"
        result = "PASS" if not error else "FAIL " + error
        failures += bool(error)
        say(f"{chain:<6} {starts[chain]:<12} {starts[chain].replace('scan_in', 'scan_out'):<13} {own:>6} "
            f"{parts or '-':<22} {delay if delay is not None else '-':>6} "
            f"{inversion if inversion is not None else '-':>4}  {result}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
