#!/usr/bin/env python3
"""Lane testbench runner"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tb"))
import rsu_arith as arith  # noqa: E402
import swept_reference as geometry  # noqa: E402

RTL = [
    "rtl/rsu_pkg.sv",
    "rtl/rsu_fp_pkg.sv",
    "rtl/rsu_lane_pkg.sv",
    "rtl/rsu_icg.sv",
    "rtl/rsu_fp_add.sv",
    "rtl/rsu_fp_mul.sv",
    "rtl/rsu_fp_sqrt.sv",
    "rtl/rsu_fp_div.sv",
    "rtl/rsu_lane_select.sv",
    "rtl/rsu_lane_decide.sv",
    "rtl/rsu_lane.sv",
]

# Behavioural clock gate cell, used because the PDK cell has no simulation model here
ICG_MODEL = """module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable;
  always_latch begin
    if (!CLK) enable = ENA | SE;
  end
  assign GCLK = CLK & enable;
endmodule
"""

F32 = np.float32

# cycles between swept tests at each MULS
SWEPT_PERIOD = {2: 24, 3: 16, 4: 12}


def bits(x):
    return int(np.array([x], dtype=np.float32).view(np.uint32)[0])


class Test:
    """One lane test: ray, records, tags and how it is presented."""

    def __init__(self, ray, rec0, rec1=(0, 0, 0, 0), swept=False, ctx=0, row=0, bank=0):
        self.ray = tuple(int(w) & 0xFFFFFFFF for w in ray)
        self.rec0 = tuple(int(w) & 0xFFFFFFFF for w in rec0)
        self.rec1 = tuple(int(w) & 0xFFFFFFFF for w in rec1)
        self.swept = swept
        self.ctx = ctx
        self.row = row
        self.bank = 0 if swept else bank
        self.fresh = False
        self.gap = 0
        self.bound = None

    def expected(self):
        if self.swept:
            hit, dist = arith.swept_test(self.ray, self.rec0, self.rec1)
        else:
            hit, dist = arith.sphere_test(self.ray, self.rec0)
        return (self.ctx << 43) | (int(self.swept) << 42) | (int(hit) << 41) | (self.bank << 40) \
            | (self.row << 32) | dist

    def line(self):
        words = [int(self.fresh), self.gap, int(self.swept), self.ctx, self.row, self.bank]
        words += list(self.ray) + list(self.rec0) + list(self.rec1)
        return " ".join(f"{w:x}" for w in words)


# Stimulus generators

def unit_vector(rng):
    v = rng.normal(size=3)
    return v / np.linalg.norm(v)


def perpendicular(rng, d):
    v = np.cross(d, unit_vector(rng))
    return v / np.linalg.norm(v)


def random_ray(rng):
    origin = rng.uniform(-20.0, 20.0, size=3)
    direction = unit_vector(rng)
    tmax = float(rng.choice([1e4, rng.uniform(1.0, 60.0), 1e30]))
    return origin, direction, tmax


def ray_words(origin, direction, tmax):
    return arith.ray_bits(origin, direction, tmax)


def sphere_record(rng, origin, direction):
    """A record near the ray, drawn from the cases that matter for the arithmetic."""
    kind = rng.choice(["hit", "miss", "inside", "tangent", "behind", "far", "small", "odd"],
                      p=[0.3, 0.15, 0.12, 0.12, 0.08, 0.08, 0.07, 0.08])
    radius = float(rng.uniform(0.05, 6.0))
    along = float(rng.uniform(0.5, 60.0))
    side = perpendicular(rng, direction)
    if kind == "hit":
        offset = rng.uniform(0.0, 0.99) * radius
    elif kind == "miss":
        offset = rng.uniform(1.01, 3.0) * radius
    elif kind == "inside":
        along = float(rng.uniform(-radius, radius) * 0.7)
        offset = rng.uniform(0.0, 0.5) * radius
    elif kind == "tangent":
        offset = radius * (1.0 + float(rng.choice([-1, 1])) * 10.0 ** float(rng.uniform(-8, -5)))
    elif kind == "behind":
        along = -along
        offset = rng.uniform(0.0, 0.9) * radius
    elif kind == "far":
        along = float(rng.uniform(1e3, 1e6))
        radius = float(rng.uniform(1.0, 1e3))
        offset = rng.uniform(0.0, 1.2) * radius
    elif kind == "small":
        radius = float(10.0 ** rng.uniform(-22, -3))
        along = float(10.0 ** rng.uniform(-20, 1))
        offset = rng.uniform(0.0, 1.5) * radius
    else:
        centre = origin + along * direction
        special = rng.choice([0.0, -0.0, np.inf, -np.inf, np.nan, 1e-40, 3e38])
        words = list(arith.record_bits(centre, radius))
        words[int(rng.integers(0, 4))] = bits(special)
        return tuple(words)
    centre = origin + along * direction + offset * side
    return arith.record_bits(centre, radius)


def swept_records(rng, origin, direction):
    kind = rng.choice(["body", "cap", "axis", "miss", "inside", "degenerate", "small", "odd"],
                      p=[0.3, 0.15, 0.1, 0.1, 0.12, 0.08, 0.05, 0.1])
    r0 = float(rng.uniform(0.1, 4.0))
    r1 = float(rng.uniform(0.1, 4.0))
    along = float(rng.uniform(1.0, 50.0))
    axis = unit_vector(rng) * float(rng.uniform(0.5, 15.0))
    side = perpendicular(rng, direction)
    c0 = origin + along * direction + rng.uniform(-1.0, 1.0) * max(r0, r1) * side
    if kind == "body":
        c0 = origin + along * direction - 0.5 * axis + rng.uniform(-0.8, 0.8) * min(r0, r1) * side
    elif kind == "axis":
        axis = direction * float(rng.uniform(1.0, 15.0))
        c0 = origin + along * direction + rng.uniform(-0.5, 0.5) * min(r0, r1) * side
    elif kind == "miss":
        c0 = origin + along * direction + (max(r0, r1) * 2.5 + 1.0) * side
        axis = side * float(rng.uniform(0.5, 5.0))
    elif kind == "inside":
        c0 = origin - 0.5 * axis
    elif kind == "degenerate":
        choice = rng.integers(0, 3)
        if choice == 0:
            axis = np.zeros(3)
        elif choice == 1:
            r1 = r0
        else:
            r1 = r0 + float(np.linalg.norm(axis)) * 1.5
    elif kind == "small":
        r0 = float(10.0 ** rng.uniform(-20, -5))
        r1 = r0
        axis = axis * 1e-18
    c1 = c0 + axis
    rec0 = list(arith.record_bits(c0, r0))
    rec1 = list(arith.record_bits(c1, r1))
    if kind == "odd":
        special = rng.choice([0.0, -0.0, np.inf, np.nan, 1e-40])
        (rec0 if rng.integers(0, 2) else rec1)[int(rng.integers(0, 4))] = bits(special)
    return tuple(rec0), tuple(rec1)


def tmax_cut(test, rng):
    """Move tmax to just around the expected distance, when the test hits."""
    exp = test.expected()
    if (exp >> 41) & 1:
        dist = arith.b2f(exp & 0xFFFFFFFF)
        words = list(test.ray)
        factor = float(rng.choice([1.0, 1.0 - 1e-7, 1.0 + 1e-7, 0.5]))
        words[6] = bits(dist * factor)
        test.ray = tuple(words)


class Contexts:
    """Per-context rays: a context keeps its ray for a while, then takes a new one."""

    def __init__(self, rng, keep):
        self.rng = rng
        self.keep = keep
        self.rays = [None] * 4
        self.left = [0] * 4

    def ray_for(self, ctx):
        fresh = False
        if self.left[ctx] == 0:
            self.rays[ctx] = random_ray(self.rng)
            self.left[ctx] = int(self.rng.integers(1, self.keep + 1))
            fresh = True
        self.left[ctx] -= 1
        return self.rays[ctx], fresh


def make_stream(rng, count, swept_share, keep, gap_max=0, cut_share=0.1):
    contexts = Contexts(rng, keep)
    tests = []
    for _ in range(count):
        ctx = int(rng.integers(0, 4))
        (origin, direction, tmax), fresh = contexts.ray_for(ctx)
        swept = bool(rng.random() < swept_share)
        ray = ray_words(origin, direction, tmax)
        if swept:
            rec0, rec1 = swept_records(rng, origin, direction)
            test = Test(ray, rec0, rec1, swept=True, ctx=ctx, row=int(rng.integers(0, 256)))
        else:
            test = Test(ray, sphere_record(rng, origin, direction), ctx=ctx,
                        row=int(rng.integers(0, 256)), bank=int(rng.integers(0, 2)))
        if rng.random() < cut_share:
            tmax_cut(test, rng)
        test.fresh = fresh
        test.gap = int(rng.integers(0, gap_max + 1)) if gap_max else 0
        tests.append(test)
    # a changed tmax is a changed ray: mark the context's next test as fresh
    last = [None] * 4
    for test in tests:
        if last[test.ctx] is not None and last[test.ctx] != test.ray:
            test.fresh = True
        last[test.ctx] = test.ray
    return tests


def bounded(test):
    """Bound a swept test to 0.1 times the smaller radius around the geometric distance."""
    t_in, t_out = geometry.reference_from_words(test.ray, test.rec0, test.rec1)
    distance = geometry.expected_distance(t_in, t_out)[0]
    margin = geometry.tolerance(test.rec0, test.rec1)[0]
    if not distance > margin:
        raise ValueError(f"geometric distance {distance} gives no positive lower bound")
    low, high = geometry.distance_window(distance, margin)
    test.bound = (int(low), int(high))
    return test


def thin_strand_tests():
    """A thin strand crossed from three sides, and a few rays of both strand families."""
    strand = ((0, 0, 0, 0x3BA3D70A), (0x41200000, 0, 0, 0x3BA3D70A))
    rays = [(bits(-13.0), bits(-13.0), bits(-4.0), 0x3F4C3EFA, 0x3F1382D1, 0x3E358D50, 0x7F800000)]
    for origin in ((-10.0, 7.0, 3.0), (17.0, 2.0, -9.0)):
        direction = np.array([5.0, 0.0, 0.0]) - np.array(origin)
        rays.append(ray_words(origin, (direction / np.linalg.norm(direction)).astype(F32), np.inf))
    tests = [bounded(Test(ray, *strand, swept=True, ctx=k % 4, row=40 + k)) for k, ray in enumerate(rays)]
    rng = np.random.default_rng(77)
    for family in ("A", "B"):
        for inside in (False, True):
            words = geometry.family_case(rng, family, 3, inside=inside)
            for ray, rec0, rec1 in zip(*words):
                k = len(tests)
                tests.append(bounded(Test(ray, rec0, rec1, swept=True, ctx=k % 4, row=40 + k)))
    return tests


def cone_line_tests():
    """Rays close to parallel with a line of the body's cone, r0 = 1 and r1 = 0.3 ten apart."""
    ends = ((0, 0, 0, 0x3F800000), (0x41200000, 0, 0, 0x3E99999A))
    rays = [
        (0x41B7D5DC, 0xBF940389, 0xBEC6B30A, 0xBF7F5F3D, 0x3D885499, 0x3CB15E01, 0x7F800000),
        (0x4106C000, 0xBE100000, 0x3E100000, 0x3F7F5F3B, 0xBD8714A9, 0x3CC018EC, 0x7F800000),
    ]
    tests = [bounded(Test(ray, *ends, swept=True, ctx=k % 4, row=80 + k)) for k, ray in enumerate(rays)]

    # nearly equal radii along a line of the cone, a strong taper, and bodies of 1e6 and 1e-6
    cases = [
        ((0xC1A00000, 0x3F800100, 0, 0x3F800000, 0, 0, 0x7F800000),
         (0, 0, 0, 0x3F800000), (0x41200000, 0x39800000, 0, 0x3F7FF800)),
        ((0x41D92AEA, 0xBF418EF9, 0xBF2792B7, 0xBF800000, 0x36FE984E, 0x36DC6A55, 0x7F800000),
         (0, 0, 0, 0x3F800000), (0x41200000, 0, 0, 0x3F7FF972)),
        ((0x4479F99A, 0xC0800000, 0, 0, 0x3F800000, 0, 0x7F800000),
         (0, 0, 0, 0x40800000), (0x447A0000, 0, 0, 0x3A800000)),
        ((0x4479F99A, 0xC0A00000, 0, 0, 0x3F800000, 0, 0x7F800000),
         (0, 0, 0, 0x42C80000), (0x447A0000, 0, 0, 0x3A83126F)),
        ((0x4A189680, 0xCA989680, 0, 0, 0x3F800000, 0, 0x7F800000),
         (0, 0, 0, 0x49742400), (0x4A989680, 0, 0, 0x49742400)),
        ((0x350637BD, 0xB50637BD, 0, 0, 0x3F800000, 0, 0x7F800000),
         (0, 0, 0, 0x33D6BF95), (0x358637BD, 0, 0, 0x33D6BF95)),
    ]
    for ray, rec0, rec1 in cases:
        k = len(tests)
        tests.append(bounded(Test(ray, rec0, rec1, swept=True, ctx=k % 4, row=80 + k)))

    # a ray that passes 1.4e6 outside a body of about 3e6 misses
    k = len(tests)
    tests.append(Test((0xCA92A353, 0xC989249D, 0xCA4066AF, 0xBE114ED9, 0x3E78CF90, 0x3F75A818, 0x7F800000),
                      (0x47DF8202, 0x4641F63A, 0xC803FE31, 0x4803A074),
                      (0xCA53DB02, 0x49235D83, 0x4A305CA9, 0x4944131C), swept=True, ctx=k % 4, row=80 + k))

    # aim at a point near the axis, at the cone's angle within a relative 1e-4, from both sides
    rng = np.random.default_rng(91)
    line = np.arcsin(0.7 / 10.0)
    for swap in (False, True):
        rec0, rec1 = (ends[1], ends[0]) if swap else ends
        c0 = np.array([10.0, 0.0, 0.0]) if swap else np.zeros(3)
        c1 = np.zeros(3) if swap else np.array([10.0, 0.0, 0.0])
        r0, r1 = (0.3, 1.0) if swap else (1.0, 0.3)
        for inside in (False, True):
            for _ in range(3):
                s = rng.uniform(0.0, 1.0)
                radius = r0 + s * (r1 - r0)
                point = c0 + s * (c1 - c0) + 0.5 * radius * rng.uniform(0.0, 1.0) * np.array([0.0, 0.6, 0.8])
                angle = line * (1.0 + rng.uniform(-1e-4, 1e-4))
                roll = rng.uniform(0.0, 2.0 * np.pi)
                sense = rng.choice([-1.0, 1.0])
                direction = np.array([sense * np.cos(angle), np.sin(angle) * np.cos(roll), np.sin(angle) * np.sin(roll)])
                origin = point if inside else point - rng.uniform(15.0, 25.0) * direction
                k = len(tests)
                ray = ray_words(origin.astype(F32), direction.astype(F32), np.inf)
                tests.append(bounded(Test(ray, rec0, rec1, swept=True, ctx=k % 4, row=80 + k)))
    return tests


