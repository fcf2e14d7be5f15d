"""Lane arithmetic reference."""

import numpy as np

F32 = np.float32
SMALLEST_NORMAL = np.float32(2.0 ** -126)
ZERO = np.float32(0.0)
MASK32 = 0xFFFFFFFF

# Word layouts
JOB_TAG_LSB = 224
JOB_SWEPT = 238
JOB_LAST = 239
JOB_FIRST_LSB = 240
JOB_COUNT_LSB = 252
TAG_MASK = 0x3FFF
INDEX_MASK = 0xFFF

RES_PRIM_LSB = 32
RES_TAG_LSB = 44
RES_ENTRY_LSB = 58
RES_OVERFLOW = 61
RES_HIT = 62
RES_LAST = 63


# Bit patterns and floats

def f2b(value):
    """FP32 bit pattern (int) of a Python number, rounded to nearest even."""
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def b2f(bits):
    """Python float holding the FP32 value of a 32-bit pattern."""
    return float(np.array([bits & MASK32], dtype=np.uint32).view(np.float32)[0])


def bits_to_f32(bits):
    """View an array of 32-bit patterns as float32 (no copy of the values)."""
    return np.asarray(bits, dtype=np.uint32).view(np.float32)


def f32_to_bits(values):
    """View a float32 array as uint32 bit patterns."""
    return np.asarray(values, dtype=np.float32).view(np.uint32)


# Flushed operations

def flush(x):
    """Replace subnormal values by zero of the same sign."""
    x = np.asarray(x, dtype=np.float32)
    return np.where(np.abs(x) < SMALLEST_NORMAL, np.copysign(ZERO, x), x)


def add(x, y):
    return flush(x + y)


def sub(x, y):
    return flush(x - y)


def mul(x, y):
    return flush(x * y)


def div(x, y):
    return flush(x / y)


def sqrt(x):
    return flush(np.sqrt(x))


def copysign(x, y):
    return np.copysign(x, y)


def dot3(x, y):
    """((x0*y0 + x1*y1) + x2*y2) with each step flushed."""
    p = [mul(x[i], y[i]) for i in range(3)]
    return add(add(p[0], p[1]), p[2])


# Candidate selection

def _select(candidates):
    """Ordered min and max of the valid candidates.

    candidates is a list of (value, valid) in the specified order. A later
    candidate replaces the minimum only when strictly smaller (the maximum
    only when strictly greater), so among equal values (+0 and -0 included)
    the first one listed is kept.
    """
    shape = np.shape(candidates[0][0])
    low = np.zeros(shape, dtype=np.float32)
    high = np.zeros(shape, dtype=np.float32)
    have = np.zeros(shape, dtype=bool)
    for value, valid in candidates:
        valid = valid & ~np.isnan(value)
        take_low = valid & (~have | (value < low))
        take_high = valid & (~have | (value > high))
        low = np.where(take_low, value, low).astype(np.float32)
        high = np.where(take_high, value, high).astype(np.float32)
        have = have | valid
    return low, high, have


def _decide(t_in, t_out, have, tmax):
    dist = np.where(t_in > 0, t_in, t_out).astype(np.float32)
    hit = have & (dist > 0) & (dist <= tmax)
    dist_bits = np.where(hit, f32_to_bits(dist), np.uint32(0)).astype(np.uint32)
    return hit, dist_bits, dist


# Operand unpacking

def _ray_operands(rays):
    rays = flush(bits_to_f32(np.asarray(rays, dtype=np.uint32)))
    origin = [rays[..., i] for i in range(3)]
    direction = [rays[..., 3 + i] for i in range(3)]
    tmax = rays[..., 6]
    return origin, direction, tmax


def _record_operands(records):
    records = flush(bits_to_f32(np.asarray(records, dtype=np.uint32)))
    centre = [records[..., i] for i in range(3)]
    radius = records[..., 3]
    return centre, radius


# Sphere test

