=====================
Arbutus-RSU interface
=====================

Arbutus-RSU tests rays against spheres and swept spheres for one RT core.
You send it jobs, each an FP32 ray with a leaf of up to 16 contiguous primitive
records, and it returns for every ray a sorted list of the eight nearest hits.
The records are loaded from L1 over a fill link. Eight slices each hold 512
records in two SRAM banks and test them in one lane. The shared top dispatches
records to the slices and keeps one hit list for each ray in flight. A register
port on its own clock holds the enables, status, errors and counters.

The job, result and fill links are sampled and driven on the rising edge of
clk_core. The register port runs on clk_cfg, which is asynchronous to clk_core.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - Core clock
   * - clk_cfg
     - in
     - 1
     -
     - Register-port clock
   * - rst_core_n
     - in
     - 1
     - async
     - Core reset, active low
   * - rst_cfg_n
     - in
     - 1
     - async
     - Register-port reset, active low
   * - job_valid
     - in
     - 1
     - clk_core
     - A job is offered
   * - job_data
     - in
     - 256
     - clk_core
     - Job word
   * - job_ready
     - out
     - 1
     - clk_core
     - The unit takes the job
   * - res_valid
     - out
     - 1
     - clk_core
     - A result beat is offered
   * - res_data
     - out
     - 64
     - clk_core
     - Result word
   * - res_ready
     - in
     - 1
     - clk_core
     - The traversal unit takes the beat
   * - fill_valid
     - in
     - 1
     - clk_core
     - A fill beat is offered
   * - fill_addr
     - in
     - 11
     - clk_core
     - Record-pair index
   * - fill_data
     - in
     - 256
     - clk_core
     - Two records
   * - fill_ready
     - out
     - 1
     - clk_core
     - The unit takes the beat
   * - cfg_req
     - in
     - 1
     - clk_cfg
     - Register request
   * - cfg_write
     - in
     - 1
     - clk_cfg
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 8
     - clk_cfg
     - Byte address
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - Write data
   * - cfg_ack
     - out
     - 1
     - clk_cfg
     - Register acknowledge
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - Read data
   * - test_mode
     - in
     - 1
     -
     - Opens every clock gate and disables the SRAMs
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable
   * - scan_in
     - in
     - 9
     -
     - Scan chain inputs
   * - scan_out
     - out
     - 9
     -
     - Scan chain outputs

Keep test_mode and scan_en at 0 in functional operation. Scan chains 0 to 7
are clocked by clk_core and chain 8 by clk_cfg. After a scan test, apply both
resets and refill the records before you send jobs.

The job, result and fill links are valid/ready links. A beat transfers on a
rising clk_core edge at which valid and ready are both 1. Once the unit raises
res_valid, it holds res_valid and res_data until the beat transfers, unless a
core reset asserts. Once you raise job_valid, you must likewise hold job_valid
and job_data unchanged until the job transfers, because the unit decides on the
job at the port before it raises job_ready.


Records and fill beats
======================

A record is one sphere, four FP32 values in 128 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - Centre x
   * - [63:32]
     - Centre y
   * - [95:64]
     - Centre z
   * - [127:96]
     - Radius

The unit holds 4096 records. Record index i is stored in slice i[3:1], bank
i[0] (0 is the even bank) and row i[11:4]. A swept sphere is the record pair
(2k, 2k+1), in which record 2k is end 0 and record 2k+1 is end 1. Both records
of a pair lie in one row of one slice.

A fill beat writes one pair. fill_addr carries the pair index p (0 to 2047),
fill_data[127:0] is record 2p and fill_data[255:128] is record 2p+1. fill_ready
is 1 except during a core reset and while CONTROL.fill_enable is 0. L1 may
change or withdraw a beat that has not transferred. Fill writes
take the SRAM banks ahead of lane reads, so a fill stream slows the tests but is
never held back by them.


