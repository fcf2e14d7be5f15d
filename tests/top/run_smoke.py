#!/usr/bin/env python3
"""Build and run the top-level smoke testbench with Verilator."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "top"
CLOCK_GATE = ROOT / "tests" / "cases" / "models" / "ICGx1_ASAP7_75t_R.v"
BUILD = ROOT / "build" / "tests" / "top"
SIM_TIMEOUT = 300


def rtl_files(slice_files):
    """Return the package first, then every other RTL file."""
    rtl = ROOT / "rtl"
    first = [rtl / "rsu_pkg.sv", rtl / "rsu_fp_pkg.sv"]
    package = [p for p in first if p.exists()]
    package += sorted(p for p in rtl.glob("*_pkg.sv") if p not in package)
    others = sorted(p for p in rtl.glob("*.sv") if p not in package)
    if slice_files:
        others = [p for p in others if p.name != "rsu_slice.sv"]
        others += [pathlib.Path(f).resolve() for f in slice_files]
    return package + others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", nargs="*", default=[],
                        help="files that replace rtl/rsu_slice.sv")
    args = parser.parse_args()

    if not args.slice and not (ROOT / "rtl" / "rsu_slice.sv").exists():
        print("FAIL rtl/rsu_slice.sv is missing")
        return 1
    if shutil.which("verilator") is None:
        print("FAIL verilator is not installed")
        return 1
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sram = pathlib.Path(flow) / "platforms" / "asap7" / "verilog" / "fakeram_256x128.v"
    if not sram.exists():
        print(f"FAIL SRAM model {sram} is missing")
        return 1

    BUILD.mkdir(parents=True, exist_ok=True)
    sources = rtl_files(args.slice) + [sram, CLOCK_GATE, HERE / "rsu_top_smoke_tb.sv"]
    print("building the smoke testbench")
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-SHORTREAL", "--top-module", "rsu_top_smoke_tb",
         "--Mdir", str(BUILD / "obj")] + [str(s) for s in sources],
        cwd=BUILD, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-4000:])
        print(build.stderr[-4000:])
        print("FAIL build")
        return 1

    print("running the smoke testbench")
    try:
        run = subprocess.run([str(BUILD / "obj" / "Vrsu_top_smoke_tb")], cwd=BUILD,
                             capture_output=True, text=True, timeout=SIM_TIMEOUT)
    except subprocess.TimeoutExpired:
        print("FAIL simulation timed out")
        return 1
    print(run.stdout)
    lines = [line for line in run.stdout.splitlines() if line.strip()]
    summary = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    if run.returncode != 0 or not summary:
        print("FAIL no summary from the simulation")
        return 1
    failed = int(summary[-1].split()[2])
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
