"""Swept-sphere geometry in double precision."""

import numpy as np

GOLDEN = 0.5 * (np.sqrt(5.0) - 1.0)
GRID = 65
SEARCH_STEPS = 90
BISECT_STEPS = 70


def _as_rows(values, width):
    values = np.asarray(values, dtype=np.float64)
    return values.reshape(-1, width) if width > 1 else values.reshape(-1)


class Strand:
    """Rays against swept spheres, every row its own pair.

    The body is the union of the balls centred at c0 + s (c1 - c0) with radius
    r0 + s (r1 - r0) for s in [0, 1]. Along the ray o + t d (d as given, not
    renormalized) the part across the ray is l(s) = l0 + s ap, so the excess
    e(s) = |l(s)| - r(s) and the entry t_in(s) are convex in s and the exit
    t_out(s) is concave. Every extreme is found by golden-section search.
    """

    def __init__(self, origin, direction, c0, r0, c1, r1):
        self.origin = _as_rows(origin, 3)
        self.direction = _as_rows(direction, 3)
        self.c0 = _as_rows(c0, 3)
        self.c1 = _as_rows(c1, 3)
        count = max(len(self.origin), len(self.c0))
        self.origin, self.direction, self.c0, self.c1 = (
            np.broadcast_to(x, (count, 3)) for x in (self.origin, self.direction, self.c0, self.c1))
        self.r0 = np.broadcast_to(_as_rows(r0, 1), (count,))
        self.r1 = np.broadcast_to(_as_rows(r1, 1), (count,))
        self.count = count

        # project the origin and the axis across the ray
        self.length = np.linalg.norm(self.direction, axis=1)
        unit = self.direction / self.length[:, None]
        f0 = self.c0 - self.origin
        axis = self.c1 - self.c0
        self.b0 = np.einsum("ij,ij->i", f0, unit)
        self.m = np.einsum("ij,ij->i", axis, unit)
        self.l0 = f0 - self.b0[:, None] * unit
        self.ap = axis - self.m[:, None] * unit
        self.dr = self.r1 - self.r0

    # functions of the interpolation parameter

    def radius(self, s):
        return self.r0 + s * self.dr

    def across(self, s):
        return np.linalg.norm(self.l0 + s[:, None] * self.ap, axis=1)

    def excess(self, s):
        return self.across(s) - self.radius(s)

    def half_chord(self, s):
        # Form r^2 - |l|^2 as a product, so that a grazing ray keeps its digits.
        across = self.across(s)
        radius = self.radius(s)
        return np.sqrt(np.maximum((radius - across) * (radius + across), 0.0))

    def t_in(self, s):
        return (self.b0 + s * self.m - self.half_chord(s)) / self.length

    def t_out(self, s):
        return (self.b0 + s * self.m + self.half_chord(s)) / self.length

    # searches

    def closest(self):
        """Interpolation parameter of the closest approach of ray and axis."""
        pp = np.einsum("ij,ij->i", self.ap, self.ap)
        with np.errstate(divide="ignore", invalid="ignore"):
            s = -np.einsum("ij,ij->i", self.l0, self.ap) / pp
        return np.clip(np.where(pp > 0, s, 0.0), 0.0, 1.0)

    def _bracket(self, function, low, high, hint=None):
        """Bracket around the smallest of a grid of samples in [low, high]."""
        grid = low[:, None] + (high - low)[:, None] * np.linspace(0.0, 1.0, GRID)[None, :]
        if hint is not None:
            grid = np.sort(np.concatenate([grid, np.clip(hint, low, high)[:, None]], axis=1), axis=1)
        values = np.stack([function(grid[:, k]) for k in range(grid.shape[1])], axis=1)
        best = grid[np.arange(self.count), np.argmin(values, axis=1)][:, None]

        # take the nearest distinct samples on either side
        # A hint on a grid point or on an end is in the grid twice, and argmin takes the
        # first of the pair; neighbours by index would then close the bracket on one side.
        left = np.max(np.where(grid < best, grid, low[:, None]), axis=1)
        right = np.min(np.where(grid > best, grid, high[:, None]), axis=1)
        return left, right

    def _golden(self, function, low, high):
        """Minimizer of a unimodal function on [low, high], row by row."""
        a, b = low.copy(), high.copy()
        x1 = b - GOLDEN * (b - a)
        x2 = a + GOLDEN * (b - a)
        f1, f2 = function(x1), function(x2)
        for _ in range(SEARCH_STEPS):
            left = f1 <= f2
            b = np.where(left, x2, b)
            a = np.where(left, a, x1)
            point = np.where(left, b - GOLDEN * (b - a), a + GOLDEN * (b - a))
            value = function(point)
            x1, x2 = np.where(left, point, x2), np.where(left, x1, point)
            f1, f2 = np.where(left, value, f2), np.where(left, f1, value)
        candidates = np.stack([a, b, x1, x2], axis=1)
        values = np.stack([function(candidates[:, k]) for k in range(4)], axis=1)
        return candidates[np.arange(self.count), np.argmin(values, axis=1)]

    def _edge(self, inside, outside):
        """Point where the excess crosses zero between an inside and an outside parameter."""
        a, b = inside.copy(), outside.copy()
        for _ in range(BISECT_STEPS):
            middle = 0.5 * (a + b)
            within = self.excess(middle) <= 0
            a = np.where(within, middle, a)
            b = np.where(within, b, middle)
        return a

    def solve(self):
        """(t_in, t_out, s_in, s_out) of every row, NaN where the ray misses."""
        zero = np.zeros(self.count)
        one = np.ones(self.count)

        # find the deepest point of the ray in the body
        left, right = self._bracket(self.excess, zero, one, hint=self.closest())
        deepest = self._golden(self.excess, left, right)
        hit = self.excess(deepest) <= 0

        # bound the part of the axis whose balls the ray meets
        low = np.where(self.excess(zero) <= 0, zero, self._edge(deepest, zero))
        high = np.where(self.excess(one) <= 0, one, self._edge(deepest, one))
        low = np.where(hit, low, deepest)
        high = np.where(hit, high, deepest)

        # find the entry into the first ball and the exit from the last
        left, right = self._bracket(self.t_in, low, high, hint=deepest)
        s_in = self._golden(self.t_in, left, right)
        negated = lambda s: -self.t_out(s)  # noqa: E731
        left, right = self._bracket(negated, low, high, hint=deepest)
        s_out = self._golden(negated, left, right)

        t_in = np.where(hit, self.t_in(s_in), np.nan)
        t_out = np.where(hit, self.t_out(s_out), np.nan)
        return t_in, t_out, np.where(hit, s_in, np.nan), np.where(hit, s_out, np.nan)