Jobs
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [95:0]
     - Origin x [31:0], y [63:32], z [95:64]
   * - [191:96]
     - Direction x [127:96], y [159:128], z [191:160], unit length
   * - [223:192]
     - tmax
   * - [237:224]
     - Ray tag
   * - [238]
     - Swept leaf
   * - [239]
     - Last leaf of the ray
   * - [251:240]
     - First record index
   * - [255:252]
     - Record count minus one

A leaf covers the records from the first index to first + count - 1. A sphere
leaf gives one test per record. A swept leaf gives one test per pair (first +
2j, first + 2j + 1), so it must have an even first index and an even count. A
ray can mix sphere and swept leaves.

Rays and tags
-------------

The unit tracks up to four rays, each in its own context (0 to 3). A job is
handled as follows:

* A job whose tag matches an open ray adds its leaf to that ray. Its ray
  fields are ignored.
* A job with any other tag opens a new ray in the lowest-numbered context
  that is free in the cycle before job_ready rises for it, and its ray fields
  become the ray of that context.
* When the last-leaf job of a ray is accepted, the ray closes and no longer
  matches its tag. A later job with the same tag starts a new ray.

Jobs are taken in order. The unit raises job_ready in the cycle after it sees
job_valid with a job that it can take, and job_ready is 0 in the cycle after
every transfer, so at most one job transfers every two cycles. job_ready stays
0, and holds back every job behind it, while the job at the port needs a new
context and all four are in use, or while its tag equals that of a closing ray
or of a list that has not fully left. job_ready is also 0 while
CONTROL.job_enable is 0, and until every record of the previous leaf has been
sent to its slice, which can wait for room in a slice's record queue. A job
offered one cycle after a 16-record leaf transfers is therefore taken one cycle
later than by an idle unit.

The traversal unit must keep two rules, or the job link can deadlock:

1. It sends the first job of a fifth ray only after one of the four open rays
   has had its last-leaf job accepted.
2. It takes results without waiting to send a job (res_ready never waits for
   job_ready).

The unit does not check these rules. The testbench asserts both at the ports.

Tests and finishing
-------------------

Every test ends in a hit or a miss, and every hit of a ray goes into that
ray's list. A ray finishes when its last-leaf job has been accepted and every
test of every one of its leaves has ended and its hit, if any, is in the list.
Its list then moves into the output buffer, which holds one list, as soon as
the buffer is free, and the ray's context is free in the same cycle. A context
can therefore take a new ray while the previous list is still leaving.

Lists leave in the order in which rays finish, and the beats of one list are
contiguous. The finishing cycle depends on internal timing, so match lists to
rays by tag. Only the lists of one tag have a fixed order, which is the order
of their rays.


Results
=======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - Distance (FP32)
   * - [43:32]
     - Primitive index
   * - [57:44]
     - Ray tag
   * - [60:58]
     - Entry number
   * - [61]
     - Overflow
   * - [62]
     - Hit
   * - [63]
     - Last beat of the list

A list holds the eight nearest hits of its ray, one beat per entry, entry
numbers 0 up to 7 in ascending order. Entries are sorted by distance ascending,
then by primitive index ascending. Distances are positive FP32 values, +inf
included when tmax is +inf, and are compared as unsigned integers. The primitive index of a sphere hit is its
record index, and that of a swept hit is the even index 2k of its pair. Hit is
1 on every beat of a list that holds hits, and last is 1 on its final beat.

A ray whose tests found more than eight hits keeps the eight nearest, and
overflow is 1 on every beat of its list. Hits with equal distance and equal
index are separate entries, and both are kept.

A ray without a hit returns one beat with hit = 0, last = 1, distance 0,
primitive index 0, entry 0, overflow 0 and the ray tag.

res_valid rises at the edge at which a list moves into the output buffer (see
STATUS[4]). After the last beat of a list, res_valid is 0 for at least one
cycle before the next list starts.


Throughput
==========

