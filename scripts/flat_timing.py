#!/usr/bin/env python3
# Flat timing and clock measurement

import argparse
import concurrent.futures
import gzip
import json
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
RESULTS = ROOT / "build" / "flow" / "results" / "asap7"
SIGNOFF = ROOT / "build" / "signoff"
TOP = "arbutus_rsu"
SLICE = "rsu_slice"
SLICES = 8
SDC = {
    "func": ROOT / "flow" / TOP / f"{TOP}.sdc",
    "shift": ROOT / "flow" / TOP / f"{TOP}_shift.sdc",
}
SDC_GIVEN = {}
TIMING_CORNERS = ("slow", "fast")
CLOCK_CORNERS = ("slow", "fast", "typical")
LIBRARY_VARIABLES = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES", "typical": "TYPICAL_LIB_FILES"}
KIT_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
TIMEOUT = 3 * 3600

# The specification's clock budget, in ps. Insertion and skew are derated
# and count the port's driving cell; the parts are nominal.
TARGETS = {
    "insertion": 595.0,
    "skew": 100.0,
    "top": 230.0,
    "slice": 285.0,
    "top_skew": 25.0,
    "slice_skew": 35.0,
    "derate_skew": 40.0,
}

# Cells with no timing view that may stay in a netlist as black boxes
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7")

# A clock gate held open by case analysis passes no rising edge through the
# kit's view, whose falling arc carries a condition that disables the default
# arc. The copy drops that condition, which leaves the shift mode clocked.
GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

ESTIMATE = """\
suppress_msg 1212
foreach file $::env(FLAT_LIBS) {
  read_liberty $file
}
read_db $::env(FLAT_ODB)
source $::env(FLAT_RC)

# Leave out the cells that have no timing view, macros aside
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
puts "Estimate: done"
"""


PRINTING = threading.Lock()


def say(text):
    with PRINTING:
        print(text, flush=True)


def corner_libraries(corner):
    """The corner's Liberty files as the slice's flow lists them."""
    variable = LIBRARY_VARIABLES[corner]
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"), f"FLOW_HOME={FLOW_HOME}",
               f"DESIGN_CONFIG={ROOT / 'flow' / SLICE / 'config.mk'}", f"print-{variable}"]
    output = subprocess.run(command, cwd=ROOT, capture_output=True, text=True).stdout
    found = re.search(rf"^{variable}: (.+)$", output, re.M)
    if not found:
        sys.exit(f"flat_timing: the flow gave no {variable}")
    return [Path(name) for name in found.group(1).split()]


def mended(libraries, folder):
    """The libraries, with a copy in place of each clock-gate view."""
    result = []
    for library in libraries:
        opener = gzip.open if library.suffix == ".gz" else open
        with opener(library, "rt", errors="replace") as handle:
            text = handle.read()
        text, count = GATE_CONDITION.subn(r"\1", text)
        if not count:
            result.append(library)
            continue
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / library.name.removesuffix(".gz")
        copy.write_text(text)
        result.append(copy)
    return result


def estimate(level, odb, folder, libraries):
    """Netlist and placement parasitics of a database that is not routed yet."""
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / f"{level}_estimate.tcl"
    script.write_text(ESTIMATE)
    netlist = folder / f"{level}.v"
    spef = folder / f"{level}.spef"
    environment = dict(os.environ, FLAT_LIBS=" ".join(map(str, libraries)), FLAT_ODB=str(odb),
                       FLAT_RC=str(ROOT / "flow" / "scripts" / "set_rc.tcl"), PLATFORM_DIR=str(PLATFORM),
                       FLAT_NETLIST=str(netlist), FLAT_SPEF=str(spef))
    say(f"flat: estimating {level} from {odb}")
    log = folder / f"{level}_estimate.log"
    with open(log, "w") as handle:
        subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)], env=environment,
                       stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    if "Estimate: done" not in log.read_text() or not netlist.exists() or not spef.exists():
        sys.exit(f"flat_timing: the estimate of {level} failed; see {log}")
    Path(f"{spef}.estimate").write_text(f"placement parasitics of {odb}\n")
    return netlist, str(spef)


def routed(level, signoff):
    """The level's final netlist and parasitics: sign-off's, or else the flow's."""
    if (signoff / "layout" / "final.v").exists() and (signoff / "parasitics" / "SS.spef").exists():
        return signoff / "layout" / "final.v", str(signoff / "parasitics" / "{kit}.spef")
    flow = RESULTS / level / "final"
    if (flow / "6_final.v").exists():
        return flow / "6_final.v", str(flow / "6_final.spef")
    return signoff / "layout" / "final.v", str(signoff / "parasitics" / "{kit}.spef")


