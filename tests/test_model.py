"""Reference model unit tests."""

import math

import pytest

from model import rsu_arith as arith
from model.rsu_arith import (
    f2b, pack_fill, pack_job, ray_bits, record_bits, sphere_test, sphere_trace,
    swept_test, swept_trace,
)
from model.rsu_model import (
    ClearError, CoreReset, Drain, Fill, Job, RsuModel, StreamError, config_value,
    run_stream,
)

# FP32 patterns
NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

AXIS_X = ray_bits((0, 0, 0), (1, 0, 0), 100)
MISS_RECORD = record_bits((5, 3, 0), 1)


def on_axis(distance):
    """Unit sphere on +x whose near face lies at the given distance."""
    return record_bits((distance + 1, 0, 0), 1)


def fills(records):
    """Fill beats for {index: record}, pairs padded with a missing record."""
    pairs = {}
    for index, rec in records.items():
        pairs.setdefault(index >> 1, [MISS_RECORD, MISS_RECORD])[index & 1] = rec
    return [Fill(*pack_fill(pair, even, odd)) for pair, (even, odd) in sorted(pairs.items())]


# Bit patterns

def test_float_patterns():
    assert f2b(1.0) == 0x3F800000
    assert f2b(-2.0) == 0xC0000000
    assert f2b(6.0) == 0x40C00000
    assert arith.b2f(0x41800000) == 16.0


def test_flush_rules():
    # (1 - 2^-24) * 2^-126 rounds up to 2^-126, which is normal and kept
    below_one = arith.bits_to_f32(0x3F7FFFFF)
    smallest = arith.bits_to_f32(0x00800000)
    assert int(arith.f32_to_bits(arith.mul(below_one, smallest))) == 0x00800000

    # 0.5 * 2^-126 is subnormal and becomes a zero of its sign
    half = arith.bits_to_f32(0x3F000000)
    assert int(arith.f32_to_bits(arith.mul(half, smallest))) == 0x00000000
    assert int(arith.f32_to_bits(arith.mul(-half, smallest))) == 0x80000000


# Sphere test

def test_sphere_outside():
    # b = 20, ll = 25, disc = 169 - 25 = 144, c = 400 - 144 = 256, q = 32, t2 = 8
    assert sphere_test(AXIS_X, record_bits((20, 3, 4), 13)) == (True, 0x41000000)


def test_sphere_outside_negative_direction():
    # b = 20, l = 0, disc = 16, c = 384, q = 24, t2 = 16
    ray = ray_bits((1, 2, 30), (0, 0, -1), 100)
    assert sphere_test(ray, record_bits((1, 2, 10), 4)) == (True, 0x41800000)


def test_sphere_rounding():
    # disc = 3, sq = RN(sqrt 3) = 0x3FDDB3D7, q = RN(5 + sq) = 0x40D76CF6,
    # t2 = RN(22 / q) = 0x40512614 (exact rationals rounded to nearest even)
    trace = sphere_trace(AXIS_X, record_bits((5, 1, 0), 2))
    assert trace["sq"] == 0x3FDDB3D7
    assert trace["q"] == 0x40D76CF6
    assert sphere_test(AXIS_X, record_bits((5, 1, 0), 2)) == (True, 0x40512614)


def test_sphere_inside_negative_b():
    # b = -0.5, disc = 1, c = -0.75, q = -1.5, t2 = 0.5, exit 0.5
    assert sphere_test(AXIS_X, record_bits((-0.5, 0, 0), 1)) == (True, 0x3F000000)


def test_sphere_inside_positive_b():
    # b = 0.5, disc = 1, c = -0.75, q = 1.5, t2 = -0.5, exit 1.5
    assert sphere_test(AXIS_X, record_bits((0.5, 0, 0), 1)) == (True, 0x3FC00000)


def test_sphere_miss():
    # ll = 4 > rr = 1
    assert sphere_test(AXIS_X, record_bits((5, 2, 0), 1)) == (False, 0)


def test_sphere_beyond_tmax():
    # distance 8 against tmax 7.5, then tmax 8 (dist <= tmax holds)
    short = ray_bits((0, 0, 0), (1, 0, 0), 7.5)
    exact = ray_bits((0, 0, 0), (1, 0, 0), 8)
    assert sphere_test(short, record_bits((20, 3, 4), 13)) == (False, 0)
    assert sphere_test(exact, record_bits((20, 3, 4), 13)) == (True, 0x41000000)


def test_sphere_tangent():
    # ll = 1 = rr, disc = 0, q = 5, t2 = 25 / 5 = 5
    assert sphere_test(AXIS_X, record_bits((5, 1, 0), 1)) == (True, 0x40A00000)