Each slice's lane starts one sphere test every 12 / MULS cycles and one swept
test every 48 / MULS cycles, where MULS is read from CONFIG. The eight lanes
together therefore peak at 8000 x MULS / 12 sphere tests per thousand clk_core
cycles. With rays of eight sphere leaves of 16 records, each ray's leaves sent
back to back and the next ray right after, up to four rays in flight, about a
quarter of the tests hitting, no fill and res_ready held at 1, the unit
sustains at least 90% of that peak. Rays interleaved leaf by leaf, or shorter
than eight leaves, run below this rate. A lane changes between sphere and
swept tests only when it is empty, so leaves that alternate between the two
kinds run below the peak.


Lane arithmetic
===============

Every value is FP32, and every add, subtract, multiply, divide and square root
rounds to nearest even. Square root and divide are correctly rounded. Every
subnormal operand, including every field of the ray and the records, and every
subnormal result is replaced by zero of the same sign. A result is first the
IEEE 754 result with gradual underflow and is flushed afterwards, so a result
that rounds up to 2^-126 is kept. Negation and copysign(s, b) only change a
sign bit. copysign takes the sign bit of b, so a zero of either sign gives its
sign. A sum of three terms is ((x + y) + z), and "a - b" is one subtraction.
Vector operations act on x, y and z separately.

The traversal unit sends a unit direction rounded to FP32, so d.d differs from
1 by a few units in the last place. Both tests treat d as exactly unit, which
leaves an error of the same order in a distance. The unit performs the same
operations for any other direction, and the result is what they give.

Sphere test
-----------

The record gives centre c and radius r, and the ray gives origin o, direction
d and tmax. 11 multiplies, 1 square root and 1 divide:

::

    f    = c - o                 vector subtract
    p    = f * d                 vector multiply
    b    = (px + py) + pz
    e    = b * d                 vector multiply
    l    = f - e                 vector subtract
    s    = l * l                 vector multiply
    ll   = (sx + sy) + sz
    rr   = r * r
    disc = rr - ll
    bb   = b * b
    cc   = bb - disc
    sq   = sqrt(disc)
    q    = b + copysign(sq, b)
    t2   = cc / q

    candidates, in this order     valid when
    q                             disc >= 0
    t2                            disc >= 0

Swept test
----------

End 0 is centre c0 with radius r0 (even record), end 1 is centre c1 with
radius r1 (odd record). The test works in the plane across the ray: l0 is the
perpendicular from the ray to c0, ap the part of the axis across the ray, and
n the common perpendicular of the ray and the axis, so that no term cancels
for a thin swept sphere seen from afar. The body's two roots come from a
quadratic in the same form as the sphere's, the larger one as a quotient by
its leading coefficient and the other from the product of the roots, so that
neither cancels for a ray close to parallel with a line of the body's cone.
40 multiplies, 4 square roots and 3 divides:

::

    f0   = c0 - o                vector subtract
    p0   = f0 * d                vector multiply
    b0   = (p0x + p0y) + p0z
    e    = b0 * d                vector multiply
    l0   = f0 - e                vector subtract

    a    = c1 - c0               vector subtract
    w    = a * d                 vector multiply
    m2   = (wx + wy) + wz
    h    = m2 * d                vector multiply
    ap   = a - h                 vector subtract
    pp   = ap * ap               vector multiply
    p    = (ppx + ppy) + ppz
    qq   = l0 * ap               vector multiply
    q    = (qqx + qqy) + qqz
    al   = q / p                 +0 if the quotient is infinite or NaN
    na   = al * ap               vector multiply
    n    = l0 - na               vector subtract
    nn   = n * n                 vector multiply
    hh   = (nnx + nny) + nnz

    r0sq = r0 * r0
    r1sq = r1 * r1
    aq   = al * q
    disc0h = r0sq - hh
    disc0 = disc0h - aq
    qp   = q + p
    x1   = al * qp
    y1   = x1 + qp
    ll1  = hh + y1
    disc1 = r1sq - ll1

    rd   = r0 - r1
    rdsq = rd * rd
    r0rd = r0 * rd
    k2   = p - rdsq
    bb   = r0rd + q
    ard  = al * rd
    rn   = r0 + ard
    rnsq = rn * rn
    prn  = p * rnsq
    khh  = k2 * hh
    dl   = prn - khh
    m2sq = m2 * m2
    d2   = m2sq + k2
    mb   = m2 * bb
    md   = m2sq * disc0
    cb   = (-dl) - md

    s0   = sqrt(disc0)
    s1   = sqrt(disc1)
    sdl  = sqrt(dl)
    sd2  = sqrt(d2)
    rt   = sdl * sd2
    qb   = (-mb) + copysign(rt, -mb)
    y_q  = qb / k2
    y_c  = cb / qb
    u_q  = bb - (m2 * y_q)
    u_c  = bb - (m2 * y_c)
    near1 = m2 - s1
    far1 = m2 + s1

    candidates, in this order     valid when
    -s0                           disc0 >= 0
    +s0                           disc0 >= 0
    near1                         disc1 >= 0
    far1                          disc1 >= 0
    y_q                           u_q strictly between 0 and -d2
    y_c                           u_c strictly between 0 and -d2

