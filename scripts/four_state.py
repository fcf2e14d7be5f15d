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
MODELS = [ROOT / "tests" / "top" / "ICGx1_ASAP7_75t_R.v", HERE / "fakeram_256x128.v"]
TESTS = ["both", "core", "cfg", "traffic"]
THREADS = 3
TEST_TIMEOUT = 300
SUMMARY = re.compile(r"four-state (\w+): (\d+) checks, (\d+) unknown, (\d+) errors")
ASSERTION = re.compile(r"\s*Time: (\d+)\s+Scope: (\S+)")
RELEASE = re.compile(r"released (both resets|rst_core_n) at (\d+) ps")

lock = threading.Lock()


def say(text):
    with lock:
        print(text, flush=True)


def sources():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]] + MODELS + [TESTBENCH]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RuntimeError("missing " + ", ".join(missing))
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
        results[test] = (None, f"vvp could not start: {error}")
        return
    (folder / f"{test}{'_' + bad if bad else ''}.log").write_text("\n".join(lines) + "\n")
    summary = [SUMMARY.fullmatch(line) for line in lines if SUMMARY.fullmatch(line)]
    if process.returncode != 0 or not summary or summary[-1].group(1) != test:
        results[test] = (None, f"no summary (exit code {process.returncode})")
        return
    checks, unknowns, errors = (int(value) for value in summary[-1].groups()[1:])
    problems = [f"{unknowns} unknown"] if unknowns else []
    problems += [f"{errors} testbench errors"] if errors else []

    # The RTL's own assertions fire while the core runs from the unknown
    # state, so only those after the first release of the core reset count.
    releases = [int(found.group(2)) for found in map(RELEASE.search, lines) if found]
    times = [int(found.group(1)) for found in map(ASSERTION.match, lines) if found]
    late = [t for t in times if not releases or t > releases[0]]
    if late:
        problems.append(f"{len(late)} RTL assertions after the core reset, first at {late[0]} ps")
    if times:
        say(f"  [{test}] {len(times) - len(late)} RTL assertion messages before the first core reset release")
    if checks == 0:
        problems.append("no output was checked")
    results[test] = (checks, ", ".join(problems))


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--test", nargs="*", choices=TESTS, default=TESTS)
    parser.add_argument("--bad", choices=["skip_reset", "force_x"],
                        help="skip the core reset or force job_ready's source to X, which must fail")
    parser.add_argument("--build", default=str(BUILD), help="build folder")
    args = parser.parse_args()

    started = time.time()
    folder = pathlib.Path(args.build) / "four_state"
    folder.mkdir(parents=True, exist_ok=True)
    try:
        if shutil.which("iverilog") is None or shutil.which("vvp") is None:
            raise RuntimeError("Icarus Verilog is not installed")
        build(folder.resolve(), sources())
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
        checks, problem = results.get(test, (None, "did not run"))
        if checks is None or problem:
            failed += 1
            say(f"FAIL {test}: {problem} ({checks or 0} checks)")
        else:
            say(f"PASS {test}: {checks} checks, none unknown")
    say(f"four-state simulation: {'FAIL' if failed else 'PASS'} in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