def test_sphere_squares_flush():
    # centre x 2e-20 = 0x1EBCE508, radius 1e-20: rr and bb are subnormal and
    # flush, so disc = 0 (tangent), c = 0, q = b, t2 = 0, exit at b = centre x
    rec = (0x1EBCE508, 0, 0, f2b(1e-20))
    trace = sphere_trace(AXIS_X, rec)
    assert trace["rr"] == 0x00000000
    assert trace["bb"] == 0x00000000
    assert trace["disc"] == 0x00000000
    assert sphere_test(AXIS_X, rec) == (True, 0x1EBCE508)

    # seen across, the same sphere misses (q = 0, t2 = 0 / 0)
    across = ray_bits((0, 0, 0), (0, 1, 0), 100)
    assert sphere_test(across, rec) == (False, 0)


def test_sphere_subnormal_operand():
    # origin x -2^-127 (0x80400000) flushes to -0, so f = 2^-126 rather than
    # 1.5 * 2^-126, radius 2^-100 squares to zero, exit at 2^-126
    ray = (0x80400000, 0, 0, 0x3F800000, 0, 0, 0x3F800000)
    rec = (0x00800000, 0, 0, 0x0D800000)
    assert sphere_test(ray, rec) == (True, 0x00800000)


def test_sphere_nan_and_infinity():
    hit_record = on_axis(4)
    assert sphere_test(AXIS_X, (NAN, 0, 0, f2b(1))) == (False, 0)
    assert sphere_test(AXIS_X, (f2b(5), 0, 0, NAN)) == (False, 0)
    assert sphere_test((NEG_INF, 0, 0, f2b(1), 0, 0, f2b(100)), hit_record) == (False, 0)
    assert sphere_test((0, 0, 0, NAN, 0, 0, f2b(100)), hit_record) == (False, 0)
    assert sphere_test((0, 0, 0, POS_INF, 0, 0, f2b(100)), hit_record) == (False, 0)
    assert sphere_test((0, 0, 0, f2b(1), 0, 0, NAN), hit_record) == (False, 0)

    # infinite radius: q = inf is the only candidate and fails dist <= tmax
    assert sphere_test(AXIS_X, (f2b(5), 0, 0, POS_INF)) == (False, 0)

    # tmax = +inf is an ordinary IEEE compare
    assert sphere_test((0, 0, 0, f2b(1), 0, 0, POS_INF), hit_record) == (True, 0x40800000)


# Swept test

CAPSULE = (record_bits((0, 0, 0), 1), record_bits((10, 0, 0), 1))


def test_swept_worked_example():
    # l0 = 0 and ap = 0, so p = q = 0, al = 0 / 0 taken as +0, hh = 0,
    # disc0 = disc1 = 1, rd = 0, k2 = +0, d2 = 100, dl = 0 - 0 = 0, rt = 0 * 10,
    # mb = 10 * 0 = 0, qb = -0 + -0 = -0, cb = -0 + -100 = -100,
    # y_q = -0 / +0 = NaN, y_c = -100 / -0 = +inf, u_c = 0 - inf = -inf,
    # caps -1, +1, 9, 11, t_in = -5 + -1 = -6, t_out = -5 + 11 = 6
    ray = ray_bits((5, 0, 0), (1, 0, 0), 100)
    trace = swept_trace(ray, *CAPSULE)
    assert trace["b0"] == 0xC0A00000
    assert trace["p"] == 0x00000000
    assert trace["al"] == 0x00000000
    assert trace["hh"] == 0x00000000
    assert trace["k2"] == 0x00000000
    assert trace["d2"] == 0x42C80000
    assert trace["dl"] == 0x00000000
    assert trace["qb"] == 0x80000000
    assert trace["cb"] == 0xC2C80000
    assert math.isnan(arith.b2f(trace["y_q"]))
    assert trace["y_c"] == 0x7F800000
    assert trace["u_c"] == 0xFF800000
    assert trace["near1"] == 0x41100000
    assert trace["far1"] == 0x41300000
    assert trace["t_in"] == 0xC0C00000
    assert swept_test(ray, *CAPSULE) == (True, 0x40C00000)