The swept candidates are distances from the point o + b0 d, not from the
origin. The spheres swept between the two ends touch the body's surface where
k2 y^2 + 2 mb y + cb = 0, whose discriminant is dl * d2, and y_q and y_c are
its two roots. The sphere that the ray touches at a root lies at -u / d2 along
the axis (0 at c0, 1 at c1), so a root counts only when that sphere lies
strictly between the ends. rn is the radius of the swept sphere centred at the
foot of the common perpendicular, and dl is formed from it so that it does not
cancel for a strongly tapered body. rd is formed before it is squared, so that
nearly equal radii keep their difference. The discriminant takes a square root
of each factor, so that no value grows beyond the fourth power of the body's
lengths.

The result is the entry into the hull, or its final exit for a ray that
starts inside, to within the rounding of the operations. This holds for every
direction of the ray, those close to parallel with a line of the body's cone
(k2 close to 0 while r0 and r1 differ) included. A ray that crosses a swept
sphere at a shallow angle to its axis carries the rounding of c0 - o, about
2^-24 times the distance from the origin, divided by that angle (measured up
to 1.4 times this figure). The figures are from ``python3 tests/swept_probe.py
--rays 20000 --band-rays 4000 --seed 2024``. A record whose radius or extent
is so large that a square overflows (above about 1.8e19) gives infinite
intermediate values, and the result is what the operations give: a cap of
infinite radius, for example, reports an entry of -inf and an exit of +inf.
Of the body's values, dl grows fastest, with the fourth power of its lengths,
and it overflows first. A capsule of radius 1e9 and length 5e9 is still tested
exactly, and one of twice that size misses.

Result rule
-----------

A candidate is valid only when its condition holds and it is not NaN. All
comparisons are IEEE ordered comparisons, so a comparison with NaN is false
and -0 equals +0.

::

    lo    = minimum of the valid candidates
    hi    = maximum of the valid candidates
    t_in  = lo                   sphere
    t_out = hi                   sphere
    t_in  = b0 + lo              swept, one add
    t_out = b0 + hi              swept, one add
    dist  = t_in  if t_in > 0
            t_out otherwise
    hit   = at least one valid candidate and dist > 0 and dist <= tmax

Among candidates of equal value, the minimum and the maximum are each the one
listed first. A hit reports dist as its distance.

t_in and t_out are the entry and the exit of the solid. A ray that starts
inside a sphere therefore reports the exit. A swept sphere is the convex hull
of its two end spheres, so the minimum and maximum over body and caps are the
entry and the final exit of their union. A ray that starts inside a swept
sphere reports that final exit, never a cap surface buried in the body.

Worked example
--------------

