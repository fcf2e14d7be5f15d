#!/usr/bin/env python3
"""Testbench vectors for Arbutus-RSU."""

import argparse
import itertools
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tb"))

from model import rsu_arith as arith  # noqa: E402
from model import rsu_model as rm  # noqa: E402
import swept_reference as geometry  # noqa: E402

COMMAND = "python3 tb/gen_vectors.py"
VECTORS = ROOT / "tests" / "cases" / "vectors"

# Opcodes of the command stream
END, JOB, FILL, SYNC, DRAIN, GAP, REGS = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06
CORE_RESET_ON, CORE_RESET_OFF, CFG_RESET_ON, CFG_RESET_OFF = 0x08, 0x09, 0x0A, 0x0B
READ, WRITE, MODE, PENDING = 0x0C, 0x0D, 0x0E, 0x0F
READ_CORE_RESET, READ_CFG_RESET, MARK = 0x10, 0x11, 0x12

# Job flags
FIRST, LAST, RACE, MALFORMED, WRAPPED = 1, 2, 4, 8, 16

# Reset flags
AT_JOB, AT_RESULT, AT_FILL, AT_ACK = 1, 2, 4, 8
READ_AFTER = 1

# Modes: result ready, job gaps, fill gaps, register poller
RES_ALWAYS, RES_RANDOM, RES_HOLD = 0, 1, 2
JOB_GAPS, FILL_GAPS, POLL = 4, 8, 16

# Marks
IDLE_START, IDLE_END, MULTIPLIERS = 1, 2, 3

# Register addresses
ID, CONFIG, CONTROL, STATUS, ERROR = 0x00, 0x04, 0x08, 0x0C, 0x10
JOBS, TESTS, HITS, LISTS = 0x14, 0x18, 0x1C, 0x20

# Cone rays for each radius pair and side in the lowest band of deviation
LOWEST_BAND_RAYS = 64

F32 = np.float32
INF = float("inf")
NAN = float("nan")


def command(op, data=0, a=0, ray=0, flags=0, tests=0, hits=0, delay=0):
    word = (data | a << 256 | ray << 272 | flags << 288 | op << 296
            | tests << 304 | hits << 309 | delay << 314)
    return f"{word:080x}"


def unit(vector):
    vector = np.asarray(vector, dtype=np.float64)
    return vector / np.linalg.norm(vector)


def perpendicular(direction, rng):
    """A unit vector at right angles to direction."""
    other = rng.normal(size=3)
    other -= np.dot(other, direction) * direction
    return unit(other)