def corner_file(pattern, corner):
    return pattern.format(corner=corner, kit=KIT_CORNERS[corner])


def constraints(mode, corner, signoff):
    """The constraints that the top's sign-off run timed this mode and corner
    with, or the mode's own SDC where --sdc names one."""
    if SDC_GIVEN.get(mode):
        return SDC[mode], False
    return signoff / "timing" / mode / KIT_CORNERS[corner] / "effective.sdc", True


def run_session(session, inputs, libraries, folder):
    mode, corner, timing, clock = session
    stem = f"{mode}_{corner}"
    log = folder / f"{stem}.log"
    sdc, effective = constraints(mode, corner, inputs["top_signoff"])
    environment = dict(os.environ,
                       FLAT_LIBS=" ".join(map(str, libraries[corner])),
                       FLAT_TOP_NETLIST=str(inputs["top_netlist"]),
                       FLAT_SLICE_NETLIST=str(inputs["slice_netlist"]),
                       FLAT_TOP_SPEF=corner_file(inputs["top_spef"], corner),
                       FLAT_SLICE_SPEF=corner_file(inputs["slice_spef"], corner),
                       FLAT_SDC=str(sdc), FLAT_SDC_EFFECTIVE=str(int(effective)), FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_REPORTS=str(folder / "reports"), FLAT_TIMING=str(int(timing)), FLAT_CLOCK=str(int(clock)))
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / "flat_timing.tcl")]
    say(f"flat: {stem} started, log {log}")
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT).returncode
            if code:
                handle.write(f"\nFlat: sta ended with code {code}\n")
        except subprocess.TimeoutExpired:
            handle.write(f"\nFlat: timed out after {TIMEOUT} s\n")
    say(f"flat: {stem} finished in {time.time() - start:.0f} s")
    return log


def parse(log):
    """Results, and the faults of the session: messages while reading, errors, a missing end."""
    text = log.read_text(errors="replace")
    results = {}
    for name, value in re.findall(r"^result (\S+) (\S+)$", text, re.M):
        try:
            results[name] = float(value)
        except ValueError:
            results[name] = value
    faults = []
    if "Flat: done" not in text:
        ending = re.findall(r"^(?:Error.*|Flat: (?:sta ended|timed out).*)$", text, re.M)
        faults.append("the session did not finish" + (f" ({ending[-1]})" if ending else ""))
    for line in re.findall(r"^Error.*$", text, re.M):
        faults.append(line)
    for cell in re.findall(r"module (\S+) not found", text):
        if not PHYSICAL.match(cell):
            faults.append(f"{cell} has no timing view")
    reading = re.search(r"^Flat: begin parasitics$(.*?)^Flat: end parasitics$", text, re.M | re.S)
    if reading:
        messages = re.findall(r"^(?:Warning|Error).*$", reading.group(1), re.M)
        if messages:
            faults.append(f"{len(messages)} messages while reading parasitics, first: {messages[0]}")
    return results, faults


class Verdict:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what):
        say(("pass " if passed else "FAIL ") + what)
        if not passed:
            self.failures += 1

    def figure(self, results, name, what):
        """A result that must be there; its absence fails."""
        if name not in results or not isinstance(results[name], float):
            self.check(False, f"{what}: no figure {name} in the log")
            return None
        return results[name]


def judge_reading(verdict, stem, results, faults):
    for fault in faults:
        verdict.check(False, f"{stem}: {fault}")
    slices = verdict.figure(results, "slices", f"{stem} slices")
    if slices is not None:
        verdict.check(slices == SLICES, f"{stem}: {slices:.0f} slice instances linked, {SLICES} expected")
    for name, what in (("annotation_missing", "loaded drivers without parasitics"),
                       ("annotation_partial", "drivers with partial parasitics")):
        value = verdict.figure(results, name, stem)
        if value is not None:
            verdict.check(value == 0, f"{stem}: {value:.0f} {what}")
    unloaded = results.get("annotation_unloaded")
    if isinstance(unloaded, float) and unloaded:
        say(f"note {stem}: {unloaded:.0f} drivers reach no load and have no parasitics")


