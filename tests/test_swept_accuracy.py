"""Swept-test accuracy against the geometric reference."""

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tb"))

from model import rsu_arith as arith  # noqa: E402
import swept_reference as ref  # noqa: E402

FAMILY_RAYS = 2000
INSIDE_RAYS = 1000

# thin strand from (0, 0, 0) to (10, 0, 0), radius 0.005 at both ends
STRAND = ((0, 0, 0, 0x3BA3D70A), (0x41200000, 0, 0, 0x3BA3D70A))
ISSUE_RAY = (arith.f2b(-13), arith.f2b(-13), arith.f2b(-4), 0x3F4C3EFA, 0x3F1382D1, 0x3E358D50, 0x7F800000)
ISSUE_DISTANCE = 0x41B46C01

# ends (0, 0, 0) radius 1 and (10, 0, 0) radius 0.3, and two rays along a line of their cone
CONE = ((0, 0, 0, 0x3F800000), (0x41200000, 0, 0, 0x3E99999A))
CONE_LINE_RAYS = {
    "A": (0x41B7D5DC, 0xBF940389, 0xBEC6B30A, 0xBF7F5F3D, 0x3D885499, 0x3CB15E01, 0x7F800000),
    "B": (0x4106C000, 0xBE100000, 0x3E100000, 0x3F7F5F3B, 0xBD8714A9, 0x3CC018EC, 0x7F800000),
}
CONE_CASE_RAYS = 2000


def towards(origin, target):
    """FP32 ray words from origin through target, unit direction rounded to FP32, tmax +inf."""
    origin = np.asarray(origin, dtype=np.float64)
    direction = np.asarray(target, dtype=np.float64) - origin
    direction = (direction / np.linalg.norm(direction)).astype(np.float32)
    return arith.ray_bits(origin, direction, float("inf"))


def errors_in_radii(rays, records0, records1):
    """Model hits and |distance - reference| in units of the smaller end radius."""
    t_in, t_out = ref.reference_from_words(rays, records0, records1)
    expected = ref.expected_distance(t_in, t_out)
    hit, dist = arith.swept_test_batch(rays, records0, records1)
    radius = ref.tolerance(records0, records1, fraction=1.0)
    error = np.abs(ref.words_to_values(dist) - expected) / radius
    return hit, np.where(hit, error, np.inf), expected


def report(capsys, text):
    with capsys.disabled():
        print(f"\n  {text}", end="")


# Reference against hand-computed bodies

def test_reference_capsule_across():
    # radius 1 capsule along x crossed at x = 5: in at 4, out at 6
    t_in, t_out = ref.entry_exit((5, -5, 0), (0, 1, 0), (0, 0, 0), 1, (10, 0, 0), 1)
    assert t_in[0] == pytest.approx(4.0, abs=1e-12)
    assert t_out[0] == pytest.approx(6.0, abs=1e-12)


def test_reference_inside_and_cap():
    # from the middle along the axis: caps at -6 and 6
    t_in, t_out = ref.entry_exit((5, 0, 0), (1, 0, 0), (0, 0, 0), 1, (10, 0, 0), 1)
    assert (t_in[0], t_out[0]) == pytest.approx((-6.0, 6.0), abs=1e-12)
    assert ref.expected_distance(t_in, t_out)[0] == pytest.approx(6.0, abs=1e-12)

    # across end 1 only, radius 5, ray along y at x = 13: 20 -+ 4
    t_in, t_out = ref.entry_exit((13, -20, 0), (0, 1, 0), (0, 0, 0), 5, (10, 0, 0), 5)
    assert (t_in[0], t_out[0]) == pytest.approx((16.0, 24.0), abs=1e-12)


def test_reference_cone_and_scaled_direction():
    # cone r0 = 2, r1 = 1 over length 10 crossed at x = 5. The ball at s meets the
    # line at half chord sqrt((2 - s)^2 - (10 s - 5)^2), largest at s = 96 / 198.
    s = 96.0 / 198.0
    half = np.sqrt((2.0 - s) ** 2 - (10.0 * s - 5.0) ** 2)
    t_in, t_out = ref.entry_exit((5, -5, 0), (0, 1, 0), (0, 0, 0), 2, (10, 0, 0), 1)
    assert (t_in[0], t_out[0]) == pytest.approx((5.0 - half, 5.0 + half), abs=1e-12)

    # the direction is taken as given: twice as long halves every parameter
    t_in, t_out = ref.entry_exit((5, -5, 0), (0, 2, 0), (0, 0, 0), 2, (10, 0, 0), 1)
    assert (t_in[0], t_out[0]) == pytest.approx((0.5 * (5.0 - half), 0.5 * (5.0 + half)), abs=1e-12)