def test_swept_body_from_outside():
    # b0 = 5, l0 = (-5,0,0), m2 = 0, ap = (10,0,0), p = 100, q = -50, al = -0.5,
    # n = l0 - (-5,0,0) = 0, hh = 0, aq = 25, disc0 = 1 - 25 = -24,
    # x1 = -0.5 * 50 = -25, ll1 = 25, disc1 = -24, rdsq = r0rd = 0, k2 = 100,
    # bb = -50, rn = 1, dl = 100 * 1 - 100 * 0 = 100, d2 = 100, rt = 10 * 10,
    # mb = 0 * -50 = -0, qb = +0 + 100 = 100, md = -0, cb = -100 + +0 = -100,
    # y_q = 1, y_c = -1, u_q = u_c = -50 in (-100, 0), t_in = 5 + -1 = 4
    ray = ray_bits((5, -5, 0), (0, 1, 0), 100)
    trace = swept_trace(ray, *CAPSULE)
    assert trace["q"] == 0xC2480000
    assert trace["al"] == 0xBF000000
    assert trace["hh"] == 0x00000000
    assert trace["disc0"] == 0xC1C00000
    assert trace["k2"] == 0x42C80000
    assert trace["rt"] == 0x42C80000
    assert trace["qb"] == 0x42C80000
    assert trace["cb"] == 0xC2C80000
    assert trace["y_q"] == 0x3F800000
    assert trace["y_c"] == 0xBF800000
    assert trace["u_q"] == 0xC2480000
    assert trace["u_c"] == 0xC2480000
    assert swept_test(ray, *CAPSULE) == (True, 0x40800000)


def test_swept_cap1_only():
    # radius 5 capsule, ray across x = 13: b0 = 20, l0 = (-13,0,0), p = 100,
    # q = -130, al = RN(-1.3) = 0xBFA66666, al * 10 is a tie that rounds to
    # -13, so n = 0 and hh = 0; aq = RN(al * -130) = 169, disc0 = 25 - 169 < 0,
    # qp = -30, x1 = RN(al * -30) = 39, y1 = 9, disc1 = 25 - 9 = 16,
    # near1 = -4, far1 = 4; k2 = 100, bb = -130, rn = 5, dl = 2500, d2 = 100,
    # rt = 50 * 10 = 500, qb = 500, cb = -2500, y_q = 5, y_c = -5, and u_q = u_c = -130
    # lies past -d2, so both body roots are invalid; t_in = 20 - 4 = 16
    ray = ray_bits((13, -20, 0), (0, 1, 0), 100)
    ends = (record_bits((0, 0, 0), 5), record_bits((10, 0, 0), 5))
    trace = swept_trace(ray, *ends)
    assert trace["al"] == 0xBFA66666
    assert trace["hh"] == 0x00000000
    assert trace["aq"] == 0x43290000
    assert trace["x1"] == 0x421C0000
    assert trace["disc1"] == 0x41800000
    assert trace["near1"] == 0xC0800000
    assert trace["far1"] == 0x40800000
    assert trace["rt"] == 0x43FA0000
    assert trace["y_q"] == 0x40A00000
    assert trace["y_c"] == 0xC0A00000
    assert trace["u_q"] == 0xC3020000
    assert trace["u_c"] == 0xC3020000
    assert swept_test(ray, *ends) == (True, 0x41800000)


def test_swept_nearly_equal_radii():
    # r0 = 1, r1 = 1 - 2^-13, the axis rising 2^-12 over 10, a ray along +x at
    # y = 1 + 2^-15: rd = 2^-13 is exact, and the ray crosses the cone's upper
    # line at x = 2.5 (distance 22.49999 in extended precision)
    ray = (0xC1A00000, 0x3F800100, 0, 0x3F800000, 0, 0, POS_INF)
    ends = ((0, 0, 0, 0x3F800000), (0x41200000, 0x39800000, 0, 0x3F7FF800))
    trace = swept_trace(ray, *ends)
    assert trace["rd"] == 0x39000000
    hit, dist = swept_test(ray, *ends)
    assert hit and abs(arith.b2f(dist) - 22.49999) < 1e-4


def test_swept_cone_line():
    # Ends r0 = 1 at the origin and r1 = 0.3 at (10, 0, 0), rays close to
    # parallel with a line of the cone. The hull's entry of the first ray and
    # the exit of the second (it starts inside), computed in double precision
    # on these inputs, are 13.07112 and 1.56808.
    ends = ((0, 0, 0, 0x3F800000), (0x41200000, 0, 0, 0x3E99999A))
    entering = (0x41B7D5DC, 0xBF940389, 0xBEC6B30A, 0xBF7F5F3D, 0x3D885499, 0x3CB15E01, POS_INF)
    leaving = (0x4106C000, 0xBE100000, 0x3E100000, 0x3F7F5F3B, 0xBD8714A9, 0x3CC018EC, POS_INF)
    hit, dist = swept_test(entering, *ends)
    assert hit and abs(arith.b2f(dist) - 13.07112) < 1e-4
    hit, dist = swept_test(leaving, *ends)
    assert hit and abs(arith.b2f(dist) - 1.56808) < 1e-4


