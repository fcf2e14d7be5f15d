#!/usr/bin/env python3
"""Slice partition tests."""

import argparse
import os
import pathlib
import shutil
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

TESTBENCH = ROOT / "tests" / "slice" / "tb_rsu_slice.sv"
SCENARIOS = ["fill", "rays", "banks", "race", "credits", "backpressure", "reset", "nogate"]
RAY_POOL = 8
BEAT_POOL = 512
SIM_TIMEOUT = 300
MASK32 = 0xFFFFFFFF


def kit_files():
    """Simulation models of the SRAM macro and of the clock-gate cell."""
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise RuntimeError("FLOW_HOME is not set")
    verilog = pathlib.Path(home) / "platforms" / "asap7" / "verilog"
    files = [verilog / "fakeram_256x128.v", verilog / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
    for path in files:
        if not path.is_file():
            raise RuntimeError(f"missing kit model {path}")
    return files


def f32_bits(values):
    return [int(x) for x in np.asarray(values, dtype=np.float32).view(np.uint32)]


def pack(words):
    value = 0
    for i, word in enumerate(words):
        value |= (word & MASK32) << (32 * i)
    return value


def write_pools(folder, seed):
    """Write rays aimed at a cluster of spheres, and fill beats whose two records also form capsules."""
    rng = np.random.default_rng(seed)
    rays = []
    for i in range(RAY_POOL):
        if i < 2:
            origin = rng.uniform(-1.0, 1.0, 3)
        else:
            origin = rng.normal(size=3)
            origin *= 20.0 / np.linalg.norm(origin)
        target = rng.uniform(-0.5, 0.5, 3)
        direction = (target - origin).astype(np.float32)
        direction /= np.linalg.norm(direction)
        tmax = 100.0 if i % 3 else 21.0
        rays.append(pack(f32_bits([*origin, *direction, tmax])))
    beats = []
    for _ in range(BEAT_POOL):
        centre0 = rng.uniform(-2.0, 2.0, 3)
        centre1 = centre0 + rng.uniform(-2.5, 2.5, 3)
        radius0, radius1 = rng.uniform(0.3, 1.5, 2)
        even = pack(f32_bits([*centre0, radius0]))
        odd = pack(f32_bits([*centre1, radius1]))
        beats.append(even | (odd << 128))
    (folder / "rays.hex").write_text("".join(f"{value:056x}\n" for value in rays))
    (folder / "beats.hex").write_text("".join(f"{value:064x}\n" for value in beats))


def compile_bench(rtl, lane, build):
    """Build the Verilator model of the testbench; return the executable."""
    if not shutil.which("verilator"):
        raise RuntimeError("verilator not found")
    packages = sorted(str(p) for p in rtl.glob("*_pkg.sv"))
    if str(rtl / "rsu_pkg.sv") in packages:
        packages.remove(str(rtl / "rsu_pkg.sv"))
        packages.insert(0, str(rtl / "rsu_pkg.sv"))
    sources = packages + [str(lane)] if lane else packages
    sources += [str(rtl / "rsu_slice.sv"), str(TESTBENCH)] + [str(p) for p in kit_files()]
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
        "--top-module", "tb_rsu_slice", "-Mdir", str(build / "obj"), "-o", "tb_rsu_slice",
        "-y", str(rtl),
    ] + sources
    print("compile:", " ".join(command[:8]), "...", flush=True)
    result = subprocess.run(command, cwd=build, capture_output=True, text=True)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        raise RuntimeError("testbench did not compile")
    return build / "obj" / "tb_rsu_slice"


def check_arithmetic(lines):
    """Compare each token with the reference arithmetic; return a list of mismatches."""
    from model import rsu_arith

    problems = []
    for line in lines:
        _, swept, ray, rec0, rec1, token = line.split()
        ray_words = [(int(ray, 16) >> (32 * i)) & MASK32 for i in range(7)]
        rec0_words = [(int(rec0, 16) >> (32 * i)) & MASK32 for i in range(4)]
        rec1_words = [(int(rec1, 16) >> (32 * i)) & MASK32 for i in range(4)]
        value = int(token, 16)
        if swept == "1":
            hit, distance = rsu_arith.swept_test(ray_words, rec0_words, rec1_words)
        else:
            hit, distance = rsu_arith.sphere_test(ray_words, rec0_words)
        got_hit = (value >> 41) & 1
        got_distance = value & MASK32
        if got_hit != int(hit) or got_distance != distance:
            problems.append(f"token {token}: hit {got_hit} distance {got_distance:08x}, "
                            f"expected hit {int(hit)} distance {distance:08x}")
    return problems


def run_scenario(binary, build, name, seed, arithmetic):
    """Run one scenario; return (passed, summary)."""
    command = [str(binary), f"+scenario={name}", f"+verilator+seed+{seed}",
               f"+rays={build / 'rays.hex'}", f"+beats={build / 'beats.hex'}"]
    try:
        result = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=SIM_TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, "timed out"
    output = result.stdout + result.stderr
    (build / f"{name}.log").write_text(output)
    lines = output.splitlines()
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line or "Assertion failed" in line]
    pairs = [line for line in lines if line.startswith("PAIR ")]
    notes = [line for line in lines if line.startswith(("tests ", "read latency", "fill latency", "lane held"))]
    if arithmetic and pairs:
        errors += check_arithmetic(pairs)
    passed = result.returncode == 0 and f"PASS {name}" in lines and not errors
    summary = "; ".join(notes)
    if errors:
        summary += "\n    " + "\n    ".join(errors[:10])
    if result.returncode != 0:
        summary += f"\n    simulator exit code {result.returncode}"
    return passed, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="RTL folder")
    parser.add_argument("--lane", type=pathlib.Path, help="lane source that replaces rtl/rsu_lane.sv (arithmetic is then not checked)")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "slice" / "sim")
    parser.add_argument("--scenario", action="append", choices=SCENARIOS)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    rtl = args.rtl.resolve()
    lane = args.lane.resolve() if args.lane else None
    names = args.scenario or SCENARIOS
    passed = 0
    failed = 0
    try:
        if lane is None and not (rtl / "rsu_lane.sv").is_file():
            raise RuntimeError(f"missing {rtl / 'rsu_lane.sv'}")
        write_pools(build, args.seed)
        binary = compile_bench(rtl, lane, build)
    except RuntimeError as error:
        print(f"setup failed: {error}")
        print(f"0 passed, {len(names)} failed")
        return 1
    if lane:
        print(f"lane from {lane}: arithmetic not checked")
    for index, name in enumerate(names):
        ok, summary = run_scenario(binary, build, name, args.seed + index, lane is None)
        print(f"{name}: {'passed' if ok else 'FAILED'} ({summary})", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