def _sphere(rays, records):
    o, d, tmax = _ray_operands(rays)
    c, r = _record_operands(records)
    v = {}

    with np.errstate(all="ignore"):
        # project centre on the ray
        f = [sub(c[i], o[i]) for i in range(3)]
        b = dot3(f, d)

        # perpendicular from ray to centre
        e = [mul(b, d[i]) for i in range(3)]
        l = [sub(f[i], e[i]) for i in range(3)]
        ll = dot3(l, l)

        # discriminant and product of roots
        rr = mul(r, r)
        disc = sub(rr, ll)
        bb = mul(b, b)
        cc = sub(bb, disc)

        # far root, then near root from the product
        sq = sqrt(disc)
        q = add(b, copysign(sq, b))
        t2 = div(cc, q)

        real = disc >= 0
        low, high, have = _select([(q, real), (t2, real)])
        hit, dist_bits, dist = _decide(low, high, have, tmax)

    v.update(f=f, b=b, e=e, l=l, ll=ll, rr=rr, disc=disc, bb=bb, cc=cc,
             sq=sq, q=q, t2=t2, lo=low, hi=high, t_in=low, t_out=high, dist=dist)
    return hit, dist_bits, v


# Swept test

def _swept(rays, records0, records1):
    o, d, tmax = _ray_operands(rays)
    c0, r0 = _record_operands(records0)
    c1, r1 = _record_operands(records1)
    v = {}

    with np.errstate(all="ignore"):
        # end 0 against the ray
        f0 = [sub(c0[i], o[i]) for i in range(3)]
        b0 = dot3(f0, d)
        e = [mul(b0, d[i]) for i in range(3)]
        l0 = [sub(f0[i], e[i]) for i in range(3)]

        # axis across the ray
        a = [sub(c1[i], c0[i]) for i in range(3)]
        m2 = dot3(a, d)
        h = [mul(m2, d[i]) for i in range(3)]
        ap = [sub(a[i], h[i]) for i in range(3)]
        p = dot3(ap, ap)
        q = dot3(l0, ap)

        # perpendicular from the ray to the axis; a quotient that is not finite
        # (p = 0, axis along the ray) is taken as +0
        al = div(q, p)
        al = np.where(np.isfinite(al), al, ZERO).astype(np.float32)
        na = [mul(al, ap[i]) for i in range(3)]
        n = [sub(l0[i], na[i]) for i in range(3)]
        hh = dot3(n, n)

        # end caps
        r0sq = mul(r0, r0)
        r1sq = mul(r1, r1)
        aq = mul(al, q)
        disc0h = sub(r0sq, hh)
        disc0 = sub(disc0h, aq)
        qp = add(q, p)
        x1 = mul(al, qp)
        y1 = add(x1, qp)
        ll1 = add(hh, y1)
        disc1 = sub(r1sq, ll1)

        # body; the radius of the sphere nearest the common perpendicular is r0 + al rd
        rd = sub(r0, r1)
        rdsq = mul(rd, rd)
        r0rd = mul(r0, rd)
        k2 = sub(p, rdsq)
        bb = add(r0rd, q)
        ard = mul(al, rd)
        rn = add(r0, ard)
        rnsq = mul(rn, rn)
        prn = mul(p, rnsq)
        khh = mul(k2, hh)
        dl = sub(prn, khh)
        m2sq = mul(m2, m2)
        d2 = add(m2sq, k2)

        # body quadratic k2 y^2 + 2 (m2 bb) y + cb = 0 with discriminant
        # dl d2, roots from the product
        mb = mul(m2, bb)
        md = mul(m2sq, disc0)
        cb = add(-dl, -md)
        sdl = sqrt(dl)
        sd2 = sqrt(d2)
        rt = mul(sdl, sd2)
        qb = add(-mb, copysign(rt, -mb))
        y_q = div(qb, k2)
        y_c = div(cb, qb)

        # sphere of each body root along the axis, as -u / d2
        myq = mul(m2, y_q)
        myc = mul(m2, y_c)
        u_q = sub(bb, myq)
        u_c = sub(bb, myc)

        # end caps
        s0 = sqrt(disc0)
        s1 = sqrt(disc1)
        near1 = sub(m2, s1)
        far1 = add(m2, s1)

        # candidates in listed order; a body root holds when its u lies
        # strictly between 0 and -d2
        nd2 = -d2
        q_ok = ((u_q < 0) & (nd2 < u_q)) | ((u_q > 0) & (u_q < nd2))
        c_ok = ((u_c < 0) & (nd2 < u_c)) | ((u_c > 0) & (u_c < nd2))
        cap0_ok = ~np.isnan(s0)
        cap1_ok = ~np.isnan(s1)
        low, high, have = _select([
            (-s0, cap0_ok), (s0, cap0_ok),
            (near1, cap1_ok), (far1, cap1_ok),
            (y_q, q_ok), (y_c, c_ok),
        ])

        t_in = add(b0, low)
        t_out = add(b0, high)
        hit, dist_bits, dist = _decide(t_in, t_out, have, tmax)

    v.update(f0=f0, b0=b0, e=e, l0=l0, a=a, m2=m2, h=h, ap=ap, p=p, q=q, al=al,
             na=na, n=n, hh=hh, r0sq=r0sq, r1sq=r1sq, aq=aq,
             disc0h=disc0h, disc0=disc0, qp=qp, x1=x1, y1=y1, ll1=ll1, disc1=disc1,
             rd=rd, rdsq=rdsq, r0rd=r0rd, k2=k2, bb=bb, ard=ard, rn=rn, rnsq=rnsq,
             prn=prn, khh=khh, dl=dl, m2sq=m2sq, d2=d2, mb=mb, md=md, cb=cb,
             sdl=sdl, sd2=sd2, rt=rt, qb=qb,
             y_q=y_q, y_c=y_c, myq=myq, myc=myc, u_q=u_q, u_c=u_c, s0=s0, s1=s1,
             near1=near1, far1=far1,
             lo=low, hi=high, t_in=t_in, t_out=t_out, dist=dist)
    return hit, dist_bits, v