def entry_exit(origin, direction, c0, r0, c1, r1):
    """Entry and final exit parameters of rays against swept spheres (NaN on a miss)."""
    t_in, t_out, _, _ = Strand(origin, direction, c0, r0, c1, r1).solve()
    return t_in, t_out


def expected_distance(t_in, t_out):
    """Entry ahead of the origin, else the exit ahead of it, else NaN."""
    t_in = np.asarray(t_in, dtype=np.float64)
    t_out = np.asarray(t_out, dtype=np.float64)
    distance = np.where(t_in > 0, t_in, t_out)
    return np.where(distance > 0, distance, np.nan)


# FP32 words

def words_to_values(words):
    """Doubles holding the FP32 values of 32-bit patterns."""
    return np.asarray(words, dtype=np.uint32).view(np.float32).astype(np.float64)


def values_to_words(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32)


def reference_from_words(rays, records0, records1):
    """(t_in, t_out) from FP32 words: rays (..., 7), records (..., 4)."""
    ray = words_to_values(rays).reshape(-1, 7)
    rec0 = words_to_values(records0).reshape(-1, 4)
    rec1 = words_to_values(records1).reshape(-1, 4)
    return entry_exit(ray[:, 0:3], ray[:, 3:6], rec0[:, 0:3], rec0[:, 3], rec1[:, 0:3], rec1[:, 3])


def tolerance(records0, records1, fraction=0.1):
    """fraction of the smaller end radius, from FP32 record words."""
    r0 = words_to_values(records0).reshape(-1, 4)[:, 3]
    r1 = words_to_values(records1).reshape(-1, 4)[:, 3]
    return fraction * np.minimum(r0, r1)


def distance_window(distance, margin):
    """FP32 patterns (low, high) of the smallest FP32 interval that holds distance +- margin."""
    low = np.asarray(distance - margin, dtype=np.float64)
    high = np.asarray(distance + margin, dtype=np.float64)
    low32 = low.astype(np.float32)
    high32 = high.astype(np.float32)
    low32 = np.where(low32.astype(np.float64) > low, np.nextafter(low32, np.float32(-np.inf)), low32)
    high32 = np.where(high32.astype(np.float64) < high, np.nextafter(high32, np.float32(np.inf)), high32)
    return values_to_words(low32), values_to_words(high32)