def judge_timing(verdict, stem, results):
    unconstrained = verdict.figure(results, "unconstrained", stem)
    if unconstrained is not None:
        verdict.check(unconstrained == 0, f"{stem}: {unconstrained:.0f} unconstrained endpoints")
    for check in ("setup", "hold"):
        worst = verdict.figure(results, f"{check}_wns", stem)
        total = verdict.figure(results, f"{check}_tns", stem)
        if worst is None or total is None:
            continue
        places = ", ".join(f"{kind} {results[f'{check}_wns_{kind}']:.2f}" for kind in ("top", "crossing", "slice")
                           if f"{check}_wns_{kind}" in results)
        verdict.check(worst >= 0, f"{stem}: {check} WNS {worst:.2f} ps, TNS {total:.2f} ps ({places})")


def judge_clock(verdict, corner, results, targets):
    stem = f"clock {corner}"
    figure = lambda name: verdict.figure(results, f"clock_{name}", stem)
    unclocked = figure("sinks_unclocked")
    if unclocked is not None:
        verdict.check(unclocked == 0, f"{stem}: {unclocked:.0f} register clock pins reached by no clock")
    entries = figure("slice_entries")
    if entries is not None:
        verdict.check(entries == SLICES, f"{stem}: clk_core found entering {entries:.0f} of {SLICES} slices")
    count = figure("sinks_core")
    latest = figure("insertion_max")
    earliest = figure("insertion_min")
    driver = figure("port_driver")
    if None not in (count, latest, earliest, driver):
        verdict.check(latest <= targets["insertion"],
                      f"{stem}: insertion {earliest:.1f} to {latest:.1f} ps over {count:.0f} clk_core pins, "
                      f"port driver {driver:.1f} ps (target {targets['insertion']:g})")
    skew = figure("skew")
    credit = figure("skew_credit")
    if skew is not None and credit is not None:
        verdict.check(skew <= targets["skew"],
                      f"{stem}: skew {skew:.1f} ps over every clk_core pin, {credit:.1f} ps of common pessimism "
                      f"removed (target {targets['skew']:g})")
    pairs = figure("nominal_skew_pairs")
    if pairs is not None:
        bound = targets["skew"] - targets["derate_skew"]
        verdict.check(pairs <= bound,
                      f"{stem}: nominal skew {pairs:.1f} ps between registers on a path, worst hold path into "
                      f"{results.get('clock_pairs', 0):.0f} registers (target {bound:g} without the derate)")
    nominal = figure("nominal_skew")
    if skew is not None and nominal is not None:
        verdict.check(skew - nominal <= targets["derate_skew"],
                      f"{stem}: derate adds {skew - nominal:.1f} ps to the nominal skew of {nominal:.1f} ps "
                      f"(target {targets['derate_skew']:g})")
    spread = figure("nominal_entry_skew")
    if spread is not None:
        verdict.check(spread <= targets["top_skew"],
                      f"{stem}: nominal skew among the slice clock pins {spread:.1f} ps (target {targets['top_skew']:g})")
    for index in range(SLICES):
        place = f"slice{index}"
        top = results.get(f"clock_nominal_{place}_top")
        part = results.get(f"clock_nominal_{place}_part")
        inside = results.get(f"clock_nominal_{place}_skew")
        if not all(isinstance(value, float) for value in (top, part, inside)):
            verdict.check(False, f"{stem}: no split for {place}")
            continue
        verdict.check(top <= targets["top"] and part <= targets["slice"] and inside <= targets["slice_skew"],
                      f"{stem}: {place} nominal {top:.1f} ps to its pin (target {targets['top']:g}), "
                      f"{part:.1f} ps inside (target {targets['slice']:g}), skew inside {inside:.1f} ps "
                      f"(target {targets['slice_skew']:g}); derated pin {results.get(f'clock_{place}_entry', 0):.1f}, "
                      f"sinks {results.get(f'clock_{place}_min', 0):.1f} to {results.get(f'clock_{place}_max', 0):.1f} ps")
    for label, what in (("top", "the top's own flops"), ("sram", "SRAM clock pins")):
        if f"clock_{label}_count" in results:
            say(f"note {stem}: {what}: {results[f'clock_{label}_count']:.0f}, "
                f"{results[f'clock_{label}_min']:.1f} to {results[f'clock_{label}_max']:.1f} ps")
    if "clock_cfg_max" in results:
        say(f"note {stem}: clk_cfg, {results.get('clock_sinks_cfg', 0):.0f} pins, {results['clock_cfg_min']:.1f} to "
            f"{results['clock_cfg_max']:.1f} ps, spread {results['clock_cfg_spread']:.1f} ps (no target)")
    groups = figure("groups")
    if groups is not None:
        say(f"note {stem}: {groups:.0f} groups in reports/clock_groups_{corner}.txt, the clock cells before both ends "
            f"in reports/clock_ends_{corner}.txt")
    if "clock_top_ungated_count" in results:
        say(f"note {stem}: the top's ungated registers: {results['clock_top_ungated_count']:.0f}, "
            f"{results['clock_top_ungated_min']:.1f} to {results['clock_top_ungated_max']:.1f} ps")
    if results.get("clock_top_tuned_count"):
        say(f"note {stem}: the top's registers behind clock_tune buffers: {results['clock_top_tuned_count']:.0f}, "
            f"{results['clock_top_tuned_min']:.1f} to {results['clock_top_tuned_max']:.1f} ps")
    if "clock_top_gate_count" in results:
        say(f"note {stem}: the top's {results['clock_top_gate_count']:.0f} clock gates: "
            f"{results['clock_top_gated_min']:.1f} ps under {results['clock_top_gate_earliest']} to "
            f"{results['clock_top_gated_max']:.1f} ps under {results['clock_top_gate_latest']}")
    pins = [(results[f"clock_slice{index}_entry_early"], results[f"clock_slice{index}_entry"]) for index in range(SLICES)
            if f"clock_slice{index}_entry_early" in results and f"clock_slice{index}_entry" in results]
    if pins:
        early, late = zip(*pins)
        say(f"note {stem}: slice clock pins late {min(late):.1f} to {max(late):.1f} ps, early {min(early):.1f} to "
            f"{max(early):.1f} ps")
    inside = []
    for label, what in (("ungated", "ungated"), ("gated", "gated"), ("sram", "SRAM")):
        names = [f"clock_{kind}inside_{label}_{side}" for kind in ("", "nominal_") for side in ("min", "max")]
        if all(name in results for name in names):
            low, high, nominal_low, nominal_high = (results[name] for name in names)
            inside.append(f"{what} {low:.1f} to {high:.1f} (nominal {nominal_low:.1f} to {nominal_high:.1f})")
    if inside:
        say(f"note {stem}: inside the slices, from each slice's pin: {', '.join(inside)} ps; earliest gate "
            f"{results.get('clock_inside_gate_earliest', 'none')}, latest {results.get('clock_inside_gate_latest', 'none')} "
            f"(budget {targets['slice']:g} ps and {targets['slice_skew']:g} ps skew, nominal)")
    for label in ("latest", "earliest", "slice_latest", "slice_earliest"):
        if f"clock_{label}_group" in results:
            say(f"note {stem}: {label.replace('_', ' ')} pin under {results[f'clock_{label}_group']}, "
                f"{results.get(f'clock_{label}_levels', 0):.0f} clock cells from the port, "
                f"{results.get(f'clock_{label}_delay_buffers', 0):.0f} of them delay buffers, "
                f"{results.get(f'clock_{label}_tune_buffers', 0):.0f} of those clock_tune")