# Public entry points

def sphere_test(ray, rec):
    """Sphere test on bit patterns.

    ray: 7 ints (origin x, y, z, direction x, y, z, tmax), FP32 patterns.
    rec: 4 ints (centre x, y, z, radius), FP32 patterns.
    Returns (hit, dist_bits). dist_bits is 0 on a miss.
    """
    hit, dist_bits, _ = _sphere(np.asarray(ray, dtype=np.uint32), np.asarray(rec, dtype=np.uint32))
    return bool(hit), int(dist_bits)


def swept_test(ray, rec0, rec1):
    """Swept-sphere test on bit patterns (rec0 is end 0, rec1 is end 1).

    Returns (hit, dist_bits). dist_bits is 0 on a miss.
    """
    hit, dist_bits, _ = _swept(np.asarray(ray, dtype=np.uint32),
                               np.asarray(rec0, dtype=np.uint32),
                               np.asarray(rec1, dtype=np.uint32))
    return bool(hit), int(dist_bits)


def sphere_test_batch(rays, recs):
    """Vector form of sphere_test.

    rays: uint32 array (..., 7); recs: uint32 array (..., 4), broadcast
    against each other. Returns (hit bool array, dist_bits uint32 array).
    """
    hit, dist_bits, _ = _sphere(rays, recs)
    return hit, dist_bits


def swept_test_batch(rays, recs0, recs1):
    """Vector form of swept_test (arrays as in sphere_test_batch)."""
    hit, dist_bits, _ = _swept(rays, recs0, recs1)
    return hit, dist_bits


def _trace_bits(values):
    out = {}
    for name, value in values.items():
        if isinstance(value, list):
            out[name] = tuple(int(f32_to_bits(x)) for x in value)
        else:
            out[name] = int(f32_to_bits(value))
    return out


def sphere_trace(ray, rec):
    """Every named intermediate of one sphere test as FP32 bit patterns.

    Vector intermediates are tuples (x, y, z). Keys follow the operation
    names of the lane arithmetic, plus lo, hi, t_in, t_out and dist.
    """
    _, _, values = _sphere(np.asarray(ray, dtype=np.uint32), np.asarray(rec, dtype=np.uint32))
    return _trace_bits(values)