# Thin strands

FAMILIES = {
    # radius range, length range, viewing distance and spread of end 0
    "A": ((0.001, 0.01), (2.0, 10.0), 20.0, 5.0),
    "B": ((0.05, 0.5), (200.0, 1000.0), 3000.0, 500.0),
}


def _unit(vectors):
    vectors = np.asarray(vectors, dtype=np.float64)
    return vectors / np.linalg.norm(vectors, axis=-1, keepdims=True)


def _across(rng, axis):
    """Random unit vectors at right angles to each axis row."""
    other = rng.normal(size=axis.shape)
    other -= np.einsum("ij,ij->i", other, axis)[:, None] * axis
    return _unit(other)


def _f32(values):
    return np.asarray(values, dtype=np.float32).astype(np.float64)


def strands(rng, family, count, equal_share=0.5):
    """End centres and radii of count strands of a family, rounded to FP32.

    Returns (c0, r0, c1, r1, axis unit vectors). A share of them have equal
    end radii, the rest two radii drawn independently from the family's range.
    """
    (r_low, r_high), (l_low, l_high), _, spread = FAMILIES[family]
    r0 = rng.uniform(r_low, r_high, count)
    r1 = np.where(rng.random(count) < equal_share, r0, rng.uniform(r_low, r_high, count))
    length = rng.uniform(l_low, l_high, count)
    axis = _unit(rng.normal(size=(count, 3)))
    c0 = rng.uniform(-spread, spread, (count, 3))
    c1 = c0 + length[:, None] * axis
    return _f32(c0), _f32(r0), _f32(c1), _f32(r1), axis


def aim_points(rng, c0, r0, c1, r1, fraction=0.5):
    """Points within fraction of the local radius of each strand's axis."""
    s = rng.uniform(0.0, 1.0, len(r0))
    axis = _unit(c1 - c0)
    centre = c0 + s[:, None] * (c1 - c0)
    radius = r0 + s * (r1 - r0)
    offset = fraction * radius * np.sqrt(rng.uniform(0.0, 1.0, len(r0)))
    return centre + offset[:, None] * _across(rng, axis)


def rays_towards(rng, points, distance, tmax=np.inf):
    """FP32 rays from about distance away (0.8 to 1.2 times) through points, unit direction rounded to FP32."""
    count = len(points)
    back = _unit(rng.normal(size=(count, 3)))
    origin = _f32(points + (distance * rng.uniform(0.8, 1.2, count))[:, None] * back)
    direction = _f32(_unit(points - origin))
    return origin, direction, np.full(count, tmax)


def rays_from(rng, points, tmax=np.inf):
    """FP32 rays starting at points, in random unit directions rounded to FP32."""
    count = len(points)
    return _f32(points), _f32(_unit(rng.normal(size=(count, 3)))), np.full(count, tmax)


def strands_along(rng, family, origin, direction, count):
    """FP32 ends (c0, r0, c1, r1) of count strands of a family that one ray crosses.

    The ray passes within half the local radius of each axis, at a distance
    of 0.8 to 1.2 times the family's viewing distance from its origin.
    """
    (r_low, r_high), (l_low, l_high), distance, _ = FAMILIES[family]
    origin = np.asarray(origin, dtype=np.float64)
    direction = np.asarray(direction, dtype=np.float64)
    points = origin + (distance * rng.uniform(0.8, 1.2, count))[:, None] * direction
    r0 = rng.uniform(r_low, r_high, count)
    r1 = np.where(rng.random(count) < 0.5, r0, rng.uniform(r_low, r_high, count))
    length = rng.uniform(l_low, l_high, count)
    axis = _unit(rng.normal(size=(count, 3)))
    s = rng.uniform(0.0, 1.0, count)
    offset = 0.5 * (r0 + s * (r1 - r0)) * np.sqrt(rng.uniform(0.0, 1.0, count))
    c0 = points - offset[:, None] * _across(rng, axis) - (s * length)[:, None] * axis
    c1 = c0 + length[:, None] * axis
    return _f32(c0), _f32(r0), _f32(c1), _f32(r1)


def family_ray(rng, family):
    """FP32 origin and unit direction of a ray that reaches the middle of the scene at the viewing distance."""
    _, _, distance, spread = FAMILIES[family]
    direction = _f32(_unit(rng.normal(size=3)))
    origin = _f32(-distance * direction + rng.uniform(-spread, spread, 3))
    return origin, direction