def test_reference_misses_and_points():
    # 3 units off a radius 1 capsule; a zero-length strand is a sphere
    t_in, _ = ref.entry_exit((5, -5, 3), (0, 1, 0), (0, 0, 0), 1, (10, 0, 0), 1)
    assert np.isnan(t_in[0])
    t_in, t_out = ref.entry_exit((0, -20, 0), (0, 1, 0), (0, 5, 0), 1, (0, 5, 0), 1)
    assert (t_in[0], t_out[0]) == pytest.approx((24.0, 26.0), abs=1e-12)


def test_reference_against_dense_sampling():
    # every ball of a fine grid of s, solved directly
    rng = np.random.default_rng(17)
    count = 40
    origin = rng.uniform(-10, 10, (count, 3))
    c0 = rng.uniform(-3, 3, (count, 3))
    c1 = c0 + rng.uniform(-6, 6, (count, 3))
    r0 = rng.uniform(0.1, 3.0, count)
    r1 = rng.uniform(0.1, 3.0, count)
    aim = c0 + rng.uniform(0, 1, count)[:, None] * (c1 - c0) + rng.uniform(-1, 1, (count, 3))
    direction = (aim - origin) / np.linalg.norm(aim - origin, axis=1)[:, None]
    direction *= rng.uniform(0.9, 1.1, count)[:, None]
    t_in, t_out = ref.entry_exit(origin, direction, c0, r0, c1, r1)
    s = np.linspace(0.0, 1.0, 100001)
    for k in range(count):
        centre = c0[k] + s[:, None] * (c1[k] - c0[k])
        radius = r0[k] + s * (r1[k] - r0[k])
        f = centre - origin[k]
        dd = direction[k] @ direction[k]
        b = f @ direction[k]
        disc = b * b - dd * (np.einsum("ij,ij->i", f, f) - radius * radius)
        real = disc >= 0
        if not real.any():
            assert np.isnan(t_in[k])
            continue
        root = np.sqrt(np.where(real, disc, 0.0))
        assert t_in[k] == pytest.approx(((b - root) / dd)[real].min(), abs=1e-6)
        assert t_out[k] == pytest.approx(((b + root) / dd)[real].max(), abs=1e-6)


# Hint on a grid point

# ends (0, 0, 0) radius 0 and (10, 0, 0) radius 1; the ray along y at x = 5, z = 0.5
# touches the ball at s = 0.5, the hint, and enters deepest at s = 50 / 99
HINT_ENDS = ((0, 0, 0, 0), (0x41200000, 0, 0, 0x3F800000))
HINT_RAY = (0x40A00000, 0xC0A00000, 0x3F000000, 0, 0x3F800000, 0, 0x7F800000)
HINT_DISTANCE = 0x409E6456


def test_reference_hint_on_grid_point(capsys):
    t_in, t_out = ref.reference_from_words(HINT_RAY, *HINT_ENDS)
    half = 1.0 / np.sqrt(396.0)
    hit, dist = arith.swept_test(HINT_RAY, *HINT_ENDS)
    report(capsys, f"hint on a grid point: reference {t_in[0]:.7f} to {t_out[0]:.7f}, exact "
                   f"{5.0 - half:.7f} to {5.0 + half:.7f}, model {dist:#010x} ({arith.b2f(dist):.7f})")
    assert (t_in[0], t_out[0]) == pytest.approx((5.0 - half, 5.0 + half), abs=1e-9)
    assert hit and dist == HINT_DISTANCE
    assert abs(arith.b2f(dist) - t_in[0]) <= 1e-6