def main():
    parser = argparse.ArgumentParser(description="Flat timing and clock measurement of arbutus_rsu")
    parser.add_argument("--top-netlist", type=Path, help="the top's final netlist")
    parser.add_argument("--top-spef", help="the top's parasitics, with {corner} for slow, fast or typical, "
                        "or {kit} for SS, FF or TT")
    parser.add_argument("--slice-netlist", type=Path, help="the slice's final netlist")
    parser.add_argument("--slice-spef", help="the slice's parasitics, with {corner} for slow, fast or typical, "
                        "or {kit} for SS, FF or TT")
    parser.add_argument("--top-odb", type=Path, help="estimate the top from this database instead")
    parser.add_argument("--slice-odb", type=Path, help="estimate the slice from this database instead")
    parser.add_argument("--top-signoff", type=Path, default=SIGNOFF / TOP,
                        help="the top's sign-off folder, whose netlist, parasitics and constraints are timed")
    parser.add_argument("--slice-signoff", type=Path, default=SIGNOFF / SLICE,
                        help="the slice's sign-off folder, whose netlist and parasitics are timed")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="time a mode with this SDC instead of the constraints of the top's sign-off run; "
                        "its port budgets then count from the mean arrival of every register in the hierarchy")
    parser.add_argument("--modes", default="func,shift", help="modes to time, of func and shift")
    parser.add_argument("--checks", default="timing,clock", help="timing, clock, or both as timing,clock (the default)")
    parser.add_argument("--target", action="append", default=[], metavar="NAME=PS",
                        help=f"replace a clock target: {', '.join(TARGETS)}")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "flat", help="folder for logs and reports")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once, one thread each")
    args = parser.parse_args()

    targets = dict(TARGETS)
    for entry in args.target:
        name, _, value = entry.partition("=")
        if name not in targets:
            sys.exit(f"flat_timing: no target {name}; the targets are {', '.join(TARGETS)}")
        targets[name] = float(value)
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if mode not in SDC:
            sys.exit(f"flat_timing: no mode {mode}; the modes are {', '.join(SDC)}")
        SDC[mode] = Path(os.path.abspath(path))
        SDC_GIVEN[mode] = True
    checks = set(args.checks.split(","))
    modes = args.modes.split(",")
    if not checks <= {"timing", "clock"} or not set(modes) <= set(SDC):
        sys.exit("flat_timing: checks are timing and clock, modes func and shift")
    folder = Path(os.path.abspath(args.out))
    folder.mkdir(parents=True, exist_ok=True)

    # Gather the libraries of each corner
    corners = set(TIMING_CORNERS if "timing" in checks else ()) | set(CLOCK_CORNERS if "clock" in checks else ())
    libraries = {corner: mended(corner_libraries(corner), folder / "liberty" / corner) for corner in corners}

    # Find or estimate the inputs
    inputs = {}
    estimated = []
    inputs["top_signoff"] = Path(os.path.abspath(args.top_signoff))
    signoffs = {"top": inputs["top_signoff"], "slice": Path(os.path.abspath(args.slice_signoff))}
    for level, key, odb in ((TOP, "top", args.top_odb), (SLICE, "slice", args.slice_odb)):
        netlist, spef = routed(level, signoffs[key])
        netlist = getattr(args, f"{key}_netlist") or netlist
        spef = getattr(args, f"{key}_spef") or spef
        if odb:
            if not odb.exists():
                say(f"FAIL missing {odb}")
                return 1
            netlist, spef = estimate(level, Path(os.path.abspath(odb)), folder / "estimate", libraries["slow"])
        if Path(f"{spef}.estimate").exists():
            estimated.append(f"{level} ({Path(f'{spef}.estimate').read_text().strip()})")
        inputs[f"{key}_netlist"] = Path(netlist)
        inputs[f"{key}_spef"] = str(spef)
    missing = [str(inputs[f"{key}_netlist"]) for key in ("top", "slice") if not inputs[f"{key}_netlist"].exists()]
    for key in ("top", "slice"):
        for corner in sorted(corners):
            path = Path(corner_file(inputs[f"{key}_spef"], corner))
            if not path.exists() and str(path) not in missing:
                missing.append(str(path))
    missing += [str(library) for corner in corners for library in libraries[corner] if not library.exists()]
    sessions = []
    for mode in modes:
        for corner in TIMING_CORNERS:
            clock = "clock" in checks and mode == "func"
            if "timing" in checks or clock:
                sessions.append((mode, corner, "timing" in checks, clock))
    if "clock" in checks:
        sessions.append(("func", "typical", False, True))
    for mode, corner, _, _ in sessions:
        sdc, effective = constraints(mode, corner, inputs["top_signoff"])
        if not sdc.exists() and str(sdc) not in missing:
            missing.append(str(sdc))
    for mode in modes:
        if SDC_GIVEN.get(mode):
            say(f"flat: {mode} constraints from {SDC[mode]}; the ports count from the mean arrival of every "
                "register of the hierarchy, not from the top's sign-off reference")
    for key, value in inputs.items():
        say(f"flat: {key.replace('_', ' ')} {value}")
    if estimated:
        say(f"flat: ESTIMATE, {', '.join(estimated)}; no figure below is final")
    if missing:
        for path in missing:
            say(f"FAIL missing {path}")
        return 1

    # Time each mode and corner in a session of its own
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        logs = dict(zip(sessions, pool.map(lambda session: run_session(session, inputs, libraries, folder), sessions)))

    # Judge
    verdict = Verdict()
    summary = {"inputs": {key: str(value) for key, value in inputs.items()}, "estimate": estimated,
               "targets": targets, "sessions": {}}
    for session, log in logs.items():
        mode, corner, timing, clock = session
        stem = f"{mode} {corner}"
        results, faults = parse(log)
        summary["sessions"][f"{mode}_{corner}"] = {"results": results, "faults": faults, "log": str(log)}
        say(f"flat: {stem}")
        judge_reading(verdict, stem, results, faults)
        if "Flat: done" not in log.read_text(errors="replace"):
            continue
        if timing:
            judge_timing(verdict, stem, results)
        if clock:
            judge_clock(verdict, corner, results, targets)
    (folder / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    label = " (ESTIMATE)" if estimated else ""
    if verdict.failures:
        say(f"flat: FAIL, {verdict.failures} checks failed{label}; reports in {folder}")
        return 1
    say(f"flat: pass{label}; reports in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
