#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
HERE = ROOT / "tests" / "four_state"
BUILD = ROOT / "build" / "h2"
TESTBENCH = HERE / "rsu_four_state_tb.sv"
MODELS = ROOT / "tests" / "cases" / "models"
MODEL_FILES = [MODELS / "ICGx1_ASAP7_75t_R.v", MODELS / "fakeram_256x128.v"]
TESTS = ["both", "alone", "traffic", "core", "cfg"]
BAD_INPUTS = ["skip_reset", "force_x", "short_reset", "expect_defined"]
THREADS = 3
TEST_TIMEOUT = 300

# Minimum reset length from the specification, in cycles of each clock
CORE_RESET_CYCLES = 16
CFG_RESET_CYCLES = 6

# Outputs that each test must show undefined without CONTROL, as specified
REQUIRED_UNDEFINED = {"core": ["fill_ready"]}

# Icarus cannot take a constant select after a variable one in a packed
# array, so the one such select in the output buffer is read as a size cast
# of the context's list, whose entry 0 lies in the low bits.
ICARUS_REWRITES = {
    "rtl/rsu_top_output.sv": ("result_word(list_key[move_ctx][0],", "result_word(KEY_W'(list_key[move_ctx]),"),
}

SUMMARY = re.compile(r"four-state (\w+): (\d+) checks, (\d+) unknown, (\d+) errors")
OUTPUT = re.compile(r"output (\w+): (\d+) defined, (\d+) unknown; before its reset (\d+) X, (\d+) known; "
                    r"without CONTROL (\d+) X, (\d+) known; (\d+) open")
CLOCKS = re.compile(r"clocks: clk_core (\d+) ps, clk_cfg (\d+) ps")
RELEASE = re.compile(r"released (both resets|rst_core_n|rst_cfg_n) at (\d+) ps after (\d+) ps low "
                     r"\((\d+) clk_core and (\d+) clk_cfg edges\)")
ASSERTION = re.compile(r"\s*Time: (\d+)\s+Scope: (\S+)")

lock = threading.Lock()


def say(text):
    with lock:
        print(text, flush=True)


def sources(folder):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]] + MODEL_FILES + [TESTBENCH]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RuntimeError("missing " + ", ".join(missing))

    # Write the Icarus copies of the files it cannot read
    for name, (old, new) in ICARUS_REWRITES.items():
        original = ROOT / name
        text = original.read_text()
        if text.count(old) != 1:
            raise RuntimeError(f"{name} no longer holds '{old}' exactly once, so its Icarus copy is out of date")
        copy = folder / pathlib.Path(name).name
        copy.write_text(text.replace(old, new))
        files[files.index(original)] = copy
        say(f"reading {name} through a copy for Icarus: {new.rstrip(',')}")
    return files