def test_swept_miss():
    # capsule 50 units off the ray: disc0, disc1 < 0 and the body roots fail
    ray = ray_bits((5, 0, 0), (1, 0, 0), 100)
    ends = (record_bits((0, 50, 0), 1), record_bits((10, 50, 0), 1))
    assert swept_test(ray, *ends) == (False, 0)


def test_swept_nan_and_infinity():
    ray = ray_bits((5, 0, 0), (1, 0, 0), 100)
    assert swept_test(ray, CAPSULE[0], (f2b(10), 0, 0, NAN)) == (False, 0)
    assert swept_test(ray, (POS_INF, 0, 0, f2b(1)), CAPSULE[1]) == (False, 0)
    assert swept_test((0, 0, 0, NAN, 0, 0, f2b(100)), *CAPSULE) == (False, 0)


# Lists

def test_list_sorting():
    # distances 8, 4, miss, 4, 2, 4, miss, 8 at records 0..7
    records = {0: on_axis(8), 1: on_axis(4), 2: MISS_RECORD, 3: on_axis(4),
               4: on_axis(2), 5: on_axis(4), 6: MISS_RECORD, 7: on_axis(8)}
    stream = fills(records) + [Job(pack_job(AXIS_X, 0x005, 0, 8, last=True))]
    model = run_stream(stream)
    assert model.results() == [(0x005, [
        0x40005004_40000000,
        0x44005001_40800000,
        0x48005003_40800000,
        0x4C005005_40800000,
        0x50005000_41000000,
        0xD4005007_41000000,
    ])]
    assert model.counters() == {"JOBS": 1, "TESTS": 8, "HITS": 6, "LISTS": 1, "ERROR": 0}


def test_list_overflow():
    # ten hits at distances 10 .. 1 over records 16 .. 25 in two leaves
    records = {16 + j: on_axis(10 - j) for j in range(10)}
    stream = fills(records) + [
        Job(pack_job(AXIS_X, 0x2A5, 16, 6)),
        Job(pack_job(AXIS_X, 0x2A5, 22, 4, last=True)),
    ]
    model = run_stream(stream)
    assert model.results() == [(0x2A5, [
        0x602A5019_3F800000,
        0x642A5018_40000000,
        0x682A5017_40400000,
        0x6C2A5016_40800000,
        0x702A5015_40A00000,
        0x742A5014_40C00000,
        0x782A5013_40E00000,
        0xFC2A5012_41000000,
    ])]
    assert model.counters() == {"JOBS": 2, "TESTS": 10, "HITS": 10, "LISTS": 1, "ERROR": 0}


def test_no_hit_beat():
    stream = fills({0: MISS_RECORD, 1: MISS_RECORD}) + [
        Job(pack_job(AXIS_X, 0x3FFF, 0, 2, last=True))]
    model = run_stream(stream)
    assert model.results() == [(0x3FFF, [0x83FFF000_00000000])]
    assert model.counters() == {"JOBS": 1, "TESTS": 2, "HITS": 0, "LISTS": 1, "ERROR": 0}


def test_malformed_swept():
    # first 5, count 3 runs as first 4, count 4: pairs (4,5) hit at 6 and (6,7) miss
    records = {4: CAPSULE[0], 5: CAPSULE[1],
               6: record_bits((0, 50, 0), 1), 7: record_bits((10, 50, 0), 1)}
    ray = ray_bits((5, 0, 0), (1, 0, 0), 100)
    stream = fills(records) + [Job(pack_job(ray, 7, 5, 3, swept=True, last=True))]
    model = run_stream(stream)
    assert model.results() == [(7, [0xC0007004_40C00000])]
    assert model.counters() == {"JOBS": 1, "TESTS": 2, "HITS": 1, "LISTS": 1, "ERROR": 1}


def test_index_wrap():
    # records 4094, 4095, 0, 1: hits at 4095 and 0, both at distance 2
    records = {4094: MISS_RECORD, 4095: on_axis(2), 0: on_axis(2), 1: MISS_RECORD}
    stream = fills(records) + [Job(pack_job(AXIS_X, 9, 4094, 4, last=True))]
    model = run_stream(stream)
    assert model.results() == [(9, [0x40009000_40000000, 0xC4009FFF_40000000])]
    assert model.counters() == {"JOBS": 1, "TESTS": 4, "HITS": 2, "LISTS": 1, "ERROR": 2}