A swept sphere has ends c0 = (0, 0, 0) and c1 = (10, 0, 0) with r0 = r1 = 1.
The ray starts inside it at o = (5, 0, 0), with d = (1, 0, 0) and tmax = 100.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - b0, m2
     - -5, 10
   * - p, q, al, hh
     - 0, 0, +0 (0 / 0 is NaN), 0
   * - disc0, disc1
     - 1, 1
   * - k2, d2, dl, rt
     - 0, 100, 0, 0 (0 * 10)
   * - mb, qb, cb
     - 0, -0, -100
   * - Body candidates (y_q, y_c)
     - NaN (-0 / 0), +inf (-100 / -0), both invalid (u_q is NaN, u_c is -inf)
   * - Cap candidates (-s0, +s0, near1, far1)
     - -1, +1, 9, 11
   * - lo, hi
     - -1, 11
   * - t_in, t_out
     - -6, 6
   * - Result
     - hit, distance 6 (0x40C00000)


Register port
=============

The register port is a four-phase request and acknowledge on clk_cfg:

1. You raise cfg_req with cfg_write, cfg_addr and cfg_wdata, and hold them
   stable while cfg_req is 1.
2. The unit performs the access and raises cfg_ack. After a read, cfg_rdata
   holds the value while cfg_ack is 1. After a write, cfg_rdata reads 0.
3. You lower cfg_req.
4. The unit lowers cfg_ack at the first clk_cfg edge that samples cfg_req = 0.
   You start the next request only after cfg_ack is 0.

ID, CONFIG, CONTROL and unmapped addresses are answered in clk_cfg. STATUS,
ERROR and the counters live in clk_core. A read of one of them is carried to
clk_core and back by a handshake. The value is a snapshot taken in one clk_core
cycle between the rise of cfg_req and the rise of cfg_ack. A write to ERROR
clears its bits in clk_core before cfg_ack rises.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - cfg_ack rises
   * - ID, CONFIG, CONTROL, an unmapped address, a write to a read-only
       register
     - At the first clk_cfg edge that samples cfg_req = 1
   * - Read of STATUS, ERROR or a counter, write to ERROR
     - 3 to 4 clk_cfg cycles after that edge
   * - The same during a core reset
     - At that edge, or up to the third edge if the core reset asserted
       less than about 2 clk_cfg cycles before it

A write to CONTROL takes effect at the clk_cfg edge at which cfg_ack rises.
Every transfer on the core links from the 5th clk_core edge after that edge
sees the new value, and an earlier transfer may see either value.

Registers
---------

Registers are 32 bits at byte addresses, and cfg_addr[1:0] must be 0. Bits not
listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 12 9 14 56

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x52535501
     - Constant
   * - 0x04
     - CONFIG
     - RO
     - 0x00008482
     - [3:0] MULS (2 in this build), [7:4] slices (8), [11:8] contexts (4),
       [15:12] list depth (8)
   * - 0x08
     - CONTROL
     - RW
     - 0x7
     - [0] job_enable, [1] fill_enable, [2] clock-gating enable (0 holds
       every clock gate open)
   * - 0x0C
     - STATUS
     - RO
     - 0x40
     - [3:0] open or closing rays, bit k for context k, [4] output buffer
       busy, [5] core in reset, [6] idle (see below)
   * - 0x10
     - ERROR
     - RW1C
     - 0
     - [0] malformed swept job, [1] index wrap. Writing 1 clears a bit.
   * - 0x14
     - JOBS
     - RO
     - 0
     - Jobs accepted
   * - 0x18
     - TESTS
     - RO
     - 0
     - Tests completed (a hit once it is in its list, a swept pair once)
   * - 0x1C
     - HITS
     - RO
     - 0
     - Hits, each counted when it reaches its list, whether or not the list
       keeps it
   * - 0x20
     - LISTS
     - RO
     - 0
     - Lists whose last beat has transferred

An unmapped address, including one with cfg_addr[1:0] other than 0, reads 0,
ignores writes and is acknowledged. Writes to RO registers are ignored. The
counters count modulo 2^32. ERROR bits stay set until they are cleared. The
counters and ERROR are cleared only by the core reset, and CONTROL only by the
register-port reset.