def build(folder, files):
    """Compile once, and again only when a source or the command changes."""
    command = ["iverilog", "-g2012", "-o", "rtl.vvp", "-s", "rsu_four_state_tb"] + [str(f) for f in files]
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        digest.update(path.read_bytes())
    key = folder / "rtl.key"
    if (folder / "rtl.vvp").exists() and key.exists() and key.read_text() == digest.hexdigest():
        say("reusing the Icarus build of the unchanged sources")
        return
    say(f"building the RTL with Icarus Verilog ({len(files)} files)")
    started = time.time()
    (folder / "rtl.vvp").unlink(missing_ok=True)
    run = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    (folder / "build.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not (folder / "rtl.vvp").exists():
        errors = [line for line in (run.stdout + run.stderr).splitlines() if "error" in line.lower()]
        raise RuntimeError("Icarus could not build the RTL:\n" + "\n".join(errors[:20]))
    key.write_text(digest.hexdigest())
    say(f"built in {time.time() - started:.0f} s")


def check_resets(lines):
    """Every reset must be held for exactly its minimum length."""
    clocks = [CLOCKS.search(line) for line in lines if CLOCKS.search(line)]
    if not clocks:
        return ["no clock periods printed"]
    core_ps, cfg_ps = int(clocks[0].group(1)), int(clocks[0].group(2))
    minimum = max(CORE_RESET_CYCLES * core_ps, CFG_RESET_CYCLES * cfg_ps)
    problems = []
    holds = [found for found in map(RELEASE.search, lines) if found]
    if not holds:
        problems.append("no reset was released")
    for found in holds:
        which, at, held, core_edges, cfg_edges = found.group(1), *map(int, found.groups()[1:])
        if held < minimum or core_edges < CORE_RESET_CYCLES or cfg_edges < CFG_RESET_CYCLES:
            problems.append(f"{which} released at {at} ps after {held} ps, {core_edges} clk_core and {cfg_edges} "
                            f"clk_cfg edges, short of the minimum of {minimum} ps, {CORE_RESET_CYCLES} clk_core "
                            f"and {CFG_RESET_CYCLES} clk_cfg edges")
        elif held > minimum:
            problems.append(f"{which} released at {at} ps after {held} ps, longer than the minimum {minimum} ps")
    return problems


def simulate(folder, test, bad, results):
    command = ["vvp", "-n", "rtl.vvp", f"+test={test}"] + ([f"+bad={bad}"] if bad else [])
    lines = []
    try:
        process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(TEST_TIMEOUT, process.kill)
        timer.start()
        for line in process.stdout:
            line = line.rstrip()
            lines.append(line)
            if not (line.startswith("result beat") or line.startswith("ERROR: ") or ASSERTION.match(line)):
                say(f"  [{test}] {line}")
        process.wait()
        timer.cancel()
    except OSError as error:
        results[test] = (None, f"vvp could not start: {error}", "")
        return
    (folder / f"{test}{'_' + bad if bad else ''}.log").write_text("\n".join(lines) + "\n")
    summary = [SUMMARY.fullmatch(line) for line in lines if SUMMARY.fullmatch(line)]
    if process.returncode != 0 or not summary or summary[-1].group(1) != test:
        results[test] = (None, f"no summary (exit code {process.returncode})", "")
        return
    checks, unknowns, errors = (int(value) for value in summary[-1].groups()[1:])
    problems = [f"{unknowns} unknown where defined is specified"] if unknowns else []
    problems += [f"{errors} testbench errors"] if errors else []
    problems += check_resets(lines)

    # Report what stayed undefined as specified, and require the cases that
    # this test exists for
    outputs = {found.group(1): [int(value) for value in found.groups()[1:]]
               for found in map(OUTPUT.fullmatch, lines) if found}
    if not outputs:
        problems.append("no output counts printed")
    notes = []
    for name, (defined, unknown, before_x, before_known, control_x, control_known, _) in outputs.items():
        if before_x or before_known:
            notes.append(f"{name} before its reset {before_x} X and {before_known} known")
        if control_x or control_known:
            notes.append(f"{name} without CONTROL {control_x} X and {control_known} known")
    for name in REQUIRED_UNDEFINED.get(test, []):
        if outputs.get(name, [0] * 8)[4] == 0:
            problems.append(f"{name} never showed X while CONTROL was not reset, so the case did not arise")

    # The RTL's own assertions fire while the core runs from the unknown
    # state, so only those after the first release of the core reset count.
    releases = [int(found.group(2)) for found in map(RELEASE.search, lines) if found and found.group(1) != "rst_cfg_n"]
    times = [int(found.group(1)) for found in map(ASSERTION.match, lines) if found]
    late = [t for t in times if not releases or t > releases[0]]
    if late:
        problems.append(f"{len(late)} RTL assertions after the core reset, first at {late[0]} ps")
    if times:
        say(f"  [{test}] {len(times) - len(late)} RTL assertion messages before the first core reset release")
    if checks == 0:
        problems.append("no output was checked")
    results[test] = (checks, ", ".join(problems), "; ".join(notes))


def main():
    parser = argparse.ArgumentParser(description="Check the control outputs through power-on and each reset.")
    parser.add_argument("--test", nargs="*", choices=TESTS, default=TESTS)
    parser.add_argument("--bad", choices=BAD_INPUTS,
                        help="a bad input that must fail: skip the core reset, force job_ready's source to X, "
                             "hold each reset one clk_core cycle short, or expect CONTROL set at power-on")
    parser.add_argument("--build", default=str(BUILD), help="build folder")
    args = parser.parse_args()

    started = time.time()
    folder = (pathlib.Path(args.build) / "four_state").resolve()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        if shutil.which("iverilog") is None or shutil.which("vvp") is None:
            raise RuntimeError("Icarus Verilog is not installed")
        build(folder, sources(folder))
    except RuntimeError as error:
        say(f"FAIL {error}")
        return 1

    # Run the tests, three at a time
    results = {}
    pending = list(args.test)
    running = []
    while pending or running:
        while pending and len(running) < THREADS:
            test = pending.pop(0)
            say(f"running {test}")
            thread = threading.Thread(target=simulate, args=(folder, test, args.bad, results))
            thread.start()
            running.append(thread)
        running[0].join()
        running = [thread for thread in running if thread.is_alive()]

    say("")
    failed = 0
    for test in args.test:
        checks, problem, notes = results.get(test, (None, "did not run", ""))
        if checks is None or problem:
            failed += 1
            say(f"FAIL {test}: {problem} ({checks or 0} checks)")
        else:
            say(f"PASS {test}: {checks} checks, none unknown where defined" + (f"; {notes}" if notes else ""))
    say(f"four-state simulation: {'FAIL' if failed else 'PASS'} in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
