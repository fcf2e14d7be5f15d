#!/usr/bin/env python3
"""Swept-test accuracy probe."""

import argparse
import shlex
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tb"))

from model import rsu_arith as arith  # noqa: E402
import swept_reference as ref  # noqa: E402

ULP_FRACTION = 2.0 ** -24


def unit(vectors):
    return vectors / np.linalg.norm(vectors, axis=-1, keepdims=True)


def across(rng, axis):
    other = rng.normal(size=axis.shape)
    other -= np.einsum("ij,ij->i", other, axis)[:, None] * axis
    return unit(other)


def f32(values):
    return np.asarray(values, dtype=np.float32).astype(np.float64)


def measure(rays, records0, records1, radius):
    """Model hit flags, error in units of radius (inf for a miss) and the reference distance."""
    t_in, t_out = ref.reference_from_words(rays, records0, records1)
    expected = ref.expected_distance(t_in, t_out)
    hit, dist = arith.swept_test_batch(rays, records0, records1)
    error = np.abs(ref.words_to_values(dist) - expected) / radius
    return hit, np.where(hit, error, np.inf), expected


def row(label, hit, error, extra=""):
    count = len(error)
    missed = int((~hit).sum())
    worst = float(error[hit].max()) if hit.any() else float("nan")
    over = int((error > 0.1).sum())
    print(f"  {label:<22} {count:>7} {missed:>7} {worst:>12.4g} {over:>7}{extra}")


def header(extra=""):
    print(f"  {'':<22} {'rays':>7} {'misses':>7} {'worst':>12} {'>0.1':>7}{extra}")


# Thin strand families

def probe_families(rng, count):
    print("(a) thin-strand families, error in units of min(r0, r1)")
    header()
    for family in ("A", "B"):
        for inside in (False, True):
            rays, records0, records1 = ref.family_case(rng, family, count, inside=inside)
            radius = ref.tolerance(records0, records1, fraction=1.0)
            hit, error, _ = measure(rays, records0, records1, radius)
            row(f"{family} {'from inside' if inside else 'from outside'}", hit, error)


# Shallow rays on family B

def probe_shallow(rng, count):
    print("(b) family B strands, rays at a shallow angle to the axis, error in units of min(r0, r1);")
    print("    the estimate is 2^-24 times the distance divided by the angle, in the same units")
    edges = [1e-3, 2e-3, 5e-3, 1e-2, 2e-2, 5e-2, 1e-1, 2e-1]
    header(f" {'estimate':>12}")
    for low, high in zip(edges[:-1], edges[1:]):
        c0, r0, c1, r1, axis = ref.strands(rng, "B", count)
        points = ref.aim_points(rng, c0, r0, c1, r1)
        angle = np.exp(rng.uniform(np.log(low), np.log(high), count))
        sign = np.where(rng.random(count) < 0.5, 1.0, -1.0)
        direction = unit(sign[:, None] * np.cos(angle)[:, None] * axis
                         + np.sin(angle)[:, None] * across(rng, axis))
        distance = 3000.0 * rng.uniform(0.8, 1.2, count)
        origin = f32(points - distance[:, None] * direction)
        direction = f32(unit(points - origin))
        rays, records0, records1 = ref.words(origin, direction, np.full(count, np.inf), c0, r0, c1, r1)
        radius = np.minimum(r0, r1)
        hit, error, expected = measure(rays, records0, records1, radius)
        estimate = float(np.nanmax(ULP_FRACTION * expected / angle / radius))
        row(f"angle {low:g} to {high:g}", hit, error, f" {estimate:>12.4g}")


# Rays along a line of the cone

def probe_cone(rng, count):
    r0, r1, length = 1.0, 0.3, 10.0
    line = np.arcsin((r0 - r1) / length)
    print(f"(c) ends (0,0,0) r0 = {r0} and ({length:g},0,0) r1 = {r1}, rays at angle theta (1 + dev) to the axis,")
    print(f"    theta = asin((r0 - r1) / {length:g}) = {line:.9f}, error in units of r1")
    header()
    axis = np.tile([1.0, 0.0, 0.0], (count, 1))
    c0 = np.zeros((count, 3))
    c1 = np.tile([length, 0.0, 0.0], (count, 1))
    for decade in range(-8, 0):
        magnitude = 10.0 ** rng.uniform(decade, decade + 1, count)
        deviation = np.where(rng.random(count) < 0.5, magnitude, -magnitude)
        angle = line * (1.0 + deviation)
        sign = np.where(rng.random(count) < 0.5, 1.0, -1.0)
        direction = unit(sign[:, None] * np.cos(angle)[:, None] * axis
                         + np.sin(angle)[:, None] * across(rng, axis))
        points = ref.aim_points(rng, c0, np.full(count, r0), c1, np.full(count, r1))
        origin = f32(points - rng.uniform(15.0, 25.0, count)[:, None] * direction)
        direction = f32(direction)
        rays, records0, records1 = ref.words(origin, direction, np.full(count, np.inf),
                                             c0, np.full(count, r0), c1, np.full(count, r1))
        hit, error, _ = measure(rays, records0, records1, r1)
        row(f"|dev| 1e{decade} to 1e{decade + 1}", hit, error)


# Cone bands of the accuracy tests

def probe_cone_bands(rng, count):
    print("(d) rays at theta (1 + dev) to a random axis, ends 10 apart, both orders of the radii,")
    print("    the bands of tests/test_swept_accuracy.py, error in units of min(r0, r1)")
    header()
    for radii, (large, small) in ref.CONE_RADII.items():
        for low, high in ref.CONE_BANDS:
            for inside in (False, True):
                rays, records0, records1 = ref.cone_case(rng, radii, (low, high), count, inside=inside)
                hit, error, _ = measure(rays, records0, records1, small)
                side = "in" if inside else "out"
                row(f"{large:g}/{small:g} {high:g} {side}", hit, error)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rays", type=int, default=20000, help="rays in each row of (a)")
    parser.add_argument("--band-rays", type=int, default=4000, help="rays in each row of (b) and (c)")
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args()
    print("command: " + " ".join(shlex.quote(word) for word in
                                 ["python3", "tests/swept_probe.py", "--rays", str(args.rays),
                                  "--band-rays", str(args.band_rays), "--seed", str(args.seed)]))
    rng = np.random.default_rng(args.seed)
    probe_families(rng, args.rays)
    probe_shallow(rng, args.band_rays)
    probe_cone(rng, args.band_rays)
    probe_cone_bands(rng, args.band_rays)
    return 0


if __name__ == "__main__":
    sys.exit(main())