@pytest.mark.parametrize("step", [1, 16, 48])
def test_reference_hint_on_other_grid_points(step):
    # the same touching ray at s = step / 64: half chord s / sqrt(99) at 100 s / 99
    s = step / (ref.GRID - 1)
    t_in, t_out = ref.entry_exit((10.0 * s, -5.0, s), (0, 1, 0), (0, 0, 0), 0.0, (10, 0, 0), 1.0)
    half = s / np.sqrt(99.0)
    assert (t_in[0], t_out[0]) == pytest.approx((5.0 - half, 5.0 + half), abs=1e-9)


@pytest.mark.parametrize("end", [0, 1])
def test_reference_hint_clipped_to_an_end(end):
    # The ray crosses y at the small end, 1 off the axis, so the hint is clipped onto
    # that end; the radius grows faster than the distance to the axis, so the ray
    # enters deepest at s = 0.6 r / (200 - 0.18) from that end, inside the first grid step.
    small, large = 0.9998, 1.2998
    c_small, c_large = (0, 0, 0), (10, 0, 0)
    ends = (c_small, small, c_large, large) if end == 0 else (c_large, large, c_small, small)
    t_in, t_out = ref.entry_exit((0, -5, 1), (0, 1, 0), *ends)
    s = 0.6 * small / (200.0 - 0.18)
    half = np.sqrt((small + (large - small) * s) ** 2 - (10.0 * s) ** 2 - 1.0)
    assert (t_in[0], t_out[0]) == pytest.approx((5.0 - half, 5.0 + half), abs=1e-9)


# Thin strand seen from outside

def test_thin_strand(capsys):
    # the ray crosses the axis at (5, 0, 0), t = 22.561, and enters 0.0083 earlier
    t_in, t_out = ref.reference_from_words(ISSUE_RAY, *STRAND)
    assert t_in[0] == pytest.approx(22.5527, abs=1e-4)
    hit, dist = arith.swept_test(ISSUE_RAY, *STRAND)
    report(capsys, f"thin strand ray: dist {dist:#010x} ({arith.b2f(dist):.6f}), entry {t_in[0]:.6f}")
    assert hit
    assert abs(dist - ISSUE_DISTANCE) <= 4
    assert abs(arith.b2f(dist) - t_in[0]) <= 0.1 * 0.005


@pytest.mark.parametrize("origin, entry", [((-10, 7, 3), 16.8116), ((17, 2, -9), 15.1245)])
def test_thin_strand_other_rays(capsys, origin, entry):
    ray = towards(origin, (5, 0, 0))
    t_in, _ = ref.reference_from_words(ray, *STRAND)
    assert t_in[0] == pytest.approx(entry, abs=1e-4)
    hit, dist = arith.swept_test(ray, *STRAND)
    error = abs(arith.b2f(dist) - t_in[0]) / 0.005
    report(capsys, f"ray from {origin}: dist {arith.b2f(dist):.6f}, entry {t_in[0]:.6f}, {error:.4f} radii")
    assert hit
    assert error <= 0.1


# Families of thin strands

@pytest.mark.parametrize("family, seed", [("A", 101), ("B", 202)])
def test_family_from_outside(capsys, family, seed):
    rng = np.random.default_rng(seed)
    rays, records0, records1 = ref.family_case(rng, family, FAMILY_RAYS)
    hit, error, expected = errors_in_radii(rays, records0, records1)
    assert not np.isnan(expected).any(), "the reference misses a ray aimed inside"
    worst = int(np.argmax(np.where(hit, error, -1.0)))
    report(capsys, f"family {family}: {int(hit.sum())} of {FAMILY_RAYS} hit, worst error "
                   f"{error[worst]:.4f} radii (ray {worst}), {int((hit & (error > 0.1)).sum())} hits over 0.1")
    missed = np.flatnonzero(~hit)
    assert missed.size == 0, f"{missed.size} rays miss, first {missed[:5].tolist()}"
    over = np.flatnonzero(error > 0.1)
    assert over.size == 0, (f"{over.size} hits more than 0.1 radii off, ray {over[0]}: "
                            f"{[hex(int(w)) for w in rays[over[0]]]}")