A counter changes at the second clk_core edge after its event, which is the
transfer of a job (JOBS), the retirement of a test (TESTS), the insertion of a
hit (HITS) or the transfer of the last beat of a list (LISTS). An ERROR bit is
set at the second clk_core edge after the offending job transfers.

The STATUS bits change at these points, with edges of clk_core unless stated:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Bit
     - Set
     - Cleared
   * - [k], k = 0 to 3
     - At the transfer edge of the job that opens context k
     - At the edge at which its list moves into the output buffer
   * - [4]
     - At the edge at which a list moves into the output buffer
     - At the transfer edge of the last beat of that list
   * - [5]
     - 2 to 3 clk_cfg edges after rst_core_n falls
     - At the 5th clk_core edge after the release, counted from the first
       edge that samples rst_core_n = 1. Reads give the in-reset answer
       until the register port sees the release, up to 3 clk_cfg edges after
       the 2nd of these clk_core edges.
   * - [6]
     - One cycle after no context is open or closing, the output buffer is
       free, the dispatcher holds no record, every record credit has returned
       and no token is on its way to a list
     - One cycle after any of these ends


Errors
======

A swept job whose first index is odd or whose count is odd is malformed. It
still runs, and its last-leaf flag counts. The unit clears bit 0 of the first
index, sets bit 0 of the count-minus-one field and sets ERROR[0]. For example,
a swept job with first index 6 and a count of 3 runs as the pairs (6, 7) and
(8, 9).

When first + count - 1 exceeds 4095, after the swept correction, the indices
wrap modulo 4096 and ERROR[1] is set. A job with first index 4090 and 16
records tests records 4090 to 4095 and 0 to 9.


Resets
======

Both resets are asserted asynchronously and released synchronously to their
own clock. job_ready, fill_ready and res_valid fall as soon as rst_core_n
falls, and cfg_ack falls as soon as rst_cfg_n falls, without waiting for a
clock edge. No transfer therefore completes at an edge at which the reset of
its domain is low.

Each reset must stay asserted for at least 16 clk_core cycles and 6 clk_cfg
cycles, whether it is asserted alone or together with the other, and both
clocks must run during that time.

Power-on
--------

At power-on every register of the unit is undefined, including CONTROL, which
belongs to the register-port domain. You must assert rst_core_n and rst_cfg_n
together, each for at least its minimum length, before you use any port. From
then on you can assert either reset alone, and every control output stays
defined through it.

A control output is defined (0 or 1, not X in a four-state simulation) once
the resets in the table below have been asserted since power-on. An output
that depends on a register of the other domain needs that domain's reset as
well, so a core reset alone from power-on leaves some outputs undefined.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Output
     - Defined after
     - Behaviour
   * - job_ready
     - rst_core_n, and rst_cfg_n once a job is offered
     - 0 from the fall of rst_core_n. After the release job_ready follows
       CONTROL.job_enable, so without a register-port reset since power-on
       it is defined only while job_valid is 0.
   * - fill_ready
     - rst_core_n and rst_cfg_n
     - 0 from the fall of rst_core_n up to the 6th clk_core edge after the
       release. From that edge on it follows CONTROL.fill_enable, and without
       a register-port reset since power-on it is undefined. It is defined
       again by the release of the register-port reset.
   * - res_valid
     - rst_core_n
     - 0 from the fall of rst_core_n until a list of a job accepted after the
       release moves into the output buffer.
   * - cfg_ack
     - rst_cfg_n, and rst_core_n for STATUS, ERROR and the counters
     - 0 from the fall of rst_cfg_n. ID, CONFIG, CONTROL and unmapped
       addresses are answered in clk_cfg alone. An access to STATUS, ERROR
       or a counter waits for the core's reset flag or acknowledge, so it
       also needs a core reset since power-on.
   * - scan_out
     - Neither
     - The scan flops have no reset. In scan shift, the output of a chain is
       defined once the chain has shifted as many cycles as it has flops
       with scan_in defined.

