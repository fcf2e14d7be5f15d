#!/usr/bin/env python3
"""Arithmetic unit tests against numpy float32 with subnormals flushed to zero."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ["rsu_fp_pkg.sv", "rsu_fp_add.sv", "rsu_fp_mul.sv", "rsu_fp_sqrt.sv", "rsu_fp_div.sv"]
TESTBENCH = ROOT / "tests" / "fp" / "rsu_fp_tb.sv"
UNITS = ["add", "mul", "sqrt", "div"]
MIN_NORMAL = np.float32(2.0 ** -126)
SIM_TIMEOUT = 600

# Operands every unit sees in every combination: signed zeros, subnormals, the
# normal range limits, infinities, quiet and signalling NaNs and a few ordinary values.
EDGE_VALUES = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007fffff, 0x807fffff,
    0x00400000, 0x00800000, 0x80800000, 0x00800001, 0x00c00000, 0x00ffffff,
    0x01000000, 0x7f7fffff, 0xff7fffff, 0x7f000000, 0x7f800000, 0xff800000,
    0x7fc00000, 0xffc00000, 0x7f800001, 0x7fbfffff, 0x3f800000, 0xbf800000,
    0x40000000, 0x3f000000, 0x40400000, 0x3f800001, 0x3f7fffff, 0x33800000,
    0x34000000, 0x1f800000, 0x20000000, 0x5f800000, 0x3fffffff, 0x4b800000,
    0x4b7fffff, 0x3fb504f3, 0xbfc00000,
]


def as_float(bits):
    return np.asarray(bits, dtype=np.uint32).view(np.float32)


def as_bits(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32)


def flush(values):
    values = np.array(values, dtype=np.float32)
    small = (np.abs(values) < MIN_NORMAL) & (values != 0)
    values[small] = np.copysign(np.float32(0), values[small])
    return values


def reference(unit, a_bits, b_bits, sub):
    """Return the expected result bits of each operation."""
    a = flush(as_float(a_bits))
    b = flush(as_float(b_bits))
    with np.errstate(all="ignore"):
        if unit == "add":
            exact = np.where(sub != 0, a - b, a + b)
        elif unit == "mul":
            exact = a * b
        elif unit == "sqrt":
            exact = np.sqrt(a)
        else:
            exact = a / b
    return as_bits(flush(exact.astype(np.float32)))


def is_nan(bits):
    bits = np.asarray(bits, dtype=np.uint32)
    return ((bits >> 23) & 0xFF == 0xFF) & (bits & 0x7FFFFF != 0)


def compose(sign, exponent, fraction):
    sign = np.asarray(sign, dtype=np.uint32)
    exponent = np.asarray(exponent, dtype=np.uint32)
    fraction = np.asarray(fraction, dtype=np.uint32)
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def pattern_fractions(rng, count):
    """Fractions mixing uniform bits with all-ones, zero, single-bit and low-bit patterns."""
    uniform = rng.integers(0, 1 << 23, count, dtype=np.uint32)
    position = rng.integers(0, 23, count, dtype=np.uint32)
    single = np.left_shift(np.uint32(1), position)
    low = uniform & (single - np.uint32(1))
    choice = rng.integers(0, 10, count)
    fraction = uniform.copy()
    fraction[choice == 5] = 0
    fraction[choice == 6] = 0x7FFFFF
    fraction[choice == 7] = single[choice == 7]
    fraction[choice == 8] = (~single[choice == 8]) & 0x7FFFFF
    fraction[choice == 9] = low[choice == 9]
    return fraction


def random_signs(rng, count):
    return rng.integers(0, 2, count, dtype=np.uint32)


def nudge(rng, bits, spread):
    """Move each value a few units in the last place, staying finite and keeping the sign."""
    step = rng.integers(-spread, spread + 1, len(bits)).astype(np.int64)
    magnitude = (bits.astype(np.int64) & 0x7FFFFFFF) + step
    magnitude = np.clip(magnitude, 0, 0x7F7FFFFF)
    return ((bits.astype(np.int64) & 0x80000000) | magnitude).astype(np.uint32)


def from_double(values):
    with np.errstate(all="ignore"):
        return as_bits(np.asarray(values, dtype=np.float64).astype(np.float32))


def random_add(rng, count):
    share = count // 5
    raw_a = rng.integers(0, 1 << 32, share, dtype=np.uint32)
    raw_b = rng.integers(0, 1 << 32, share, dtype=np.uint32)

    # exponent differences across and beyond the alignment range
    size = 2 * share
    exp_a = rng.integers(1, 255, size)
    distance = rng.integers(0, 42, size)
    exp_b = np.clip(exp_a - distance, 1, 254)
    near_a = compose(random_signs(rng, size), exp_a, pattern_fractions(rng, size))
    near_b = compose(random_signs(rng, size), exp_b, pattern_fractions(rng, size))

    # cancellation, exact and within a few units in the last place
    cancel_a = compose(random_signs(rng, share), rng.integers(1, 255, share), pattern_fractions(rng, share))
    cancel_b = nudge(rng, cancel_a ^ np.uint32(0x80000000), 3)

    # results near the bottom and the top of the normal range
    rest = count - 4 * share
    low = rest // 2
    edge_exp = np.concatenate([rng.integers(1, 5, low), rng.integers(250, 255, rest - low)])
    edge_a = compose(random_signs(rng, rest), edge_exp, pattern_fractions(rng, rest))
    edge_b = compose(random_signs(rng, rest), np.clip(edge_exp + rng.integers(-2, 3, rest), 1, 254),
                     pattern_fractions(rng, rest))

    a = np.concatenate([raw_a, near_a, cancel_a, edge_a])
    b = np.concatenate([raw_b, near_b, cancel_b, edge_b])
    sub = rng.integers(0, 2, count, dtype=np.uint32)
    return a, b, sub


def random_mul(rng, count):
    share = count // 5
    raw_a = rng.integers(0, 1 << 32, share, dtype=np.uint32)
    raw_b = rng.integers(0, 1 << 32, share, dtype=np.uint32)

    # products over the whole exponent range
    wide_a = compose(random_signs(rng, share), rng.integers(1, 255, share), pattern_fractions(rng, share))
    wide_b = compose(random_signs(rng, share), rng.integers(1, 255, share), pattern_fractions(rng, share))

    # products within a few units in the last place of 2^-126
    target = rng.uniform(0.5, 2.0, share) * 2.0 ** -126
    near_a = compose(random_signs(rng, share), rng.integers(64, 190, share), pattern_fractions(rng, share))
    near_b = nudge(rng, from_double(target / as_float(near_a).astype(np.float64)), 2)
    edge_a = compose(random_signs(rng, share), rng.integers(100, 155, share), rng.integers(0, 1 << 23, share))
    edge_b = nudge(rng, from_double((1.0 - 2.0 ** -24) * 2.0 ** -126 / as_float(edge_a).astype(np.float64)), 1)

    # short significands, so ties and exact products are common, near both range limits
    rest = count - 4 * share
    short_exp_a = rng.integers(1, 255, rest)
    short_a = compose(random_signs(rng, rest), short_exp_a, rng.integers(0, 1 << 12, rest, dtype=np.uint32) << 11)
    short_exp = np.where(rng.integers(0, 2, rest) == 0, 128 - short_exp_a, 381 - short_exp_a)
    short_exp = np.clip(short_exp + rng.integers(-1, 2, rest), 1, 254)
    short_b = compose(random_signs(rng, rest), short_exp, rng.integers(0, 1 << 13, rest, dtype=np.uint32) << 10)

    a = np.concatenate([raw_a, wide_a, near_a, edge_a, short_a])
    b = np.concatenate([raw_b, wide_b, near_b, edge_b, short_b])
    return a, b, np.zeros(count, dtype=np.uint32)


def random_div(rng, count):
    share = count // 5
    raw_a = rng.integers(0, 1 << 32, share, dtype=np.uint32)
    raw_b = rng.integers(0, 1 << 32, share, dtype=np.uint32)

    # quotients over the whole exponent range
    wide_a = compose(random_signs(rng, share), rng.integers(1, 255, share), pattern_fractions(rng, share))
    wide_b = compose(random_signs(rng, share), rng.integers(1, 255, share), pattern_fractions(rng, share))

    # quotients within a few units in the last place of 2^-126 and of the largest normal
    divisor = compose(random_signs(rng, share), rng.integers(127, 255, share), pattern_fractions(rng, share))
    target = rng.uniform(0.5, 2.0, share) * 2.0 ** -126
    near_a = nudge(rng, from_double(target * as_float(divisor).astype(np.float64)), 2)
    near_b = divisor

    # pick, for a quarter of them, the dividend whose quotient is nearest the rounding
    # point just below 2^-126, alternately from above and from below
    corner = share // 4
    point = (1.0 - 2.0 ** -24) * 2.0 ** -126
    base = from_double(point * as_float(divisor[:corner]).astype(np.float64)).astype(np.int64)
    candidates = base[:, None] + np.arange(-3, 4)[None, :]
    quotients = as_float(candidates.astype(np.uint32)).astype(np.float64) / as_float(divisor[:corner]).astype(np.float64)[:, None]
    offset = np.abs(quotients) - point
    above = np.where(offset >= 0, offset, np.inf)
    below = np.where(offset < 0, -offset, np.inf)
    nearest = np.where(np.arange(corner) % 2 == 0, np.argmin(above, axis=1), np.argmin(below, axis=1))
    near_a[:corner] = candidates[np.arange(corner), nearest].astype(np.uint32)
    top_b = compose(random_signs(rng, share), rng.integers(1, 128, share), pattern_fractions(rng, share))
    top_a = nudge(rng, from_double(3.4e38 * rng.uniform(0.5, 1.0, share) * as_float(top_b).astype(np.float64)), 2)

    # exact quotients from short significands
    rest = count - 4 * share
    quotient = compose(0, rng.integers(100, 155, rest), rng.integers(0, 1 << 12, rest, dtype=np.uint32) << 11)
    exact_b = compose(random_signs(rng, rest), rng.integers(60, 190, rest),
                      rng.integers(0, 1 << 11, rest, dtype=np.uint32) << 12)
    exact_a = from_double(as_float(quotient).astype(np.float64) * as_float(exact_b).astype(np.float64))

    a = np.concatenate([raw_a, wide_a, near_a, top_a, exact_a])
    b = np.concatenate([raw_b, wide_b, near_b, top_b, exact_b])
    return a, b, np.zeros(count, dtype=np.uint32)


def random_sqrt(rng, count):
    share = count // 5
    raw = rng.integers(0, 1 << 32, share, dtype=np.uint32)
    wide = compose(0, rng.integers(1, 255, share), pattern_fractions(rng, share))

    # perfect squares
    root = compose(0, rng.integers(64, 190, share), rng.integers(0, 1 << 12, share, dtype=np.uint32) << 11)
    square = from_double(as_float(root).astype(np.float64) ** 2)

    # radicands whose roots lie close to a rounding midpoint
    middle = (rng.integers(1 << 23, 1 << 24, share).astype(np.float64) + 0.5) * 2.0 ** -23
    middle *= 2.0 ** rng.integers(-60, 60, share).astype(np.float64)
    tie = nudge(rng, from_double(middle ** 2), 2)

    rest = count - 4 * share
    negative = compose(1, rng.integers(0, 256, rest), pattern_fractions(rng, rest))

    a = np.concatenate([raw, wide, square, tie, negative])
    return a, np.zeros(count, dtype=np.uint32), np.zeros(count, dtype=np.uint32)


def edge_cases(unit):
    values = np.array(EDGE_VALUES, dtype=np.uint32)
    if unit == "sqrt":
        zeros = np.zeros(len(values), dtype=np.uint32)
        return values, zeros, zeros
    a = np.repeat(values, len(values))
    b = np.tile(values, len(values))
    if unit == "add":
        return np.concatenate([a, a]), np.concatenate([b, b]), np.repeat(np.uint32([0, 1]), len(a))
    return a, b, np.zeros(len(a), dtype=np.uint32)


def gaps(rng, unit, count, interval):
    """Idle cycles before each issue: mostly back to back at the unit's rate."""
    base = 0 if unit in ("add", "mul") else interval - 1
    extra = np.where(rng.integers(0, 5, count) == 0, rng.integers(1, 5, count), 0)
    return base + extra