def directed_tests():
    """The worked example and hand-picked cases."""
    tests = []
    # worked example: swept, ray starting inside, distance 6
    tests.append(Test(ray_words((5, 0, 0), (1, 0, 0), 100), arith.record_bits((0, 0, 0), 1),
                      arith.record_bits((10, 0, 0), 1), swept=True, ctx=1, row=7))
    # sphere ahead, behind, around the origin, grazing, beyond tmax, zero radius
    cases = [
        ((0, 0, 0), (1, 0, 0), 100, (5, 0, 0), 1),
        ((0, 0, 0), (1, 0, 0), 100, (-5, 0, 0), 1),
        ((0, 0, 0), (1, 0, 0), 100, (0.5, 0, 0), 1),
        ((0, 0, 0), (1, 0, 0), 100, (-0.5, 0, 0), 1),
        ((0, 0, 0), (1, 0, 0), 100, (5, 1, 0), 1),
        ((0, 0, 0), (1, 0, 0), 3.5, (5, 0, 0), 1),
        ((0, 0, 0), (1, 0, 0), 4.0, (5, 0, 0), 1),
        ((0, 0, 0), (1, 0, 0), 100, (5, 0, 0), 0),
        ((1, 2, 3), (0, 0, -1), 100, (1, 2, -7), 2),
    ]
    for ctx, (o, d, tmax, c, r) in enumerate(cases):
        tests.append(Test(ray_words(o, d, tmax), arith.record_bits(c, r), ctx=ctx % 4,
                          row=ctx, bank=ctx & 1))
    tests += thin_strand_tests()
    tests += cone_line_tests()
    last = [None] * 4
    for test in tests:
        test.fresh = last[test.ctx] != test.ray
        last[test.ctx] = test.ray
    return tests