def test_malformed_and_wrap_then_clear():
    # swept first 4094, count 3 runs as count 4: pairs (4094,4095) and (0,1)
    records = {4094: MISS_RECORD, 4095: MISS_RECORD, 0: MISS_RECORD, 1: MISS_RECORD}
    stream = fills(records) + [Job(pack_job(AXIS_X, 1, 4094, 3, swept=True, last=True))]
    model = run_stream(stream)
    assert model.counters() == {"JOBS": 1, "TESTS": 2, "HITS": 0, "LISTS": 1, "ERROR": 3}
    model.run([ClearError(1)])
    assert model.counters()["ERROR"] == 2


# Tags, contexts and fills

def test_tag_reuse_and_joined_ray_fields():
    # the second leaf's ray fields are ignored, a later job with the tag opens a new ray
    records = {0: on_axis(4), 1: on_axis(2)}
    other = ray_bits((0, 0, 0), (0, 1, 0), 100)
    stream = fills(records) + [
        Job(pack_job(AXIS_X, 3, 0, 1)),
        Job(pack_job(other, 3, 1, 1, last=True)),
        Job(pack_job(other, 3, 0, 2, last=True)),
    ]
    model = run_stream(stream)
    assert model.lists_by_tag() == {3: [
        [0x40003001_40000000, 0xC4003000_40800000],
        [0x80003000_00000000],
    ]}
    assert model.counters() == {"JOBS": 3, "TESTS": 4, "HITS": 2, "LISTS": 2, "ERROR": 0}


def test_fifth_ray_is_refused():
    stream = fills({0: MISS_RECORD}) + [Job(pack_job(AXIS_X, tag, 0, 1)) for tag in range(5)]
    with pytest.raises(StreamError):
        run_stream(stream)


def test_fill_order():
    # a job after a fill reads the new record, a refill before a Drain is a hazard
    model = RsuModel()
    model.run(fills({0: on_axis(4)}) + [Job(pack_job(AXIS_X, 1, 0, 1, last=True))])
    model.run(fills({0: on_axis(2)}) + [Job(pack_job(AXIS_X, 2, 0, 1, last=True))])
    assert model.results() == [(1, [0xC0001000_40800000]), (2, [0xC0002000_40000000])]
    assert [ray.exact for ray in model.rays] == [False, True]

    model.run([Drain()] + fills({0: on_axis(8)}) + [Job(pack_job(AXIS_X, 3, 0, 1, last=True))])
    assert [ray.exact for ray in model.rays] == [False, True, True]
    assert model.results()[2] == (3, [0xC0003000_41000000])


def test_core_reset():
    # a ray open at the reset is cut, records must be refilled afterwards
    model = run_stream(fills({0: on_axis(4)}) + [
        Job(pack_job(AXIS_X, 1, 0, 1, last=True)), Drain(),
        Job(pack_job(AXIS_X, 2, 0, 1)), CoreReset()]
        + fills({0: on_axis(2)}) + [Job(pack_job(AXIS_X, 4, 0, 1, last=True))])
    assert model.results() == [(1, [0xC0001000_40800000]), (4, [0xC0004000_40000000])]
    assert model.counters() == {"JOBS": 1, "TESTS": 1, "HITS": 1, "LISTS": 1, "ERROR": 0}
    assert [(ray.exact, ray.cut) for ray in model.rays] == [
        (True, False), (False, True), (True, False)]

    # record 2 was never written after the reset
    model.run([Job(pack_job(AXIS_X, 5, 2, 1, last=True))])
    assert model.rays[-1].exact is False


# Word layouts and constants

def test_job_word_layout():
    ray = (0x11111111, 0x22222222, 0x33333333, 0x44444444, 0x55555555, 0x66666666, 0x77777777)
    word = pack_job(ray, 0x1ABC, 0x123, 16, swept=True, last=True)
    assert word == 0xF123DABC_77777777_66666666_55555555_44444444_33333333_22222222_11111111


def test_fill_word_layout():
    even = (0x1, 0x2, 0x3, 0x4)
    odd = (0x5, 0x6, 0x7, 0x8)
    assert pack_fill(0x7FF, even, odd) == (
        0x7FF, 0x00000008_00000007_00000006_00000005_00000004_00000003_00000002_00000001)


def test_register_constants():
    assert config_value(3) == 0x00008483
    assert config_value(2) == 0x00008482
    model = RsuModel()
    registers = model.registers()
    assert registers[0x00] == 0x52535501
    assert registers[0x04] == 0x00008482
    assert registers[0x08] == 0x7
    assert registers[0x0C] == 0x40
    assert model.register_value(0x24) == 0
    assert model.register_value(0x01) == 0