@pytest.mark.parametrize("family, seed", [("A", 303), ("B", 404)])
def test_family_from_inside(capsys, family, seed):
    rng = np.random.default_rng(seed)
    rays, records0, records1 = ref.family_case(rng, family, INSIDE_RAYS, inside=True)
    hit, error, expected = errors_in_radii(rays, records0, records1)
    t_in, _ = ref.reference_from_words(rays, records0, records1)
    assert (t_in < 0).all(), "an origin is not inside its strand"
    report(capsys, f"family {family} from inside: {int(hit.sum())} of {INSIDE_RAYS} hit, "
                   f"worst error {error[hit].max():.4f} radii on the final exit")
    missed = np.flatnonzero(~hit)
    assert missed.size == 0, f"{missed.size} rays miss, first {missed[:5].tolist()}"
    over = np.flatnonzero(error > 0.1)
    assert over.size == 0, f"{over.size} exits more than 0.1 radii off, first {over[:5].tolist()}"


def test_inside_thin_strand():
    # from a point on the axis the final exit is the far side of a cap or of the body
    rng = np.random.default_rng(505)
    rays = []
    for _ in range(200):
        origin = (rng.uniform(0.0, 10.0), 0.0, 0.0)
        direction = rng.normal(size=3)
        rays.append(arith.ray_bits(origin, (direction / np.linalg.norm(direction)).astype(np.float32),
                                   float("inf")))
    rays = np.array(rays, dtype=np.uint32)
    records0 = np.tile(np.array(STRAND[0], dtype=np.uint32), (len(rays), 1))
    records1 = np.tile(np.array(STRAND[1], dtype=np.uint32), (len(rays), 1))
    hit, error, _ = errors_in_radii(rays, records0, records1)
    assert hit.all()
    assert (error <= 0.1).all(), f"worst {error.max():.4f} radii"


# Rays along a line of the cone

def test_reference_cone_against_dense_sampling():
    # every ball of a fine grid of s, solved directly, for rays of every band
    rng = np.random.default_rng(606)
    s = np.linspace(0.0, 1.0, 100001)
    checked = 0
    for radii in ref.CONE_RADII:
        for band in ref.CONE_BANDS:
            for inside in (False, True):
                rays, records0, records1 = ref.cone_case(rng, radii, band, 2, inside=inside)
                t_in, t_out = ref.reference_from_words(rays, records0, records1)
                ray = ref.words_to_values(rays)
                end0 = ref.words_to_values(records0)
                end1 = ref.words_to_values(records1)
                for k in range(len(ray)):
                    origin, direction = ray[k, 0:3], ray[k, 3:6]
                    centre = end0[k, 0:3] + s[:, None] * (end1[k, 0:3] - end0[k, 0:3])
                    radius = end0[k, 3] + s * (end1[k, 3] - end0[k, 3])
                    f = centre - origin
                    dd = direction @ direction
                    b = f @ direction
                    disc = b * b - dd * (np.einsum("ij,ij->i", f, f) - radius * radius)
                    real = disc >= 0
                    assert real.any()
                    root = np.sqrt(np.where(real, disc, 0.0))
                    smaller = min(end0[k, 3], end1[k, 3])
                    assert t_in[k] == pytest.approx(((b - root) / dd)[real].min(), abs=1e-3 * smaller)
                    assert t_out[k] == pytest.approx(((b + root) / dd)[real].max(), abs=1e-3 * smaller)
                    checked += 1
    assert checked == 2 * len(ref.CONE_RADII) * len(ref.CONE_BANDS) * 2


@pytest.mark.parametrize("name, entry, exit_", [("A", 13.07112, None), ("B", None, 1.56808)], ids=["A", "B"])
def test_cone_line_ray(capsys, name, entry, exit_):
    ray = CONE_LINE_RAYS[name]
    t_in, t_out = ref.reference_from_words(ray, *CONE)
    if entry is not None:
        assert t_in[0] == pytest.approx(entry, abs=1e-5)
    else:
        assert t_in[0] < 0
        assert t_out[0] == pytest.approx(exit_, abs=1e-5)
    expected = ref.expected_distance(t_in, t_out)[0]
    hit, dist = arith.swept_test(ray, *CONE)
    distance = arith.b2f(dist) if hit else float("nan")
    report(capsys, f"cone line ray {name}: hit {hit}, dist {distance:.6f}, reference {expected:.6f}, "
                   f"deviation {ref.cone_deviation_of(ray, *CONE)[0]:.2e}")
    assert hit, f"ray {name} misses, the reference gives {expected:.6f}"
    assert abs(distance - expected) <= 0.1 * 0.3, f"ray {name}: {distance:.6f} against {expected:.6f}"