# Build and run

def build(muls, workdir):
    obj = workdir / f"obj_m{muls}"
    binary = obj / "lane_tb"
    icg = workdir / "icg_model.sv"
    icg.write_text(ICG_MODEL)
    sources = [str(icg)] + [str(ROOT / f) for f in RTL] + [str(ROOT / "tests/lane/rsu_lane_tb.sv")]
    cmd = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--assert", f"-GMULS={muls}", "--top-module", "rsu_lane_tb", "-Mdir", str(obj),
           "-o", "lane_tb"] + sources
    print(f"build: MULS={muls}", flush=True)
    result = subprocess.run(cmd, capture_output=True, text=True)
    if result.returncode != 0 or not binary.exists():
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        raise RuntimeError(f"Verilator build failed for MULS={muls}")
    return binary


def run(binary, tests, name, workdir, hold=0, seed=1, gating=1):
    stim = workdir / f"{name}.stim"
    out = workdir / f"{name}.out"
    stim.write_text("\n".join(t.line() for t in tests) + "\n")
    if out.exists():
        out.unlink()
    cmd = [str(binary), f"+stim={stim}", f"+out={out}", f"+hold={hold}", f"+seed={seed}",
           f"+gating={gating}"]
    result = subprocess.run(cmd, capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not out.exists():
        print(result.stdout[-2000:])
        print(result.stderr[-2000:])
        raise RuntimeError(f"simulation {name} did not finish")
    accepts = {}
    tokens = []
    end = None
    for line in out.read_text().split("\n"):
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "A":
            accepts[int(parts[1])] = int(parts[2])
        elif parts[0] == "T":
            tokens.append((int(parts[1]), int(parts[2], 16)))
        elif parts[0] == "E":
            end = (int(parts[1]), int(parts[2]))
    return accepts, tokens, end


def check(tests, accepts, tokens, end, name):
    """Compare the tokens in order with the model; return (ok, latencies)."""
    problems = []
    if end is None:
        problems.append("no end record")
    elif end[1] != 0:
        problems.append(f"{end[1]} protocol errors")
    if len(tokens) != len(tests):
        problems.append(f"{len(tokens)} tokens for {len(tests)} tests")
    cycles = [t[0] for t in tokens]
    if len(set(cycles)) != len(cycles):
        problems.append("two tokens in one cycle")
    latencies = {False: set(), True: set()}
    mismatches = 0
    for i, (test, (cycle, data)) in enumerate(zip(tests, tokens)):
        want = test.expected()
        if data != want:
            mismatches += 1
            if mismatches <= 5:
                problems.append(f"test {i} ({'swept' if test.swept else 'sphere'}): token {data:012x}, "
                                f"expected {want:012x}, ray {[hex(w) for w in test.ray]}, "
                                f"rec0 {[hex(w) for w in test.rec0]}, rec1 {[hex(w) for w in test.rec1]}")
        if test.bound is not None:
            low, high = test.bound
            distance = data & 0xFFFFFFFF
            if not ((data >> 41) & 1 and low <= distance <= high):
                problems.append(f"test {i} (swept): token {data:012x}, outside the geometric bounds "
                                f"{low:08x}..{high:08x}, ray {[hex(w) for w in test.ray]}, "
                                f"rec0 {[hex(w) for w in test.rec0]}, rec1 {[hex(w) for w in test.rec1]}")
        if i in accepts:
            latencies[test.swept].add(cycle - accepts[i])
    if mismatches:
        problems.append(f"{mismatches} mismatching tokens")
    return problems, latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--muls", default="2,3,4")
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--workdir", default=str(ROOT / "build/lane/bench"))
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FATAL verilator not found")
        print("0 passed, 1 failed")
        return 1
    workdir = Path(args.workdir)
    workdir.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0
    report = []
    for muls in [int(m) for m in args.muls.split(",")]:
        try:
            binary = build(muls, workdir)
        except RuntimeError as error:
            print(f"FAIL build MULS={muls}: {error}")
            failed += 1
            continue
        rng = np.random.default_rng(1000 + muls)
        n = args.count
        scenarios = [
            ("directed", directed_tests(), 0, {}),
            ("spheres", make_stream(rng, n, 0.0, keep=6), 0, {}),
            ("swept", make_stream(rng, n // 3, 1.0, keep=6), 0, {}),
            ("back_to_back", make_stream(rng, n, 0.0, keep=10 ** 6, cut_share=0.0), 0, {"rate": True}),
            ("swept_back_to_back", make_stream(rng, n // 4, 1.0, keep=10 ** 6, cut_share=0.0), 0, {"rate": True}),
            ("mixed", make_stream(rng, n, 0.15, keep=8), 0, {}),
            ("mixed_hold", make_stream(rng, n, 0.15, keep=8), 25, {}),
            ("spheres_hold_gaps", make_stream(rng, n, 0.0, keep=4, gap_max=6), 40, {}),
            ("mixed_no_gating", make_stream(rng, n // 2, 0.2, keep=8, gap_max=3), 15, {"gating": 0}),
        ]
        for name, tests, hold, options in scenarios:
            label = f"MULS={muls} {name}"
            try:
                accepts, tokens, end = run(binary, tests, f"m{muls}_{name}", workdir, hold=hold,
                                           seed=muls * 7 + len(name), gating=options.get("gating", 1))
                problems, latencies = check(tests, accepts, tokens, end, name)
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                problems, latencies = [str(error)], {False: set(), True: set()}
            hits = sum((t.expected() >> 41) & 1 for t in tests)
            detail = f"{len(tests)} tests, {hits} hits"
            bounded_tests = sum(t.bound is not None for t in tests)
            if bounded_tests:
                detail += f", {bounded_tests} within geometric bounds"
            if options.get("rate") and accepts:
                first = min(accepts.values())
                last = max(accepts.values())
                rate = 1000.0 * (len(accepts) - 1) / max(1, last - first)
                peak = 1000.0 * muls / 12 if not tests[0].swept else 1000.0 / SWEPT_PERIOD[muls]
                detail += f", {rate:.1f} tests per 1000 cycles (peak {peak:.1f})"
                report.append((muls, name, rate, peak))
                if rate < 0.999 * peak:
                    problems.append(f"issue rate {rate:.1f} below {peak:.1f}")
            if hold == 0 and options.get("gating", 1) == 1:
                for swept, values in latencies.items():
                    if values:
                        kind = "swept" if swept else "sphere"
                        detail += f", {kind} latency {sorted(values)[0]}"
                        if len(values) > 1:
                            detail += f"..{sorted(values)[-1]}"
            if problems:
                failed += 1
                print(f"FAIL {label}: {detail}")
                for problem in problems:
                    print(f"     {problem}")
            else:
                passed += 1
                print(f"PASS {label}: {detail}", flush=True)

    for muls, name, rate, peak in report:
        print(f"rate MULS={muls} {name}: {rate:.1f} per 1000 cycles, peak {peak:.1f}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