def build(simulator, interval, build_dir, jobs):
    sources = [str(ROOT / "rtl" / name) for name in RTL] + [str(TESTBENCH)]
    work = build_dir / f"interval_{interval}"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-j", str(jobs),
                   "--top-module", "rsu_fp_tb", f"-GINTERVAL={interval}", "--Mdir", str(work / "obj"),
                   "-o", "rsu_fp_tb"] + sources
        binary = [str(work / "obj" / "rsu_fp_tb")]
    else:
        command = ["iverilog", "-g2012", "-gassertions", "-s", "rsu_fp_tb", f"-Prsu_fp_tb.INTERVAL={interval}",
                   "-o", str(work / "rsu_fp_tb.vvp")] + sources
        binary = ["vvp", "-N", str(work / "rsu_fp_tb.vvp")]
    print(f"build: {simulator} INTERVAL={interval}", flush=True)
    done = subprocess.run(command, capture_output=True, text=True, timeout=SIM_TIMEOUT)
    (work / "build.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        print(done.stdout + done.stderr)
        raise SystemExit(f"build failed for INTERVAL={interval}, see {work / 'build.log'}")
    return work, binary


def simulate(binary, run_dir):
    done = subprocess.run(binary + [f"+dir={run_dir}"], capture_output=True, text=True, timeout=SIM_TIMEOUT)
    (run_dir / "sim.log").write_text(done.stdout + done.stderr)
    return done.returncode, done.stdout + done.stderr


def write_vectors(run_dir, vectors):
    run_dir.mkdir(parents=True, exist_ok=True)
    for unit in UNITS:
        gap, a, b, sub = vectors.get(unit, ([], [], [], []))
        lines = [f"{g:x} {x:08x} {y:08x} {s:x}\n" for g, x, y, s in zip(gap, a, b, sub)]
        (run_dir / f"{unit}_in.txt").write_text("".join(lines))


def check_results(unit, run_dir, vectors, latency, show):
    """Compare one unit's results; return (passed, failed)."""
    gap, a, b, sub = vectors[unit]
    expected = reference(unit, a, b, sub)
    lines = (run_dir / f"{unit}_out.txt").read_text().split()
    got = np.array([int(x, 16) for x in lines[0::2]], dtype=np.uint32)
    seen = np.array([int(x) for x in lines[1::2]], dtype=np.int64)
    if len(got) != len(a):
        print(f"  {unit}: {len(a)} issued but {len(got)} results")
        return 0, len(a)
    value_ok = np.where(is_nan(expected), is_nan(got), got == expected)
    latency_ok = seen == latency
    good = value_ok & latency_ok
    failed = int(np.count_nonzero(~good))
    for i in np.flatnonzero(~good)[:show]:
        operation = "-" if sub[i] else "+"
        print(f"  {unit} FAIL a={a[i]:08x} b={b[i]:08x} {operation} got={got[i]:08x} "
              f"expected={expected[i]:08x} latency={seen[i]} (expected {latency})")
    return int(np.count_nonzero(good)), failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--random", type=int, default=25000, help="random cases per unit and interval")
    parser.add_argument("--intervals", default="3,4,6")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build", default=str(ROOT / "build" / "fp" / "tests"))
    parser.add_argument("--show", type=int, default=10, help="failures printed per unit")
    args = parser.parse_args()

    tool = "verilator" if args.simulator == "verilator" else "iverilog"
    if shutil.which(tool) is None:
        raise SystemExit(f"{tool} not found")

    build_dir = pathlib.Path(args.build)
    generators = {"add": random_add, "mul": random_mul, "sqrt": random_sqrt, "div": random_div}
    passed = 0
    failed = 0

    for interval in [int(x) for x in args.intervals.split(",")]:
        rng = np.random.default_rng(args.seed * 1000 + interval)
        work, binary = build(args.simulator, interval, build_dir, args.jobs)

        # run directed and random vectors through all four units at once
        vectors = {}
        for unit in UNITS:
            edge = edge_cases(unit)
            drawn = generators[unit](rng, args.random)
            a = np.concatenate([edge[0], drawn[0]]).astype(np.uint32)
            b = np.concatenate([edge[1], drawn[1]]).astype(np.uint32)
            sub = np.concatenate([edge[2], drawn[2]]).astype(np.uint32)
            vectors[unit] = (gaps(rng, unit, len(a), interval), a, b, sub)
        run_dir = work / "random"
        write_vectors(run_dir, vectors)
        print(f"run: INTERVAL={interval}, " +
              ", ".join(f"{unit} {len(vectors[unit][1])}" for unit in UNITS), flush=True)
        code, log = simulate(binary, run_dir)
        match = re.search(r"latencies add (\d+) mul (\d+) sqrt (\d+) div (\d+)", log)
        if code != 0 or match is None or "done at cycle" not in log or re.search(r"Assertion failed|ERROR:", log):
            print(log)
            print(f"  simulation failed (exit code {code})")
            failed += 1
            continue
        latency = dict(zip(UNITS, (int(x) for x in match.groups())))
        for unit in UNITS:
            good, bad = check_results(unit, run_dir, vectors, latency[unit], args.show)
            print(f"  {unit}: {good} passed, {bad} failed (latency {latency[unit]})", flush=True)
            passed += good
            failed += bad

        # an issue closer than INTERVAL cycles must trip the spacing assertion
        if interval > 1:
            for unit in ("sqrt", "div"):
                early = {unit: ([0, interval - 2], [0x3f800000, 0x40000000], [0x3f800000, 0x3f800000], [0, 0])}
                early_dir = work / f"early_{unit}"
                write_vectors(early_dir, early)
                code, log = simulate(binary, early_dir)
                # Verilator stops on the failure, Icarus reports it and carries on
                fired = re.search(rf"Assertion failed|ERROR: \S*rsu_fp_{unit}\.sv", log) is not None
                print(f"  {unit}: issue {interval - 1} cycles apart {'trips' if fired else 'DOES NOT trip'} "
                      f"the spacing assertion", flush=True)
                if fired:
                    passed += 1
                else:
                    failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