# bodies at the edges of the lane's range, with their entries
EXTREME_BODIES = {
    "nearly equal radii": ((0xC1A00000, 0x3F800100, 0, 0x3F800000, 0, 0, 0x7F800000),
                           (0, 0, 0, 0x3F800000), (0x41200000, 0x39800000, 0, 0x3F7FF800), 22.49999),
    "strong taper": ((0x4479F99A, 0xC0800000, 0, 0, 0x3F800000, 0, 0x7F800000),
                     (0, 0, 0, 0x40800000), (0x447A0000, 0, 0, 0x3A800000), 3.998624),
    "radius 1e6": ((0x4A189680, 0xCA989680, 0, 0, 0x3F800000, 0, 0x7F800000),
                   (0, 0, 0, 0x49742400), (0x4A989680, 0, 0, 0x49742400), 4e6),
    "radius 1e-7": ((0x350637BD, 0xB50637BD, 0, 0, 0x3F800000, 0, 0x7F800000),
                    (0, 0, 0, 0x33D6BF95), (0x358637BD, 0, 0, 0x33D6BF95), 4e-7),
}


@pytest.mark.parametrize("name", list(EXTREME_BODIES))
def test_extreme_body(capsys, name):
    ray, end0, end1, entry = EXTREME_BODIES[name]
    t_in, t_out = ref.reference_from_words(ray, end0, end1)
    assert t_in[0] == pytest.approx(entry, rel=1e-6)
    hit, dist = arith.swept_test(ray, end0, end1)
    distance = arith.b2f(dist) if hit else float("nan")
    error = abs(distance - t_in[0]) / ref.tolerance(end0, end1, fraction=1.0)[0]
    report(capsys, f"{name}: hit {hit}, dist {distance:.7g}, reference {t_in[0]:.7g}, {error:.2e} radii")
    assert hit, f"{name}: the model misses, the reference gives {t_in[0]:.7g}"
    assert error <= 0.1, f"{name}: {distance:.7g} against {t_in[0]:.7g}"


CONE_CASES = [(radii, band, inside) for radii in ref.CONE_RADII for band in ref.CONE_BANDS
              for inside in (False, True)]


@pytest.mark.parametrize("number, radii, band, inside", [(k, *case) for k, case in enumerate(CONE_CASES)],
                         ids=[f"{radii}-{band[1]:g}-{'inside' if inside else 'outside'}"
                              for radii, band, inside in CONE_CASES])
def test_cone_line_family(capsys, number, radii, band, inside):
    rng = np.random.default_rng(700 + number)
    rays, records0, records1 = ref.cone_case(rng, radii, band, CONE_CASE_RAYS, inside=inside)
    hit, error, expected = errors_in_radii(rays, records0, records1)
    t_in, _ = ref.reference_from_words(rays, records0, records1)
    assert not np.isnan(expected).any(), "the reference misses a ray aimed inside"
    if inside:
        assert (t_in < 0).all(), "an origin is not inside its swept sphere"
    else:
        assert (t_in > 0).all(), "an origin is inside its swept sphere"
    deviation = np.abs(ref.cone_deviation_of(rays, records0, records1))
    worst = int(np.argmax(np.where(hit, error, -1.0)))
    report(capsys, f"cone {radii}, |dev| {band[0]:g} to {band[1]:g} (measured {deviation.min():.1e} to "
                   f"{deviation.max():.1e}), {'from inside' if inside else 'from outside'}: "
                   f"{int(hit.sum())} of {CONE_CASE_RAYS} hit, worst error {error[worst]:.2e} radii, "
                   f"{int((hit & (error > 0.1)).sum())} hits over 0.1")
    missed = np.flatnonzero(~hit)
    assert missed.size == 0, (f"{missed.size} rays miss, ray {missed[0]}: "
                              f"{[hex(int(w)) for w in rays[missed[0]]]}")
    over = np.flatnonzero(error > 0.1)
    assert over.size == 0, (f"{over.size} hits more than 0.1 radii off, ray {over[0]}: "
                            f"{[hex(int(w)) for w in rays[over[0]]]}")