def swept_trace(ray, rec0, rec1):
    """Every named intermediate of one swept test as FP32 bit patterns."""
    _, _, values = _swept(np.asarray(ray, dtype=np.uint32),
                          np.asarray(rec0, dtype=np.uint32),
                          np.asarray(rec1, dtype=np.uint32))
    return _trace_bits(values)


# Word packing

def ray_bits(origin, direction, tmax):
    """7 FP32 patterns from Python numbers: origin[3], direction[3], tmax."""
    return tuple(f2b(x) for x in (*origin, *direction, tmax))


def record_bits(centre, radius):
    """4 FP32 patterns from Python numbers: centre[3], radius."""
    return tuple(f2b(x) for x in (*centre, radius))


def pack_words(words):
    """Concatenate 32-bit words, first word in the least significant bits."""
    value = 0
    for i, word in enumerate(words):
        value |= (int(word) & MASK32) << (32 * i)
    return value


def unpack_words(value, count):
    return tuple((value >> (32 * i)) & MASK32 for i in range(count))


def pack_record(rec):
    """128-bit record from 4 patterns: centre x [31:0], y, z, radius [127:96]."""
    return pack_words(rec)


def unpack_record(value):
    return unpack_words(value, 4)


def pack_ray(ray):
    """224-bit ray field (job word [223:0]) from 7 patterns."""
    return pack_words(ray)


def pack_job(ray, tag, first, count, swept=False, last=False):
    """256-bit job word.

    ray: 7 patterns; tag: 14 bits; first: first record index (12 bits);
    count: number of records, 1..16 (the word holds count - 1).
    """
    if not 1 <= count <= 16:
        raise ValueError("count must be 1..16")
    word = pack_ray(ray)
    word |= (tag & TAG_MASK) << JOB_TAG_LSB
    word |= int(bool(swept)) << JOB_SWEPT
    word |= int(bool(last)) << JOB_LAST
    word |= (first & INDEX_MASK) << JOB_FIRST_LSB
    word |= (count - 1) << JOB_COUNT_LSB
    return word


def unpack_job(word):
    """Fields of a job word; count is the number of records (field + 1)."""
    return {
        "ray": unpack_words(word, 7),
        "tag": (word >> JOB_TAG_LSB) & TAG_MASK,
        "swept": bool((word >> JOB_SWEPT) & 1),
        "last": bool((word >> JOB_LAST) & 1),
        "first": (word >> JOB_FIRST_LSB) & INDEX_MASK,
        "count": ((word >> JOB_COUNT_LSB) & 0xF) + 1,
    }


def pack_fill(pair, rec_even, rec_odd):
    """Fill beat (fill_addr, fill_data) for records 2*pair and 2*pair + 1."""
    if not 0 <= pair < 2048:
        raise ValueError("pair index must be 0..2047")
    return pair, pack_record(rec_even) | (pack_record(rec_odd) << 128)


def unpack_fill(data):
    """(even record, odd record) as 4-pattern tuples from fill_data."""
    return unpack_record(data & ((1 << 128) - 1)), unpack_record(data >> 128)


def pack_result(dist_bits, index, tag, entry, overflow, hit, last):
    """64-bit result word."""
    return ((dist_bits & MASK32)
            | (index & INDEX_MASK) << RES_PRIM_LSB
            | (tag & TAG_MASK) << RES_TAG_LSB
            | (entry & 0x7) << RES_ENTRY_LSB
            | int(bool(overflow)) << RES_OVERFLOW
            | int(bool(hit)) << RES_HIT
            | int(bool(last)) << RES_LAST)


def unpack_result(word):
    return {
        "dist": word & MASK32,
        "index": (word >> RES_PRIM_LSB) & INDEX_MASK,
        "tag": (word >> RES_TAG_LSB) & TAG_MASK,
        "entry": (word >> RES_ENTRY_LSB) & 0x7,
        "overflow": bool((word >> RES_OVERFLOW) & 1),
        "hit": bool((word >> RES_HIT) & 1),
        "last": bool((word >> RES_LAST) & 1),
    }