A job or fill beat that you offer while job_ready or fill_ready is undefined
can leave the core undefined until the next core reset.

Release and resets of one domain
--------------------------------

After the release the ports open at fixed edges. Counted from the first
clk_core edge that samples rst_core_n = 1, fill_ready rises at the 6th edge
(with CONTROL.fill_enable = 1), so the first fill beat can transfer at the 7th.
A job that is already offered sees job_ready rise at the same 6th edge.
Counted from the first clk_cfg edge that samples rst_cfg_n = 1, a register
request that is already waiting is taken at the 3rd edge, and cfg_ack then
rises as given in the table of section *Register port*.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - Core alone
     - Clears every ray, list, queue and lane, the output buffer, the
       counters and ERROR. Jobs accepted before the reset give no list, and a
       list that is leaving stops without a last beat. Every record becomes
       undefined. job_ready, fill_ready and res_valid stay 0. The register
       port keeps working as described below.
   * - Register port alone
     - Returns CONTROL to 0x7 and abandons a register access in progress
       (cfg_ack stays 0). An ERROR clear in progress may or may not take
       effect. Core traffic goes on, and the new CONTROL value reaches
       clk_core like a write, counted from the first clk_cfg edge after
       rst_cfg_n falls. Counters, ERROR and records are kept.
   * - Both
     - Both of the above.

A core reset can lose fill beats in flight and, because it asserts
asynchronously, can corrupt any row of the SRAMs. You must refill every record
after a core reset before a job uses it.

During a core reset, a read of STATUS returns 0x20 (only bit 5 set) and reads
of ERROR and the counters return 0, all without waiting for clk_core. A write
to ERROR is acknowledged without effect. ID, CONFIG and CONTROL are read and
written as usual. The register port sees the core reset through a synchronizer,
so a read that is in progress when the core reset asserts returns either the
value from before the reset or the in-reset answer, and a read close to the
release returns either the in-reset answer or the live value. Every such access
completes.

After the release, a job, fill beat or register request that you present in
the first cycle waits for job_ready, fill_ready or cfg_ack and then transfers
normally.


Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A fill beat and a job that reads one of its records
     - A job transferred in the same cycle as the beat or later reads the new
       record. A job transferred earlier reads either the old or the new
       record. A swept test sees both ends from the same beat, because a pair
       is written and read in one row in one cycle.
   * - Two fill beats to one pair
     - The beat accepted later wins.
   * - Two hits into one list in one cycle
     - The list is the same as if they had been inserted one after the other,
       in either order.
   * - Hits at equal distance
     - Ordered by primitive index. Hits equal in both are separate entries.
   * - More than eight hits for a ray
     - The eight nearest are kept, and overflow is set on every beat.
   * - A job whose tag equals a closing ray or a list not yet left
     - The job waits until that list's last beat has transferred. Two lists
       with one tag never interleave and leave in the order of their rays.
   * - A job with a new tag while four rays are open or closing
     - The job waits for a free context.
   * - Two rays finishing in one cycle
     - The ray in the lower-numbered context leaves first.
   * - A ray finishing while the output buffer is busy
     - The ray keeps its context until the buffer is free.
   * - A record index past 4095
     - Wraps modulo 4096 and sets ERROR[1] (see Errors).
   * - An error event and an ERROR clear in one clk_core cycle
     - The bit stays set.
   * - A CONTROL write while jobs or fills are offered
     - Transfers around the change may see either value.
   * - A register read during a core reset
     - STATUS reads 0x20, ERROR and counters read 0, and the read completes.
   * - A register read in progress when the core reset asserts
     - Returns the value from before the reset or the in-reset answer, and
       completes.
   * - A register access in progress when the register-port reset asserts
     - Abandoned. You start it again after the release.
   * - A fill beat accepted shortly before a core reset
     - May be lost. Every record is undefined after a core reset.