def family_case(rng, family, count, inside=False):
    """FP32 words of count rays and strands of a family.

    Outside rays come from the family's viewing distance and pass within half
    a radius of the axis. Inside rays start there. Returns (rays (count, 7),
    records0 (count, 4), records1 (count, 4)) as uint32.
    """
    c0, r0, c1, r1, _ = strands(rng, family, count)
    points = aim_points(rng, c0, r0, c1, r1)
    if inside:
        origin, direction, tmax = rays_from(rng, points)
    else:
        origin, direction, tmax = rays_towards(rng, points, FAMILIES[family][2])
    return words(origin, direction, tmax, c0, r0, c1, r1)


def words(origin, direction, tmax, c0, r0, c1, r1):
    """uint32 words (rays, records0, records1) of rows of FP32 values."""
    rays = values_to_words(np.concatenate([origin, direction, np.asarray(tmax)[:, None]], axis=1))
    records0 = values_to_words(np.concatenate([c0, np.asarray(r0)[:, None]], axis=1))
    records1 = values_to_words(np.concatenate([c1, np.asarray(r1)[:, None]], axis=1))
    return rays, records0, records1


# Rays along a line of the cone

CONE_LENGTH = 10.0
CONE_SPREAD = 5.0
CONE_RADII = {"full": (1.0, 0.3), "tenth": (0.1, 0.03)}
# The lowest band reaches down to 1e-8, below what an FP32 direction resolves.
CONE_BANDS = ((1e-8, 1e-4), (1e-4, 1e-3), (1e-3, 1e-2))
CONE_BACK = (15.0, 25.0)


def cone_deviations(rng, band, count):
    """Relative deviations of random sign, log-uniform in magnitude over the band."""
    low, high = band
    magnitude = np.exp(rng.uniform(np.log(low), np.log(high), count))
    return np.where(rng.random(count) < 0.5, magnitude, -magnitude)


def cone_case(rng, radii, band, count, inside=False):
    """FP32 words of count rays at theta (1 + dev) to the axis of a swept sphere.

    theta = asin(|r0 - r1| / length) is the angle of a line of the body's cone,
    taken from the FP32 ends. Even rows have the larger radius at end 0, odd
    rows at end 1. Every ray passes within half the local radius of the axis,
    from 15 to 25 units back, or starts there when inside is set. Returns
    (rays (count, 7), records0 (count, 4), records1 (count, 4)) as uint32.
    """
    large, small = CONE_RADII[radii]
    larger_first = np.arange(count) % 2 == 0
    r0 = _f32(np.where(larger_first, large, small))
    r1 = _f32(np.where(larger_first, small, large))
    axis = _unit(rng.normal(size=(count, 3)))
    c0 = _f32(rng.uniform(-CONE_SPREAD, CONE_SPREAD, (count, 3)))
    c1 = _f32(c0 + CONE_LENGTH * axis)

    # direction from the rounded ends
    axis = c1 - c0
    length = np.linalg.norm(axis, axis=1)
    axis /= length[:, None]
    angle = np.arcsin(np.abs(r0 - r1) / length) * (1.0 + cone_deviations(rng, band, count))
    sign = np.where(rng.random(count) < 0.5, 1.0, -1.0)
    direction = (sign * np.cos(angle))[:, None] * axis + np.sin(angle)[:, None] * _across(rng, axis)

    points = aim_points(rng, c0, r0, c1, r1)
    if inside:
        origin = _f32(points)
    else:
        origin = _f32(points - rng.uniform(*CONE_BACK, count)[:, None] * direction)
    return words(origin, _f32(_unit(direction)), np.full(count, np.inf), c0, r0, c1, r1)


def cone_deviation_of(rays, records0, records1):
    """Relative deviation of each FP32 ray from the angle of a line of its cone."""
    ray = words_to_values(rays).reshape(-1, 7)
    c0 = words_to_values(records0).reshape(-1, 4)
    c1 = words_to_values(records1).reshape(-1, 4)
    axis = c1[:, 0:3] - c0[:, 0:3]
    direction = ray[:, 3:6]
    across = np.linalg.norm(np.cross(direction, axis), axis=1)
    along = np.abs(np.einsum("ij,ij->i", direction, axis))
    theta = np.arcsin(np.abs(c0[:, 3] - c1[:, 3]) / np.linalg.norm(axis, axis=1))
    return np.arctan2(across, along) / theta - 1.0