class Stream:
    """Command stream, ray table and expected lists of one run."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.model = rm.RsuModel()
        self.lines = []
        self.rays = []
        self.alts = []
        self.fill_count = 0
        self.records = np.zeros((rm.RECORDS, 4), dtype=np.uint32)
        self.defined = np.zeros(rm.RECORDS, dtype=bool)
        self.open = {}
        self.closed_tags = {}
        self.races = set()
        self.bounds = []

    # primitive commands

    def emit(self, *args, **kwargs):
        self.lines.append(command(*args, **kwargs))

    def fill(self, pair, even, odd, delay=0):
        """One fill beat; returns its sequence number."""
        address, data = arith.pack_fill(pair, even, odd)
        sequence = self.fill_count
        self.fill_count += 1
        self.emit(FILL, data=data, a=address, ray=sequence, delay=delay)
        self.model.fill(address, data)
        self.records[2 * pair] = even
        self.records[2 * pair + 1] = odd
        self.defined[2 * pair] = True
        self.defined[2 * pair + 1] = True
        return sequence

    def fill_indices(self, indices, values):
        """Fill the pairs that hold the given records; partners keep their value or get a random sphere."""
        wanted = dict(zip(indices, values))
        for pair in sorted({index // 2 for index in indices}):
            pair_values = []
            for index in (2 * pair, 2 * pair + 1):
                if index in wanted:
                    pair_values.append(tuple(int(x) for x in wanted[index]))
                elif self.defined[index]:
                    pair_values.append(tuple(int(x) for x in self.records[index]))
                else:
                    pair_values.append(self.random_sphere())
            self.fill(pair, *pair_values)

    def sync(self):
        self.emit(SYNC)

    def drain(self, status=True):
        self.emit(DRAIN, flags=int(status))
        self.model.drain()

    def gap(self, cycles):
        self.emit(GAP, a=cycles)

    def mode(self, value):
        self.emit(MODE, a=value)

    def mark(self, value):
        self.emit(MARK, a=value)

    def pending(self, job=False, fill=False):
        self.emit(PENDING, a=int(job) | int(fill) << 1)

    def read(self, address, expect, mask=0xFFFFFFFF, other=None):
        data = (expect & 0xFFFFFFFF) | (mask & 0xFFFFFFFF) << 32
        flags = 0
        if other is not None:
            data |= (other & 0xFFFFFFFF) << 64
            flags = 1
        self.emit(READ, data=data, a=address, flags=flags)

    def write(self, address, value):
        self.emit(WRITE, data=value & 0xFFFFFFFF, a=address)
        if address == ERROR:
            self.model.clear_error(value & 0x3)

    def regs(self, skip_hits=False):
        """Drain, then check STATUS and every counter against the model."""
        self.drain()
        counters = self.model.counters()
        data = (counters["JOBS"] | counters["TESTS"] << 32 | counters["HITS"] << 64
                | counters["LISTS"] << 96 | counters["ERROR"] << 128)
        self.emit(REGS, data=data, flags=int(skip_hits))

    def core_reset_on(self, after=0, spread=0, flags=0):
        self.emit(CORE_RESET_ON, a=after, ray=spread, flags=flags)
        self.model.core_reset()
        self.defined[:] = False
        self.open = {}
        self.closed_tags = {}

    def core_reset_off(self, extra=0, read_after=False):
        self.emit(CORE_RESET_OFF, a=extra, flags=READ_AFTER if read_after else 0)

    def cfg_reset_on(self, after=0, spread=0, flags=0):
        self.emit(CFG_RESET_ON, a=after, ray=spread, flags=flags)

    def cfg_reset_off(self, extra=0, read_after=False):
        self.emit(CFG_RESET_OFF, a=extra, flags=READ_AFTER if read_after else 0)

    # records and rays

    def random_sphere(self, spread=20.0, radius=(0.5, 2.0)):
        centre = self.rng.uniform(-spread, spread, size=3)
        return arith.record_bits(centre, self.rng.uniform(*radius))

    def garbage_ray(self):
        return tuple(int(x) for x in self.rng.integers(0, 1 << 32, size=7, dtype=np.uint64))

    def new_ray(self, ray_bits, tag=None, window=0, order=0):
        """Register a ray; returns its number in the ray table.

        order > 0 marks a ray whose list must leave after those of every ray
        with a lower order, because the stream lets each one finish first.
        """
        if tag is None:
            tag = self.free_tag()
        number = len(self.rays)
        self.rays.append({"tag": tag, "bits": tuple(int(x) for x in ray_bits), "model": None,
                          "race": None, "window": window, "jobs": 0, "order": order})
        return number

    def free_tag(self):
        while True:
            tag = int(self.rng.integers(0, 1 << 14))
            if tag not in self.open and tag not in self.closed_tags:
                return tag

    def leaf(self, number, first, count, swept=False, last=False, delay=0, race=None):
        """One job of ray number. race is (fill sequence, pair, old even, old odd) or None."""
        ray = self.rays[number]
        opening = ray["model"] is None
        bits = ray["bits"] if opening else self.garbage_ray()
        word = arith.pack_job(bits, ray["tag"], first, count, swept=swept, last=last)
        fields = arith.unpack_job(word)
        _, corrected, malformed, wrapped, indices = rm.correct_leaf(fields["first"], fields["count"], swept)
        hits_before = self.model.hit_count
        model_ray = self.model.job(word)
        if opening:
            if ray["tag"] in self.open:
                raise ValueError(f"{self.name}: tag {ray['tag']:#x} already open")
            ray["model"] = model_ray
            self.open[ray["tag"]] = number
        elif model_ray is not ray["model"]:
            raise ValueError(f"{self.name}: ray {number} lost its context in the model")
        tests = corrected // 2 if swept else corrected
        hits = self.model.hit_count - hits_before
        flags = (FIRST if opening else 0) | (LAST if last else 0)
        flags |= (MALFORMED if malformed else 0) | (WRAPPED if wrapped else 0)
        if race is not None:
            if not (opening and last):
                raise ValueError("a racing job must be the only leaf of its ray")
            ray["race"] = (race, list(indices), swept, self.records.copy())
            flags |= RACE
            hits = max(hits, max(h for _, h in self.race_lists(number, list(indices), swept, race, self.records)))
        ray["jobs"] += 1
        self.emit(JOB, data=word, ray=number, flags=flags, tests=tests, hits=hits, delay=delay)
        if last:
            del self.open[ray["tag"]]

    def whole_ray(self, ray_bits, leaves, tag=None, window=0, order=0):
        """A ray with all its leaves back to back; leaves are (first, count, swept)."""
        number = self.new_ray(ray_bits, tag=tag, window=window, order=order)
        for k, (first, count, swept) in enumerate(leaves):
            self.leaf(number, first, count, swept=swept, last=k == len(leaves) - 1)
        return number

    def bound(self, number, first, rec0, rec1):
        """Distance bounds of the swept hit of pair (first, first + 1) for ray number.

        The bench requires a hit of that pair within 0.1 times the smaller end
        radius of the geometric distance, besides the exact list of the model.
        """
        ray = self.rays[number]["bits"]
        t_in, t_out = geometry.reference_from_words(ray, rec0, rec1)
        distance = geometry.expected_distance(t_in, t_out)[0]
        margin = geometry.tolerance(rec0, rec1)[0]
        if not distance - margin > 0:
            raise ValueError(f"{self.name}: ray {number} pair {first} has no positive lower bound")
        low, high = geometry.distance_window(distance, margin)
        hit, dist = arith.swept_test(ray, rec0, rec1)
        inside = hit and int(low) <= dist <= int(high)
        self.bounds.append((number, first, int(low), int(high), inside))

    # expected lists

    def leaf_hits(self, ray_bits, indices, swept, records):
        ray = np.array(ray_bits, dtype=np.uint32)
        if swept:
            even, odd = indices[0::2], indices[1::2]
            hit, dist = arith.swept_test_batch(ray, records[even], records[odd])
            primitives = even
        else:
            hit, dist = arith.sphere_test_batch(ray, records[indices])
            primitives = indices
        return [(int(dist[k]), int(primitives[k])) for k in range(len(primitives)) if hit[k]]

    def race_lists(self, number, indices, swept, race, after):
        """(words, hits) of every outcome a racing fill allows; the first is the new records."""
        sequence, pair, old_even, old_odd = race
        ray = self.rays[number]
        outcomes = []
        touched = [i for i in (2 * pair, 2 * pair + 1) if i in indices]
        if swept:
            choices = [(), tuple(touched)] if touched else [()]
        else:
            choices = [c for n in range(len(touched) + 1) for c in itertools.combinations(touched, n)]
        for old in choices:
            records = after.copy()
            for index in old:
                value = old_even if index % 2 == 0 else old_odd
                if value is None:
                    break
                records[index] = value
            else:
                hits = self.leaf_hits(ray["bits"], indices, swept, records)
                entries, overflow = rm.build_list(hits)
                outcomes.append((rm.list_words(ray["tag"], entries, overflow), len(hits)))
        return outcomes

    def finish(self):
        """Write the command, ray and expected-list files."""
        self.emit(END)
        ray_lines, alt_lines = [], []
        for number, ray in enumerate(self.rays):
            model_ray = ray["model"]
            if model_ray is None or not model_ray.complete:
                raise ValueError(f"{self.name}: ray {number} never closed")
            if not model_ray.exact and not model_ray.cut:
                raise ValueError(f"{self.name}: ray {number} (tag {ray['tag']:#x}) depends on timing")
            outcomes = [(list(model_ray.words), len(model_ray.hits))]
            any_list = 0
            race_sequence = 0
            if ray["race"] is not None:
                race, indices, swept, after = ray["race"]
                race_sequence = race[0] + 1
                listed = self.race_lists(number, indices, swept, race, after)
                if listed[0][0] != outcomes[0][0]:
                    raise ValueError(f"{self.name}: ray {number} race outcome disagrees with the model")
                for words, hits in listed[1:]:
                    if all(words != seen for seen, _ in outcomes):
                        outcomes.append((words, hits))
                if race[2] is None or race[3] is None:
                    any_list = 1
            if len(outcomes) > 8:
                raise ValueError("too many outcomes")
            first_alt = len(alt_lines) // 9
            for words, hits in outcomes:
                alt_lines.append(f"{len(words) | hits << 8:016x}")
                alt_lines += [f"{w:016x}" for w in words] + ["0" * 16] * (8 - len(words))
            entry = (ray["tag"] | (len(outcomes) - 1) << 14 | any_list << 17 | ray["window"] << 18
                     | ray["order"] << 24 | first_alt << 32 | race_sequence << 48)
            ray_lines.append(f"{entry:016x}")
        bound_lines = [f"{1 << 127 | number << 80 | first << 64 | high << 32 | low:032x}"
                       for number, first, low, high, _ in sorted(self.bounds)]
        header = f"// generated by {COMMAND}"
        VECTORS.mkdir(parents=True, exist_ok=True)
        for suffix, lines in (("cmd", self.lines), ("ray", ray_lines), ("alt", alt_lines), ("bnd", bound_lines)):
            (VECTORS / f"{self.name}.{suffix}").write_text("\n".join([header] + lines) + "\n")
        hit_tests = sum(len(r["model"].hits) for r in self.rays)
        print(f"{self.name}: {len(self.lines)} commands, {len(self.rays)} rays, "
              f"{len(alt_lines) // 9} lists, {hit_tests} hits")
        if self.bounds:
            outside = [(number, first) for number, first, _, _, inside in self.bounds if not inside]
            print(f"{self.name}: {len(self.bounds)} distances bounded by the geometric reference, "
                  f"the model is outside {len(outside)}")
            for number, first in outside[:10]:
                print(f"{self.name}: ray {number} pair {first}: model distance outside the geometric bounds")


# Scenes

def record_table(centres, radius):
    """uint32 records from float centres and one radius."""
    table = np.empty((len(centres), 4), dtype=np.float32)
    table[:, 0:3] = centres
    table[:, 3] = radius
    return table.view(np.uint32)


def scene_rays(stream, count, distance, aim):
    rays = []
    for _ in range(count):
        origin = unit(stream.rng.normal(size=3)) * distance
        target = stream.rng.uniform(-aim, aim, size=3)
        rays.append(arith.ray_bits(origin, unit(target - origin), 1.0e30))
    return rays


def tuned_scene(stream, rays, leaves, spread, target):
    """Records in a cube with the radius that gives about target hits per test."""
    centres = stream.rng.uniform(-spread, spread, size=(rm.RECORDS, 3))
    low, high = 0.01 * spread, spread
    for _ in range(14):
        radius = 0.5 * (low + high)
        records = record_table(centres, radius)
        hits = tests = 0
        for ray, ray_leaves in zip(rays, leaves):
            for first, count in ray_leaves:
                indices = [(first + j) % rm.RECORDS for j in range(count)]
                hit, _ = arith.sphere_test_batch(np.array(ray, dtype=np.uint32), records[indices])
                hits += int(hit.sum())
                tests += count
        if hits / tests < target:
            low = radius
        else:
            high = radius
    return records, hits / tests


def fill_all(stream, records):
    for pair in range(rm.RECORDS // 2):
        stream.fill(pair, tuple(int(x) for x in records[2 * pair]), tuple(int(x) for x in records[2 * pair + 1]))


def hit_sphere(origin, direction, t, radius, offset, side):
    """A sphere whose centre lies t along the ray, offset sideways."""
    centre = np.asarray(origin, dtype=np.float64) + t * np.asarray(direction) + offset * np.asarray(side)
    return arith.record_bits(centre, radius)


def throughput_run(name, seed, rays, group):
    """Full sphere leaves from a tuned scene; group rays are sent leaf by leaf round robin."""
    stream = Stream(name, seed)
    ray_bits = scene_rays(stream, rays, 30.0, 6.0)
    leaves = [[(int(stream.rng.integers(0, rm.RECORDS - 16)), 16) for _ in range(8)] for _ in range(rays)]
    records, rate = tuned_scene(stream, ray_bits[:24], leaves[:24], 10.0, 0.25)
    print(f"{name}: scene radius tuned to {rate:.3f} hits per test")
    fill_all(stream, records)
    stream.sync()
    stream.mode(RES_ALWAYS if group == 1 else RES_ALWAYS | POLL)
    stream.mark(MULTIPLIERS)
    stream.gap(20)
    start, end = (7, rays - 9) if group == 1 else (group - 1, rays - 1)
    numbers = []
    for base in range(0, rays, group):
        members = range(base, min(base + group, rays))
        numbers = [stream.new_ray(ray_bits[k], window=(1 if k == start else 2 if k == end else 0))
                   for k in members]
        for step in range(8):
            for number, k in zip(numbers, members):
                first, count = leaves[k][step]
                stream.leaf(number, first, count, last=step == 7)
    stream.regs()
    return stream


# Runs

def run_workload():
    stream = throughput_run("workload", 11, 64, 1)
    stream.mark(IDLE_START)
    stream.gap(1000)
    stream.mark(IDLE_END)
    stream.finish()


def run_round_robin():
    stream = throughput_run("round_robin", 12, 32, 4)

    # Traffic with every clock gate held open. Swept leaves alternate with sphere
    # leaves, so that records wait in the slice queues while the gates run.
    stream.write(CONTROL, 0x3)
    stream.read(CONTROL, 0x3)
    stream.mode(RES_RANDOM | POLL)
    ray_bits = scene_rays(stream, 16, 30.0, 6.0)
    for base in range(0, 16, 4):
        numbers = [stream.new_ray(ray_bits[k]) for k in range(base, base + 4)]
        for step in range(6):
            for number in numbers:
                first = 2 * int(stream.rng.integers(0, rm.RECORDS // 2 - 8))
                stream.leaf(number, first, 16, swept=step % 2 == 1, last=step == 5)
    stream.drain()
    stream.write(CONTROL, 0x7)
    stream.regs()
    stream.finish()


def capsule(stream, origin, direction, inside):
    """End records of a swept sphere that the ray crosses, or that holds the origin."""
    rng = stream.rng
    side = perpendicular(direction, rng)
    r0, r1 = rng.uniform(0.5, 2.0, size=2)
    if inside:
        axis = unit(rng.normal(size=3))
        length = rng.uniform(2.0, 8.0)
        start = np.asarray(origin) - rng.uniform(0.2, 0.8) * length * axis
        c0, c1 = start, start + length * axis
    else:
        t = rng.uniform(5.0, 30.0)
        middle = np.asarray(origin) + t * np.asarray(direction) + rng.uniform(-2.5, 2.5) * side
        axis = unit(rng.normal(size=3))
        length = rng.uniform(0.0, 8.0)
        c0, c1 = middle - 0.5 * length * axis, middle + 0.5 * length * axis
    return arith.record_bits(c0, r0), arith.record_bits(c1, r1)


def thin_strand(stream):
    """A strand of radius 0.005 crossed near its axis from three sides.

    The first ray comes as from reset: one fill beat, then its job 10 cycles later.
    """
    strand = ((0, 0, 0, 0x3BA3D70A), (0x41200000, 0, 0, 0x3BA3D70A))
    pair = 1000
    rays = [(arith.f2b(-13.0), arith.f2b(-13.0), arith.f2b(-4.0), 0x3F4C3EFA, 0x3F1382D1, 0x3E358D50, 0x7F800000)]
    for origin in ((-10.0, 7.0, 3.0), (17.0, 2.0, -9.0)):
        direction = unit(np.array([5.0, 0.0, 0.0]) - np.array(origin)).astype(F32)
        rays.append(arith.ray_bits(origin, direction, INF))
    stream.fill(pair, *strand)
    for k, bits in enumerate(rays):
        number = stream.new_ray(bits)
        stream.leaf(number, 2 * pair, 2, swept=True, last=True, delay=10 if k == 0 else 0)
        stream.bound(number, 2 * pair, *strand)
        stream.drain()


def cone_line_rays(stream):
    """Rays A and B along a line of the cone of a swept sphere, as from reset.

    Ray A enters the body at 13.07112. Ray B starts inside and leaves through
    the body at 1.56808.
    """
    ends = ((0, 0, 0, 0x3F800000), (0x41200000, 0, 0, 0x3E99999A))
    pair = 1280
    rays = [(0x41B7D5DC, 0xBF940389, 0xBEC6B30A, 0xBF7F5F3D, 0x3D885499, 0x3CB15E01, 0x7F800000),
            (0x4106C000, 0xBE100000, 0x3E100000, 0x3F7F5F3B, 0xBD8714A9, 0x3CC018EC, 0x7F800000)]

    # both resets, then wait for the ports to open
    stream.core_reset_on()
    stream.cfg_reset_on()
    stream.core_reset_off()
    stream.cfg_reset_off(read_after=True)
    stream.read(CONTROL, 0x7)
    stream.gap(64)

    # one fill beat, job A 10 cycles later and job B 2 cycles after it
    stream.fill(pair, *ends)
    for delay, bits in zip((10, 12), rays):
        number = stream.new_ray(bits)
        stream.leaf(number, 2 * pair, 2, swept=True, last=True, delay=delay)
        stream.bound(number, 2 * pair, *ends)
    stream.drain()


def strand_families(stream, base, rays):
    """Rays of both thin-strand families, each through the eight strands of one leaf."""
    built = []
    indices, values = [], []
    for family in ("A", "B"):
        for _ in range(rays):
            origin, direction = geometry.family_ray(stream.rng, family)
            c0, r0, c1, r1 = geometry.strands_along(stream.rng, family, origin, direction, 8)
            first = base + 16 * len(built)
            ends = [(arith.record_bits(c0[j], r0[j]), arith.record_bits(c1[j], r1[j])) for j in range(8)]
            for j, (even, odd) in enumerate(ends):
                indices += [first + 2 * j, first + 2 * j + 1]
                values += [even, odd]
            built.append((arith.ray_bits(origin, direction, INF), first, ends))
    stream.fill_indices(indices, values)
    stream.sync()
    for bits, first, ends in built:
        number = stream.whole_ray(bits, [(first, 16, True)])
        for j, (even, odd) in enumerate(ends):
            stream.bound(number, first + 2 * j, even, odd)
    stream.drain()


def bounded_pairs(stream, base, built):
    """Rays (bits, end 0, end 1) on pairs from record base on, one pair each, every distance bounded."""
    indices, values = [], []
    for k, (_, even, odd) in enumerate(built):
        indices += [base + 2 * k, base + 2 * k + 1]
        values += [tuple(int(x) for x in even), tuple(int(x) for x in odd)]
    stream.fill_indices(indices, values)
    stream.sync()
    for k, (bits, even, odd) in enumerate(built):
        number = stream.whole_ray(bits, [(base + 2 * k, 2, True)])
        stream.bound(number, base + 2 * k, even, odd)
    stream.drain()


def cone_families(stream, base, rays, bands=geometry.CONE_BANDS):
    """Rays at the angle of a line of the cone, for every radius pair, band and side, one pair each."""
    built = []
    for radii in geometry.CONE_RADII:
        for band in bands:
            for inside in (False, True):
                built += list(zip(*geometry.cone_case(stream.rng, radii, band, rays, inside=inside)))
    bounded_pairs(stream, base, built)


def extreme_bodies(stream, base):
    """Swept spheres at the edges of the lane's range, one ray each.

    Radii 1 and 1 - 2^-13 with the ray along a line of the cone, a taper
    from 4 to 2^-10 over 1000, and capsules of radius 1e6 and 1e-7.
    """
    built = [
        # nearly equal radii: entry 22.49999
        ((0xC1A00000, 0x3F800100, 0, 0x3F800000, 0, 0, 0x7F800000),
         (0, 0, 0, 0x3F800000), (0x41200000, 0x39800000, 0, 0x3F7FF800)),
        # strong taper: entry 3.998624
        ((0x4479F99A, 0xC0800000, 0, 0, 0x3F800000, 0, 0x7F800000),
         (0, 0, 0, 0x40800000), (0x447A0000, 0, 0, 0x3A800000)),
        # radius 1e6: entry 4e6
        ((0x4A189680, 0xCA989680, 0, 0, 0x3F800000, 0, 0x7F800000),
         (0, 0, 0, 0x49742400), (0x4A989680, 0, 0, 0x49742400)),
        # radius 1e-7: entry 4e-7
        ((0x350637BD, 0xB50637BD, 0, 0, 0x3F800000, 0, 0x7F800000),
         (0, 0, 0, 0x33D6BF95), (0x358637BD, 0, 0, 0x33D6BF95)),
    ]
    bounded_pairs(stream, base, built)


def run_swept():
    stream = Stream("swept", 21)
    rng = stream.rng
    thin_strand(stream)
    cone_line_rays(stream)
    stream.mode(RES_RANDOM | JOB_GAPS | POLL)
    malformed_seen = False
    for block in range(6):
        rays = []
        for k in range(8):
            origin = rng.uniform(-5, 5, size=3)
            direction = unit(rng.normal(size=3))
            rays.append((origin, direction, arith.ray_bits(origin, direction, float(rng.choice([1e30, 25.0])))))
        base = block * 256
        indices, values = [], []
        for k, (origin, direction, _) in enumerate(rays):
            for pair in range(16):
                inside = pair % 4 == 0
                even, odd = capsule(stream, origin, direction, inside)
                first = base + 32 * k + 2 * pair
                indices += [first, first + 1]
                values += [even, odd]
        stream.fill_indices(indices, values)
        stream.sync()
        for k, (_, _, bits) in enumerate(rays):
            first = base + 32 * k
            leaves = [(first, 16, True), (first + 16, 16, True)]
            if k % 3 == 1:
                leaves = [(first, 6, True), (first + 6, 5, False), (first + 12, 20 - 12, True), (first + 20, 12, True)]
            if k % 4 == 3:
                leaves[-1] = (first + 21, 8, True)
                malformed_seen = True
            if k % 4 == 2:
                leaves.append((first + 4, 7, True))
                malformed_seen = True
            stream.whole_ray(bits, leaves)
        stream.drain()
    # cones crossed side-on, so that the body gives the entry
    indices, values, rays = [], [], []
    for k in range(8):
        origin = rng.uniform(-5, 5, size=3)
        direction = unit(rng.normal(size=3))
        rays.append(arith.ray_bits(origin, direction, 1e30))
        for pair in range(16):
            axis = perpendicular(direction, rng)
            length = rng.uniform(4.0, 10.0)
            if pair % 4 == 3:
                middle = origin + rng.uniform(-0.3, 0.3) * perpendicular(direction, rng)
            else:
                middle = origin + rng.uniform(3.0, 20.0) * direction + rng.uniform(-0.8, 0.8) * unit(np.cross(direction, axis))
            shift = rng.uniform(-0.4, 0.4) * length
            r0, r1 = rng.uniform(0.3, 1.0), rng.uniform(1.0, 2.5)
            if pair % 2:
                r0, r1 = r1, r0
            first = 1536 + 32 * k + 2 * pair
            indices += [first, first + 1]
            values += [arith.record_bits(middle + shift * axis - 0.5 * length * axis, r0),
                       arith.record_bits(middle + shift * axis + 0.5 * length * axis, r1)]
    stream.fill_indices(indices, values)
    stream.sync()
    for k, bits in enumerate(rays):
        stream.whole_ray(bits, [(1536 + 32 * k, 16, True), (1536 + 32 * k + 16, 16, True)])
    stream.drain()
    strand_families(stream, 2048, 16)
    cone_families(stream, 2576, 4)

    # add the extreme bodies and more rays of the lowest band
    # They come last, so that the rays and records before them keep their values.
    extreme_bodies(stream, 2672)
    cone_families(stream, 2688, LOWEST_BAND_RAYS - 4, bands=geometry.CONE_BANDS[:1])

    if malformed_seen:
        stream.read(ERROR, 0x1)
        stream.write(ERROR, 0x1)
        stream.read(ERROR, 0x0)
    stream.regs()
    stream.finish()


def all_hit_records(stream, ray_bits, count, ties):
    """count records that all hit the ray, some at equal distances."""
    origin = [arith.b2f(x) for x in ray_bits[0:3]]
    direction = np.array([arith.b2f(x) for x in ray_bits[3:6]])
    side = perpendicular(direction, stream.rng)
    records = []
    for j in range(count):
        if ties and j % 4 == 1:
            records.append(records[-1])
            continue
        t = stream.rng.uniform(5.0, 40.0)
        records.append(hit_sphere(origin, direction, t, stream.rng.uniform(0.5, 2.0),
                                  stream.rng.uniform(0.0, 0.4), side))
    return records


def run_all_hit():
    stream = Stream("all_hit", 31)
    rng = stream.rng
    stream.mode(RES_RANDOM | POLL)
    rays = []
    for k in range(16):
        origin = rng.uniform(-3, 3, size=3)
        bits = arith.ray_bits(origin, unit(rng.normal(size=3)), 1e30)
        block = 128 * (k % 32)
        records = all_hit_records(stream, bits, 128, ties=k % 2 == 0)
        stream.fill_indices(list(range(block, block + 128)), records)
        rays.append((bits, block))
    stream.sync()
    for k, (bits, block) in enumerate(rays[:8]):
        leaves = [(block + 16 * j, 16, False) for j in range(8)]
        if k % 4 == 1:
            leaves[5] = leaves[2]
        stream.whole_ray(bits, leaves)
    stream.drain()
    numbers = [stream.new_ray(bits) for bits, _ in rays[8:12]]
    for step in range(8):
        for number, (_, block) in zip(numbers, rays[8:12]):
            stream.leaf(number, block + 16 * step, 16, last=step == 7)
    for bits, block in rays[12:16]:
        stream.whole_ray(bits, [(block + 16 * j + 3, 13, False) for j in range(8)])
    stream.regs()
    stream.finish()


def run_same_list():
    stream = Stream("same_list", 41)
    rng = stream.rng
    stream.mode(RES_ALWAYS | POLL)
    origin = np.zeros(3)
    direction = unit([1.0, 0.2, -0.1])
    side = perpendicular(direction, rng)
    other = unit(np.cross(direction, side))
    bits = arith.ray_bits(origin, direction, 1e30)

    def leaf_records(kind):
        if kind == "distinct":
            return [hit_sphere(origin, direction, 5.0 + 1.7 * j, 1.0, 0.1, side) for j in range(16)]
        if kind == "equal":
            return [hit_sphere(origin, direction, 12.0, 1.0, 0.0, side)] * 16
        if kind == "descending":
            return [hit_sphere(origin, direction, 40.0 - 2.0 * j, 1.0, 0.2, side) for j in range(16)]
        if kind == "ring":
            axes = [side, -side, other, -other]
            return [hit_sphere(origin, direction, 10.0 + 3.0 * (j // 4), 1.5, 0.5, axes[j % 4]) for j in range(16)]
        if kind == "eight":
            return [hit_sphere(origin, direction, 6.0 + j, 1.0, 0.1 if j % 2 == 0 else 3.0, side) for j in range(16)]
        if kind == "nine":
            return [hit_sphere(origin, direction, 6.0 + j, 1.0, 0.1 if j % 2 == 0 or j == 3 else 3.0, side)
                    for j in range(16)]
        if kind == "pairs":
            base = [hit_sphere(origin, direction, 9.0 + 2.0 * (j // 2), 1.0, 0.1, side) for j in range(16)]
            return base
        raise ValueError(kind)

    kinds = ["distinct", "equal", "descending", "ring", "eight", "nine", "pairs", "distinct"]
    for k, kind in enumerate(kinds):
        block = 16 * k
        stream.fill_indices(list(range(block, block + 16)), leaf_records(kind))
    stream.sync()
    for k in range(len(kinds)):
        stream.whole_ray(bits, [(16 * k, 16, False)])
        stream.drain()

    # two rays at once, both all hit
    stream.whole_ray(bits, [(0, 16, False)])
    stream.whole_ray(bits, [(16, 16, False)])
    stream.drain()
    stream.whole_ray(bits, [(32, 16, False), (48, 16, False)])
    stream.whole_ray(bits, [(16, 16, False), (0, 16, False)])
    stream.whole_ray(bits, [(96, 16, False)])
    stream.drain()
    stream.regs()
    stream.finish()


def fill_phase(stream, rng, base, rays):
    """Spheres in records base .. base + 16 * rays, scattered around the rays so that some hit."""
    built = []
    for k in range(rays):
        origin = rng.uniform(-3, 3, size=3)
        direction = unit(rng.normal(size=3))
        bits = arith.ray_bits(origin, direction, 1e30)
        side = perpendicular(direction, rng)
        records = []
        for j in range(16):
            offset = rng.uniform(0.0, 2.5)
            records.append(hit_sphere(origin, direction, rng.uniform(3.0, 30.0), rng.uniform(0.5, 1.5), offset, side))
        built.append((bits, base + 16 * k, records))
    return built


def run_fill():
    stream = Stream("fill", 51)
    rng = stream.rng
    stream.mode(RES_ALWAYS)

    # fills into idle slices, one in each slice
    for slice_number in range(8):
        origin = rng.uniform(-3, 3, size=3)
        direction = unit(rng.normal(size=3))
        bits = arith.ray_bits(origin, direction, 1e30)
        side = perpendicular(direction, rng)
        pair = slice_number + 8 * int(rng.integers(0, 256))
        even = hit_sphere(origin, direction, 8.0, 1.0, 0.3, side)
        odd = hit_sphere(origin, direction, 6.0, 1.0, 3.0 * (slice_number % 2), side)
        stream.drain()
        stream.gap(40)
        stream.fill(pair, even, odd)
        stream.sync()
        stream.whole_ray(bits, [(2 * pair, 2, False)])
    stream.drain()

    # a ray broadcast into idle slices: the second leaf lands in slices that last saw another ray
    stream.drain()
    first_ray = fill_phase(stream, rng, 2048, 2)
    for bits, block, records in first_ray:
        stream.fill_indices(list(range(block, block + 16)), records)
    stream.sync()
    stream.whole_ray(first_ray[0][0], [(first_ray[0][1], 16, False)])
    stream.drain()
    number = stream.new_ray(first_ray[1][0])
    stream.leaf(number, first_ray[1][1], 2)
    stream.gap(60)
    stream.leaf(number, first_ray[0][1] + 10, 2)
    stream.gap(60)
    stream.leaf(number, first_ray[0][1], 16, last=True)
    stream.drain()

    # fills of other records while jobs run
    stream.mode(RES_RANDOM | FILL_GAPS | POLL)
    base_sets = [0, 512, 1024, 1536]
    phase = fill_phase(stream, rng, base_sets[0], 16)
    for bits, block, records in phase:
        stream.fill_indices(list(range(block, block + 16)), records)
    stream.sync()
    for round_number in range(3):
        following = fill_phase(stream, rng, base_sets[round_number + 1], 16)
        for k, (bits, block, records) in enumerate(phase):
            stream.whole_ray(bits, [(block, 16, False), (block + 3, 9, False)])
            if k < len(following):
                stream.fill_indices(list(range(following[k][1], following[k][1] + 16)), following[k][2])
        stream.drain()
        phase = following

    # two beats to one pair: the later wins
    origin = np.zeros(3)
    direction = unit([0.3, 1.0, 0.2])
    side = perpendicular(direction, rng)
    bits = arith.ray_bits(origin, direction, 1e30)
    for k in range(4):
        pair = 1800 + k
        stream.fill(pair, hit_sphere(origin, direction, 5.0, 1.0, 0.0, side), hit_sphere(origin, direction, 7.0, 1.0, 0.0, side))
        stream.fill(pair, hit_sphere(origin, direction, 9.0, 1.0, 0.0, side), hit_sphere(origin, direction, 11.0, 1.0, 9.0, side))
        stream.sync()
        stream.whole_ray(bits, [(2 * pair, 2, False)])
    stream.drain()

    # fills racing jobs that read them
    stream.mode(RES_RANDOM | POLL)
    for k in range(24):
        origin = rng.uniform(-3, 3, size=3)
        direction = unit(rng.normal(size=3))
        bits = arith.ray_bits(origin, direction, 1e30)
        side = perpendicular(direction, rng)
        pair = 1024 + 8 * k + (k % 8)
        first = 2 * pair - 2 * (k % 3)
        records = [hit_sphere(origin, direction, 4.0 + 3.0 * j, 1.0, 0.2 if j % 2 else 2.0, side) for j in range(8)]
        stream.fill_indices(list(range(first, first + 8)), records)
        stream.sync()
        stream.drain()
        old_even = tuple(int(x) for x in stream.records[2 * pair])
        old_odd = tuple(int(x) for x in stream.records[2 * pair + 1])
        swept = k % 6 == 5
        if swept:
            even, odd = capsule(stream, origin, direction, inside=False)
        else:
            even = hit_sphere(origin, direction, 2.0 + 0.5 * (k % 4), 1.0, 0.1, side)
            odd = hit_sphere(origin, direction, 3.0 + 0.5 * (k % 3), 1.0, 4.0 if k % 2 else 0.3, side)
        number = stream.new_ray(bits)
        job_delay, fill_delay = [(0, 0), (0, 1), (0, 3), (1, 0), (4, 0), (0, 8), (2, 2), (6, 0)][k % 8]
        sequence = stream.fill_count
        if k % 2:
            stream.fill(pair, even, odd, delay=fill_delay)
            stream.leaf(number, first, 8, swept=swept, last=True, delay=job_delay,
                        race=(sequence, pair, old_even, old_odd))
        else:
            # The model takes the beat first; the bench decides the order from the cycles of acceptance.
            stream.fill(pair, even, odd, delay=fill_delay)
            fill_line = stream.lines.pop()
            stream.leaf(number, first, 8, swept=swept, last=True, delay=job_delay,
                        race=(sequence, pair, old_even, old_odd))
            stream.lines.append(fill_line)
        stream.sync()
        stream.drain()
    stream.regs()
    stream.finish()


def run_tags():
    stream = Stream("tags", 61)
    rng = stream.rng
    stream.mode(RES_ALWAYS)
    phase = fill_phase(stream, rng, 0, 24)
    for bits, block, records in phase:
        stream.fill_indices(list(range(block, block + 16)), records)
    stream.sync()
    stream.drain()

    # a list held in the output buffer blocks its tag
    tag = 0x0777
    stream.mode(RES_HOLD)
    stream.whole_ray(phase[0][0], [(phase[0][1], 4, False)], tag=tag)
    stream.sync()
    stream.gap(120)
    stream.read(STATUS, 0x10)
    number = stream.new_ray(phase[1][0], tag=tag)
    stream.leaf(number, phase[1][1], 16, last=True)
    stream.gap(40)
    stream.pending(job=True)
    stream.read(STATUS, 0x10)
    stream.mode(RES_ALWAYS)
    stream.drain()

    # a closing ray blocks its tag, again and again
    stream.mode(RES_RANDOM | POLL)
    for k in range(6):
        bits, block, _ = phase[2 + k]
        stream.whole_ray(bits, [(block, 16, False), (block + 1, 15, False)], tag=0x1234)
    stream.drain()

    # four open rays, then a fifth that waits for a context
    stream.mode(RES_ALWAYS)
    numbers = [stream.new_ray(phase[8 + k][0]) for k in range(5)]
    for k in range(4):
        stream.leaf(numbers[k], phase[8 + k][1], 8)
    stream.sync()
    stream.read(STATUS, 0x0F)
    for k in range(4):
        stream.leaf(numbers[k], phase[8 + k][1] + 8, 4)
    stream.leaf(numbers[0], phase[8][1] + 12, 4, last=True)
    stream.leaf(numbers[4], phase[12][1], 16)
    for k in range(1, 4):
        stream.leaf(numbers[k], phase[8 + k][1] + 12, 4, last=True)
    stream.leaf(numbers[4], phase[12][1] + 2, 3, last=True)
    stream.drain()

    # a finished ray keeps its context while the output buffer is busy
    stream.mode(RES_HOLD)
    first = stream.whole_ray(phase[13][0], [(phase[13][1], 2, False)])
    stream.sync()
    stream.gap(100)
    stream.whole_ray(phase[14][0], [(phase[14][1], 2, False)])
    stream.sync()
    stream.gap(100)
    numbers = [stream.new_ray(phase[15 + k][0]) for k in range(4)]
    for k in range(3):
        stream.leaf(numbers[k], phase[15 + k][1], 4)
    stream.sync()
    stream.gap(20)
    stream.read(STATUS, 0x1F)
    stream.leaf(numbers[3], phase[18][1], 4)
    stream.gap(30)
    stream.pending(job=True)
    stream.mode(RES_ALWAYS)
    stream.sync()
    for k in range(4):
        stream.leaf(numbers[k], phase[15 + k][1] + 4, 4, last=True)
    stream.drain()
    del first

    # finished rays wait for the output buffer and leave in the order they finished
    more = fill_phase(stream, rng, 384, 12)
    for bits, block, records in more:
        stream.fill_indices(list(range(block, block + 16)), records)
    stream.sync()
    stream.drain()
    stream.mode(RES_HOLD)
    stream.whole_ray(more[0][0], [(more[0][1], 2, False)])
    stream.sync()
    stream.gap(100)
    for k in range(4):
        stream.whole_ray(more[1 + k][0], [(more[1 + k][1], 2, False)], order=1 + k)
        stream.sync()
        stream.gap(100)
    stream.mode(RES_ALWAYS)
    stream.drain()

    # the same with a lower context finishing last
    stream.mode(RES_HOLD)
    stream.whole_ray(more[5][0], [(more[5][1], 2, False)])
    stream.sync()
    stream.gap(100)
    late = stream.new_ray(more[6][0], order=7)
    stream.leaf(late, more[6][1], 2)
    stream.sync()
    stream.whole_ray(more[7][0], [(more[7][1], 2, False)], order=5)
    stream.sync()
    stream.gap(100)
    stream.whole_ray(more[8][0], [(more[8][1], 2, False)], order=6)
    stream.sync()
    stream.gap(100)
    stream.leaf(late, more[6][1] + 2, 2, last=True)
    stream.sync()
    stream.gap(100)
    stream.whole_ray(more[9][0], [(more[9][1], 2, False)], order=8)
    stream.sync()
    stream.gap(100)
    stream.mode(RES_ALWAYS)
    stream.drain()

    # tags of open rays with other ray fields, and reuse across the table
    stream.mode(RES_RANDOM | JOB_GAPS | POLL)
    tags = [0x0000, 0x3FFF, 0x2AAA, 0x1555]
    for round_number in range(3):
        numbers = [stream.new_ray(phase[19 + k][0], tag=tags[k]) for k in range(4)]
        for step in range(4):
            for k, number in enumerate(numbers):
                stream.leaf(number, phase[19 + k][1] + 4 * step, 4, last=step == 3)
    stream.regs()
    stream.finish()


def special_values():
    """FP32 patterns of interest."""
    return [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001,
            0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF,
            0x3F800000, 0xBF800000, 0x1F800000, 0x20000000, 0x5F800000]


def run_special():
    stream = Stream("special", 71)
    rng = stream.rng
    stream.mode(RES_RANDOM | POLL)
    specials = special_values()

    # hand-computed cases
    base = 0
    cases = [
        ((0, 0, 0), (1, 0, 0), 100.0, (-0.5, 0, 0), 1.0, 0.5),
        ((0, 0, 0), (1, 0, 0), 100.0, (0.5, 0, 0), 1.0, 1.5),
        ((0, 0, 0), (-1, 0, 0), 100.0, (0.5, 0, 0), 1.0, 0.5),
        ((0, 0, 0), (-1, 0, 0), 100.0, (-0.5, 0, 0), 1.0, 1.5),
        ((0, 0, 0), (0, 1, 0), 100.0, (0, 0, 0), 2.0, 2.0),
        ((0, 0, 0), (0, 0, 1), 100.0, (0, 0, 5), 1.0, 4.0),
        ((0, 0, 0), (0, 0, 1), 3.0, (0, 0, 5), 1.0, None),
        # r * r and b * b flush to zero, so disc = 0 and the ray grazes the centre
        ((0, 0, 0), (1, 0, 0), 100.0, (2e-20, 0, 0), 1e-20, 2e-20),
    ]

    # Origins a little above the underflow threshold, with a centre of zero. The
    # distance is the subtraction 0 - o exactly, so any error in a zero operand of
    # the adder shows in its last bits.
    tiny = 1.5 * 2.0 ** -115
    for axis in range(3):
        origin = [0.0, 0.0, 0.0]
        direction = [0, 0, 0]
        origin[axis] = -tiny
        direction[axis] = 1
        cases.append((tuple(origin), tuple(direction), 100.0, (0, 0, 0), 0.0, tiny))
    for k, (origin, direction, tmax, centre, radius, expect) in enumerate(cases):
        ray = arith.ray_bits(origin, direction, tmax)
        record = arith.record_bits(centre, radius)
        hit, dist = arith.sphere_test(ray, record)
        if (expect is None and hit) or (expect is not None and (not hit or dist != arith.f2b(expect))):
            raise ValueError(f"hand-computed case {k} disagrees with the model: {hit} {dist:#x}")
        stream.fill_indices([base + 2 * k], [record])

    # swept cases: the worked example, a square that overflows to +inf, and a tiny origin
    swept_cases = [
        ((5, 0, 0), (1, 0, 0), 100.0, (0, 0, 0), 1.0, (10, 0, 0), 1.0, 6.0),
        # m2 * m2 overflows, so d2 = +inf and g = 0 / +inf = 0, and the exit far1 = m2 + 1 rounds to m2
        ((0, 0, 0), (1, 0, 0), INF, (0, 0, 0), 1.0, (2e19, 0, 0), 1.0, 2e19),
        ((0, -tiny, 0), (0, 1, 0), 100.0, (0, 0, 0), 0.0, (0, 0, 0), 0.0, tiny),
    ]
    for k, (origin, direction, tmax, c0, r0, c1, r1, expect) in enumerate(swept_cases):
        ends = (arith.record_bits(c0, r0), arith.record_bits(c1, r1))
        hit, dist = arith.swept_test(arith.ray_bits(origin, direction, tmax), *ends)
        if not hit or dist != arith.f2b(expect):
            raise ValueError(f"hand-computed swept case {k} disagrees with the model: {hit} {dist:#x}")
        stream.fill_indices([40 + 2 * k, 41 + 2 * k], list(ends))
    stream.sync()
    for k, (origin, direction, tmax, _, _, _) in enumerate(cases):
        stream.whole_ray(arith.ray_bits(origin, direction, tmax), [(base + 2 * k, 1, False)])
    for k, (origin, direction, tmax, *_) in enumerate(swept_cases):
        stream.whole_ray(arith.ray_bits(origin, direction, tmax), [(40 + 2 * k, 2, True)])
    stream.drain()

    # special values in records
    block = 64
    origin = np.zeros(3)
    direction = unit([1.0, 0.5, 0.25])
    ray = arith.ray_bits(origin, direction, 1e30)
    records = []
    for k in range(256):
        centre = list(hit_sphere(origin, direction, 10.0, 2.0, 0.5, perpendicular(direction, rng)))
        field = k % 4
        centre[field] = specials[(k // 4) % len(specials)]
        if k % 7 == 0:
            centre[(field + 1) % 4] = specials[(k // 3) % len(specials)]
        records.append(tuple(centre))
    stream.fill_indices(list(range(block, block + 256)), records)
    stream.sync()
    for j in range(16):
        stream.whole_ray(ray, [(block + 16 * j, 16, j % 4 == 3)])

    # special values in rays
    normal = fill_phase(stream, rng, 512, 4)
    for bits, first, recs in normal:
        stream.fill_indices(list(range(first, first + 16)), recs)
    stream.sync()
    for k in range(48):
        bits, first, _ = normal[k % 4]
        fields = list(bits)
        fields[k % 7] = specials[k % len(specials)]
        if k % 5 == 0:
            fields[(k + 3) % 7] = specials[(k * 3) % len(specials)]
        stream.whole_ray(fields, [(first, 16, k % 6 == 5)])

    # rays from inside spheres and swept spheres, both signs of b
    inside = []
    for k in range(16):
        origin = rng.uniform(-5, 5, size=3)
        direction = unit(rng.normal(size=3))
        shift = rng.uniform(-0.9, 0.9)
        centre = origin + shift * direction + rng.uniform(0, 0.3) * perpendicular(direction, rng)
        sphere = arith.record_bits(centre, 1.0)
        ends = capsule(stream, origin, direction, inside=True)
        first = 1024 + 4 * k
        stream.fill_indices([first, first + 1, first + 2, first + 3], [sphere, stream.random_sphere(), *ends])
        inside.append((arith.ray_bits(origin, direction, 1e30), first))
    stream.sync()
    for bits, first in inside:
        stream.whole_ray(bits, [(first, 2, False), (first + 2, 2, True)])

    # Zero and nonzero roots back to back in every slice. A ray along x that grazes
    # a sphere of radius 1 one unit off its axis gives disc = 0 exactly, and a
    # capsule along the ray gives p = 0 and the quotient al = 0 / 0 taken as +0
    # next to disc0 = disc1 = 1.
    along_x = arith.ray_bits((0.0, 0.0, 0.0), (1.0, 0.0, 0.0), 1e30)
    for k in range(16):
        pair = 800 + k
        tangent = arith.record_bits((4.0 + k % 8, 1.0, 0.0), 1.0)
        crossed = arith.record_bits((6.0 + k % 8, 0.5, 0.0), 1.0)
        ends = (crossed, tangent) if k < 8 else (tangent, crossed)
        if arith.sphere_trace(along_x, tangent)["disc"] != 0:
            raise ValueError("the grazing sphere does not give a zero discriminant")
        stream.fill(pair, *ends)
    for k in range(16):
        pair = 816 + k
        length = 10.0 + k % 8
        start = 5.0 if k < 8 else -5.0
        ends = (arith.record_bits((0.0, 0.0, 0.0), 1.0), arith.record_bits((length, 0.0, 0.0), 1.0))
        trace = arith.swept_trace(arith.ray_bits((start, 0.0, 0.0), (1.0, 0.0, 0.0), 1e30), *ends)
        if (trace["p"], trace["al"], trace["disc0"], trace["disc1"]) != (0, 0, 0x3F800000, 0x3F800000):
            raise ValueError("the capsule along the ray does not give p = 0, al = +0 and disc0 = disc1 = 1")
        stream.fill(pair, *ends)
    stream.sync()
    for k in range(16):
        stream.whole_ray(along_x, [(2 * (800 + k), 2, False)])
    for k in range(16):
        start = 5.0 if k < 8 else -5.0
        stream.whole_ray(arith.ray_bits((start, 0.0, 0.0), (1.0, 0.0, 0.0), 1e30), [(2 * (816 + k), 2, True)])

    # End 1 of radius 2e19 in every slice. r1 * r1 overflows, so s1 = +inf and cap 1
    # runs from -inf to +inf around a finite cap 0. The exit at +inf is a hit only
    # for tmax = +inf, and the cap 0 exit must never stand in for it.
    overflow_rays = [arith.ray_bits((0.0, 0.0, 0.0), (1.0, 0.0, 0.0), tmax) for tmax in (INF, 1e30)]
    for k in range(8):
        ends = (arith.record_bits((4.0 + k, 0.5, 0.0), 1.0), arith.record_bits((7.0 + k, 8.0, 2.0), 2e19))
        trace = arith.swept_trace(overflow_rays[0], *ends)
        if (trace["near1"], trace["far1"]) != (0xFF800000, 0x7F800000) or not 0 < trace["s0"] < 0x7F800000:
            raise ValueError("end 1 does not give infinite cap 1 roots next to a finite cap 0")
        if [arith.swept_test(bits, *ends) for bits in overflow_rays] != [(True, 0x7F800000), (False, 0)]:
            raise ValueError("the overflowing end 1 does not give a hit at +inf and a miss below it")
        stream.fill(160 + k, *ends)
    stream.sync()
    for bits in overflow_rays:
        stream.whole_ray(bits, [(320, 16, True)])

    # The cases below come after the earlier ones, so that those keep their values.

    # Swept pairs that the ray passes by, with tmax = +inf, in every slice. Until here,
    # every swept test of the bench with tmax = +inf hits. A test without a valid
    # candidate must stay a miss however far tmax reaches.
    block = 2048
    passing = []
    for k in range(2):
        origin = rng.uniform(-3, 3, size=3)
        direction = unit(rng.normal(size=3))
        ends = []
        for pair in range(8):
            side = perpendicular(direction, rng)
            across = unit(np.cross(direction, side))
            middle = origin + rng.uniform(5.0, 30.0) * direction + rng.uniform(5.0, 8.0) * side
            length = rng.uniform(0.0, 8.0)
            axis = unit(rng.uniform(-1, 1) * direction + across) if pair % 2 else across
            r0, r1 = rng.uniform(0.5, 2.0, size=2)
            ends += [arith.record_bits(middle - 0.5 * length * axis, r0),
                     arith.record_bits(middle + 0.5 * length * axis, r1)]
        bits = arith.ray_bits(origin, direction, INF)
        if any(arith.swept_test(bits, ends[2 * j], ends[2 * j + 1])[0] for j in range(8)):
            raise ValueError("a swept pair beside the ray is hit")
        stream.fill_indices(list(range(block + 16 * k, block + 16 * k + 16)), ends)
        passing.append((bits, block + 16 * k))
    stream.sync()
    for bits, first in passing:
        stream.whole_ray(bits, [(first, 16, True)])

    # special values in swept pairs: one field of a crossed capsule in each pair, and a
    # second field in every third pair, against rays with tmax = +inf and 1e30
    block = 2080
    origin = np.zeros(3)
    direction = unit([0.25, 1.0, -0.5])
    swept_rays = [arith.ray_bits(origin, direction, tmax) for tmax in (INF, 1e30)]
    records = []
    for k in range(8 * len(specials)):
        even, odd = (list(end) for end in capsule(stream, origin, direction, inside=False))
        ends = even + odd
        field = k % 8
        ends[field] = specials[(k // 8) % len(specials)]
        if k % 3 == 0:
            ends[(field + 1 + (k // 24) % 7) % 8] = specials[(5 * k + 2) % len(specials)]
        records += [tuple(ends[:4]), tuple(ends[4:])]
    stream.fill_indices(list(range(block, block + len(records))), records)
    stream.sync()
    for bits in swept_rays:
        for j in range(len(records) // 16):
            stream.whole_ray(bits, [(block + 16 * j, 16, True)])

    # special values in rays against swept leaves
    block = 2384
    normal = []
    for k in range(4):
        origin = rng.uniform(-3, 3, size=3)
        direction = unit(rng.normal(size=3))
        ends = []
        for pair in range(8):
            ends += list(capsule(stream, origin, direction, inside=pair % 4 == 0))
        normal.append((arith.ray_bits(origin, direction, INF if k % 2 else 1e30), block + 16 * k))
        stream.fill_indices(list(range(block + 16 * k, block + 16 * k + 16)), ends)
    stream.sync()
    for k in range(48):
        bits, first = normal[k % 4]
        fields = list(bits)
        fields[k % 7] = specials[(k + 2) % len(specials)]
        if k % 5 == 0:
            fields[(k + 3) % 7] = specials[(k * 3 + 1) % len(specials)]
        stream.whole_ray(fields, [(first, 16, True)])

    # End 0 whose radius squares to +inf, next to an axis across the ray so long that
    # q = l0 . ap overflows while hh stays finite, in every slice. al = inf / inf is taken
    # as +0, so aq = +0 * inf is NaN, and disc0 = +inf - NaN is NaN: cap 0 is not valid.
    # Cap 1 and the body are NaN as well, so the pair is a miss, also for tmax = +inf.
    block = 2448
    big_radii = [0x5F800000, 0xDF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000,
                 arith.f2b(2e19), arith.f2b(-1e30)]
    along_x = [arith.ray_bits((0.0, 0.0, 0.0), (1.0, 0.0, 0.0), tmax) for tmax in (INF, 1e30)]
    for k in range(8):
        c0 = (6.0 + k, 2.0 + k % 3, 0.5)
        c1 = (9.0 + k, 3e38 if k % 2 else -3e38, -1.0)
        ends = (arith.record_bits(c0, 1.0)[:3] + (big_radii[k],), arith.record_bits(c1, 1.0))
        trace = arith.swept_trace(along_x[0], *ends)
        if abs(arith.b2f(trace["q"])) != INF or not np.isfinite(arith.b2f(trace["hh"])) \
                or (trace["r0sq"], trace["disc0h"]) != (0x7F800000, 0x7F800000) or trace["al"] != 0:
            raise ValueError("end 0 does not give q = inf, al = +0 and disc0h = +inf with a finite hh")
        if [arith.swept_test(bits, *ends) for bits in along_x] != [(False, 0), (False, 0)]:
            raise ValueError("the pair with an infinite disc0h is not a miss")
        stream.fill(block // 2 + k, *ends)
    stream.sync()
    for bits in along_x:
        stream.whole_ray(bits, [(block, 16, True)])
    stream.regs()
    stream.finish()


def run_errors():
    stream = Stream("errors", 81)
    rng = stream.rng
    stream.mode(RES_RANDOM | POLL)
    rays = fill_phase(stream, rng, 0, 8)
    for bits, first, records in rays:
        stream.fill_indices(list(range(first, first + 16)), records)
    tail = fill_phase(stream, rng, 4080, 1)[0]
    stream.fill_indices(list(range(4080, 4096)), tail[2][:16])
    stream.sync()

    # a malformed swept job as the last leaf
    stream.whole_ray(rays[0][0], [(0, 16, False), (5, 6, True)])
    stream.drain()
    stream.read(ERROR, 0x1)
    stream.write(ERROR, 0x2)
    stream.read(ERROR, 0x1)
    stream.write(ERROR, 0x1)
    stream.read(ERROR, 0x0)

    # an odd count
    stream.whole_ray(rays[1][0], [(16, 5, True)])
    stream.drain()
    stream.read(ERROR, 0x1)

    # index wrap past 4095
    stream.whole_ray(tail[0], [(4090, 16, False)])
    stream.drain()
    stream.read(ERROR, 0x3)
    stream.write(ERROR, 0x0)
    stream.read(ERROR, 0x3)
    stream.write(ERROR, 0x1)
    stream.read(ERROR, 0x2)
    stream.write(ERROR, 0xFFFFFFFF)
    stream.read(ERROR, 0x0)

    # wrap and malformed in one swept job, and a swept wrap alone
    stream.whole_ray(tail[0], [(4093, 5, True)])
    stream.drain()
    stream.read(ERROR, 0x3)
    stream.write(ERROR, 0x3)
    stream.whole_ray(tail[0], [(4092, 4, True)])
    stream.drain()
    stream.read(ERROR, 0x0)
    stream.whole_ray(tail[0], [(4094, 4, True), (4095, 1, False)])
    stream.drain()
    stream.read(ERROR, 0x2)
    stream.write(ERROR, 0x2)

    # overflow and a sticky bit through later traffic
    crowd = arith.ray_bits(rng.uniform(-3, 3, size=3), unit(rng.normal(size=3)), 1e30)
    stream.fill_indices(list(range(256, 272)), all_hit_records(stream, crowd, 16, ties=True))
    stream.sync()
    stream.whole_ray(crowd, [(256, 16, False), (258, 9, False)], tag=0x2001)
    stream.whole_ray(rays[2][0], [(32, 16, False)] + [(0, 16, False)] * 3, tag=0x2003)
    stream.whole_ray(rays[3][0], [(48, 16, True), (49, 2, True)], tag=0x2002)
    for k in range(4, 8):
        stream.whole_ray(rays[k][0], [(16 * k, 16, False)])
    stream.drain()
    stream.read(ERROR, 0x1)
    stream.regs()
    stream.write(ERROR, 0x3)
    stream.read(ERROR, 0x0)
    stream.finish()


def run_registers():
    stream = Stream("registers", 91)
    rng = stream.rng
    stream.mode(RES_ALWAYS)

    # values after reset
    stream.read(ID, 0x52535501)
    stream.read(CONFIG, 0x00008480, mask=0xFFFFFFF0)
    stream.read(CONTROL, 0x7)
    stream.read(STATUS, 0x40)
    for address in (ERROR, JOBS, TESTS, HITS, LISTS):
        stream.read(address, 0)
    for address in (0x24, 0x28, 0x30, 0x40, 0x80, 0xFC, 0x01, 0x02, 0x03, 0x05, 0x06, 0x09, 0x0A, 0x0B,
                    0x0D, 0x11, 0x15, 0x1A, 0x21, 0x23, 0x7F, 0xFF):
        stream.read(address, 0)

    # CONTROL bits
    for value, readback in ((0x0, 0x0), (0xFFFFFFFF, 0x7), (0x5, 0x5), (0xFFFFFFF8, 0x0), (0x2, 0x2), (0x7, 0x7)):
        stream.write(CONTROL, value)
        stream.read(CONTROL, readback)
    for address in (0x09, 0x0A, 0x0B, STATUS, 0x24, 0xFC):
        stream.write(address, 0)
    stream.read(CONTROL, 0x7)

    # traffic, then read-only registers keep their values
    rays = fill_phase(stream, rng, 0, 16)
    for bits, first, records in rays:
        stream.fill_indices(list(range(first, first + 16)), records)
    stream.sync()
    for bits, first, _ in rays[:6]:
        stream.whole_ray(bits, [(first, 16, False), (first + 4, 4, False)])
    stream.whole_ray(rays[6][0], [(101, 4, True)])
    stream.regs()
    counters = stream.model.counters()
    for address in (ID, CONFIG, STATUS, JOBS, TESTS, HITS, LISTS):
        stream.write(address, 0xFFFFFFFF)
        stream.write(address, 0)
    stream.read(ID, 0x52535501)
    stream.read(CONFIG, 0x00008480, mask=0xFFFFFFF0)
    stream.read(STATUS, 0x40)
    stream.read(JOBS, counters["JOBS"])
    stream.read(TESTS, counters["TESTS"])
    stream.read(HITS, counters["HITS"])
    stream.read(LISTS, counters["LISTS"])
    stream.read(ERROR, 0x1)
    stream.write(ERROR, 0x1)

    # job_enable holds jobs back
    stream.write(CONTROL, 0x6)
    number = stream.whole_ray(rays[7][0], [(rays[7][1], 16, False)])
    stream.gap(60)
    stream.pending(job=True)
    stream.read(JOBS, counters["JOBS"])
    stream.write(CONTROL, 0x7)
    stream.sync()
    stream.drain()

    # job_enable falls while rays run; their lists still leave
    stream.mode(RES_RANDOM | POLL)
    for bits, first, _ in rays[8:12]:
        stream.whole_ray(bits, [(first, 16, False), (first, 8, False), (first + 8, 8, False)])
    stream.gap(10)
    stream.write(CONTROL, 0x6)
    stream.gap(200)
    stream.write(CONTROL, 0x7)
    stream.drain()

    # fill_enable holds fills back
    stream.mode(RES_ALWAYS)
    stream.write(CONTROL, 0x5)
    origin = np.zeros(3)
    direction = unit([0.0, 0.0, 1.0])
    side = perpendicular(direction, rng)
    stream.fill(1500, hit_sphere(origin, direction, 4.0, 1.0, 0.0, side), hit_sphere(origin, direction, 6.0, 1.0, 0.0, side))
    stream.gap(60)
    stream.pending(fill=True)
    stream.write(CONTROL, 0x7)
    stream.sync()
    stream.whole_ray(arith.ray_bits(origin, direction, 1e30), [(3000, 2, False)])
    stream.drain()

    # clock gates held open by CONTROL[2] = 0
    stream.write(CONTROL, 0x3)
    stream.read(CONTROL, 0x3)
    stream.mode(RES_RANDOM | JOB_GAPS | POLL)
    for bits, first, _ in rays[12:16]:
        stream.whole_ray(bits, [(first, 16, False), (first + 2, 12, True)])
    stream.drain()
    stream.write(CONTROL, 0x7)
    for bits, first, _ in rays[:4]:
        stream.whole_ray(bits, [(first, 16, False)])
    stream.regs()
    stream.finish()


def reset_phase(stream, rng, base, rays):
    """Fresh records and rays around them; returns the ray descriptions."""
    built = fill_phase(stream, rng, base, rays)
    for bits, first, records in built:
        stream.fill_indices(list(range(first, first + 16)), records)
    return built


def traffic(stream, built, leaves):
    for bits, first, _ in built:
        stream.whole_ray(bits, [(first + (3 * j) % 8, 16 - (3 * j) % 8, j % 5 == 4) for j in range(leaves)])


def run_resets():
    stream = Stream("resets", 101)
    rng = stream.rng
    stream.mode(RES_RANDOM | POLL)

    # core reset alone in mid-traffic, at a job, a result and a fill beat
    for number, (flag, base) in enumerate(((AT_JOB, 0), (AT_RESULT, 512), (AT_FILL, 1024), (0, 1536))):
        built = reset_phase(stream, rng, base, 12)
        stream.sync()
        if flag == AT_FILL:
            traffic(stream, built[:6], 4)
            more = fill_phase(stream, rng, base + 256, 12)
            for bits, first, records in more:
                stream.fill_indices(list(range(first, first + 16)), records)
        else:
            traffic(stream, built, 4)
        stream.whole_ray(built[0][0], [(built[0][1], 4, True), (built[0][1] + 1, 5, True)])
        if flag == AT_FILL:
            stream.core_reset_on(after=2, spread=30, flags=flag)
        else:
            stream.core_reset_on(after=20 + 40 * number, spread=120, flags=flag)

        # register port during the core reset
        stream.gap(28)
        for address in (JOBS, TESTS, HITS, LISTS, ERROR):
            stream.read(address, 0)
        stream.read(STATUS, 0x20)
        stream.write(ERROR, 0x3)
        stream.read(ID, 0x52535501)
        stream.read(CONTROL, 0x7)

        # first accesses, presented before the release
        first_pair = (base + 300) // 2
        origin = np.zeros(3)
        direction = unit([1.0, -0.5, 0.3])
        side = perpendicular(direction, rng)
        even = hit_sphere(origin, direction, 7.0, 1.0, 0.2, side)
        odd = hit_sphere(origin, direction, 5.0, 1.0, 0.1, side)
        sequence = stream.fill_count
        stream.fill(first_pair, even, odd)
        ray = stream.new_ray(arith.ray_bits(origin, direction, 1e30))
        stream.leaf(ray, 2 * first_pair, 2, last=True, race=(sequence, first_pair, None, None))
        stream.core_reset_off(extra=number, read_after=True)
        stream.sync()
        stream.drain()

        # the beat taken as the ports opened must be in the banks
        stream.whole_ray(arith.ray_bits(origin, direction, 1e30), [(2 * first_pair, 2, False)])
        stream.drain()

        # refilled records after the reset
        built = reset_phase(stream, rng, (base + 256) % 4096, 8)
        stream.sync()
        traffic(stream, built, 3)
        stream.regs()

    # register-port reset alone in mid-traffic, with clock gates open and an ERROR bit set
    stream.write(CONTROL, 0x3)
    built = reset_phase(stream, rng, 2048, 16)
    stream.sync()
    stream.whole_ray(built[0][0], [(built[0][1], 5, True)])
    traffic(stream, built[1:], 4)
    stream.cfg_reset_on(after=30, spread=100, flags=AT_ACK)
    stream.cfg_reset_off(read_after=True)
    stream.read(CONTROL, 0x7)
    traffic(stream, built[:6], 2)
    stream.regs()
    stream.read(ERROR, 0x1)

    # both together in mid-traffic
    built = reset_phase(stream, rng, 3072, 12)
    stream.sync()
    traffic(stream, built, 4)
    stream.write(CONTROL, 0x5)
    stream.core_reset_on(after=60, spread=100)
    stream.cfg_reset_on()
    stream.core_reset_off()
    stream.cfg_reset_off(read_after=True)
    stream.read(CONTROL, 0x7)
    stream.read(STATUS, 0x40)
    built = reset_phase(stream, rng, 3584, 8)
    stream.sync()
    traffic(stream, built, 3)
    stream.regs()
    stream.finish()


def run_reset_length():
    stream = Stream("reset_length", 111)
    rng = stream.rng
    stream.mode(RES_RANDOM | JOB_GAPS | POLL)

    # minimum length from a random state: core alone, cfg alone, both
    for number, which in enumerate(("core", "cfg", "both", "core", "both")):
        built = reset_phase(stream, rng, 512 * number, 10)
        stream.sync()
        traffic(stream, built, 3)
        if which in ("core", "both"):
            stream.core_reset_on(after=10 + 37 * number, spread=150)
        if which in ("cfg", "both"):
            stream.cfg_reset_on(after=0 if which == "both" else 10 + 37 * number, spread=0 if which == "both" else 150)
        if which in ("core", "both"):
            # a fill beat offered through the release, read back afterwards
            origin = rng.uniform(-3, 3, size=3)
            direction = unit(rng.normal(size=3))
            side = perpendicular(direction, rng)
            pair = 8 * (150 + number) + number
            stream.fill(pair, hit_sphere(origin, direction, 5.0, 1.0, 0.2, side),
                        hit_sphere(origin, direction, 7.0, 1.0, 0.4, side))
            stream.core_reset_off()
            stream.sync()
            stream.whole_ray(arith.ray_bits(origin, direction, 1e30), [(2 * pair, 2, False)])
        if which in ("cfg", "both"):
            stream.cfg_reset_off(read_after=True)
        stream.drain()
        stream.gap(100)
        stream.read(STATUS, 0x40)
        if which == "cfg":
            stream.regs()
        built = reset_phase(stream, rng, 512 * number + 256, 6)
        stream.sync()
        traffic(stream, built, 2)
        stream.regs()

    # a core reset in each cycle of a JOBS read
    stream.mode(RES_ALWAYS)
    origin = np.zeros(3)
    direction = unit([0.2, 0.3, 1.0])
    side = perpendicular(direction, rng)
    bits = arith.ray_bits(origin, direction, 1e30)
    for offset in range(44):
        pair = 1900 + offset
        stream.fill(pair, hit_sphere(origin, direction, 3.0 + 0.1 * offset, 1.0, 0.2, side),
                    hit_sphere(origin, direction, 9.0, 1.0, 3.0 * (offset % 2), side))
        stream.sync()
        stream.whole_ray(bits, [(2 * pair, 2, False)])
        stream.drain(status=False)
        stream.emit(READ_CORE_RESET, data=stream.model.counters()["JOBS"], a=JOBS, ray=offset)
        stream.model.core_reset()
        stream.defined[:] = False
        stream.read(JOBS, 0)

    # a register-port reset in each cycle of a JOBS read
    pairs = []
    for k in range(3):
        pair = 2000 + k
        stream.fill(pair, hit_sphere(origin, direction, 4.0, 1.0, 0.2, side), hit_sphere(origin, direction, 6.0, 1.0, 0.2, side))
        pairs.append(pair)
    stream.sync()
    for pair in pairs:
        stream.whole_ray(bits, [(2 * pair, 2, False)])
    stream.drain()
    for offset in range(12):
        stream.emit(READ_CFG_RESET, a=JOBS, ray=offset)
        stream.read(JOBS, stream.model.counters()["JOBS"])
    stream.regs()
    stream.finish()


RUNS = {
    "workload": run_workload,
    "round_robin": run_round_robin,
    "swept": run_swept,
    "all_hit": run_all_hit,
    "same_list": run_same_list,
    "fill": run_fill,
    "tags": run_tags,
    "special": run_special,
    "errors": run_errors,
    "registers": run_registers,
    "resets": run_resets,
    "reset_length": run_reset_length,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to generate (default: all)")
    args = parser.parse_args()
    for name in args.runs or RUNS:
        RUNS[name]()


if __name__ == "__main__":
    main()
