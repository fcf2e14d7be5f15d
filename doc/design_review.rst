=========================
Arbutus-RSU design review
=========================

The plan was reviewed against the requirements before design work began, and
a second review later worked four more cases through it (R2 rows). A change
of the floorplan after the first full pass was reviewed the same way (R3
rows), a reading of the signed-off 980 ps databases and their scripts
found seven more (R4 rows), and a reading of the swept test and of the 940 ps
revision's checks found two more (R5 rows). The swept body's roots were then
changed for rays close to parallel with a line of its cone, and a review of
the changed test worked its degenerate, tapered and scaled cases and its
reference (R6 rows). Each row is a fault shown on a concrete case, with its
fix, now in *Arbutus-RSU interface* or *Arbutus-RSU implementation plan*, and
the runs and tests that cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A full leaf puts two records in each slice, and eight tokens reach the
       top in one cycle. With four hits among them, two still wait for
       insertion when the ray's count reads zero, so the list leaves without
       them.
     - high
     - A miss retires on arrival and a hit on insertion, and the count falls
       only at retirement.
     - same_list and all_hit runs, which compare every list with the model
   * - DR-2
     - At MULS = 4 an all-hit ray brings more hits than two insertions a cycle
       can take. With credits returned when a record leaves the slice queue,
       nothing slows the lanes and hits are lost.
     - high
     - Tokens cross on credits returned at retirement, and the lane holds
       while its token queue is full.
     - all_hit run, slice assertions that neither the record queue nor the
       token queue overflows, tests/slice (credits, backpressure)
   * - DR-3
     - A fill beat or a ray broadcast reaching an idle slice meets a closed
       gate on its input register and is lost. From a random start state a
       closed gate keeps reset from its flops.
     - high
     - Every bus carries its valid a cycle ahead, each register group has its
       own gate opened by its load condition, and reset and test_mode force
       every gate open.
     - fill and reset_length runs, sign-off gatesim from random and all-ones
       starts, tests/slice (fill, rays, reset, nogate)
   * - DR-4
     - With gates only on the lane and the bank interface, about 13,600 of
       some 30,000 flops run free, and idle power is about 28% of full load.
     - high
     - Every data register group has its own gate, and only valid,
       handshake, count, pointer, credit and synchronizer flops run free.
       The first synthesis counts are in *Arbutus-RSU implementation plan*,
       section *Clock gating*.
     - Idle power script, planned for the next milestone
   * - DR-5
     - Four rays hold every context while the first job of a fifth waits at
       the head of the link in front of their last leaves, so no ray ever
       closes. A tag reused while its first list is pending lets the second
       list leave first.
     - high
     - The traversal unit's two rules are specified, and a job whose tag
       matches a closing ray or a pending list waits until that list has
       left.
     - tags run, testbench checks of the two rules
   * - DR-6
     - A ray from the origin along +x into a unit sphere centred at x = -0.5
       hits at 0.5. With the centre at +0.5 it gets -0.5 and misses, although
       the cases mirror each other.
     - medium
     - The distance is the entry when it is positive and otherwise the exit,
       so a ray from inside reports its exit.
     - special run, with both signs of b
   * - DR-7
     - A ray from the origin along +x meets a sphere at (2e-20, 0, 0) with
       radius 1e-20. In the lane every square flushes to zero, so disc = 0
       and the ray is a tangent hit at 2e-20. numpy keeps the subnormals
       and puts the hit at 1e-20, so the model and the lane disagree.
     - medium
     - The model flushes every operand and result after each operation,
       keeping the sign, and takes sign(b) from the sign bit. It now matches
       the lane bit for bit on this case.
     - special run, tests/test_model.py, tests/lane (small spheres in the
       flush range)
   * - DR-8
     - Four rays sent round robin hold every context until their lists
       drain, and the lanes idle for the closing latency, about 88% of peak
       at an estimated 49 cycles.
     - medium
     - A finished list moves to the output buffer and frees its context at
       once. The measured workload sends each ray's leaves back to back, and
       round robin is reported without a goal. The round_robin run measures
       86.5% of peak with a lane latency of 83 cycles.
     - workload and round_robin runs
   * - DR-9
     - 250 ps to the slice pin and 300 ps inside give 602 ps with the 5%
       derate and the clock port's driver, over 595 ps.
     - medium
     - 230 ps and 285 ps are budgeted as derated latency from the port with
       its driver (566 ps), and skew is shared as 25, 35 and 40 ps.
     - Clock measurement script, planned for the next milestone
   * - DR-10
     - The slice's analysis fed its M6 pins along their whole length and the
       top's ended at the V6 landings, so the M6 between M7 straps was in
       neither share. An SRAM at 4 mW midway between straps 60 um apart adds
       about 1.1%, for 4.1% in all.
     - medium
     - The slice is fed only at the V6 landing points, and the M7 strap pitch
       divides the column pitch.
     - Sign-off IR check of the slice and of the top
   * - DR-11
     - Slices of 125 x 90 um give a die of 536 x 225 um, which is 2.4:1, not
       2:1.
     - medium
     - Slices of about 114 x 99 um at the same area give a die of about
       496 x 247 um.
     - Floorplan check (scripts/check_floorplan.py)
   * - DR-12
     - rst_core_n falls 200 ps before an edge with job_valid and job_ready
       high. job_ready comes from a flop with a synchronous reset and stays
       high, so the sender counts a job that the reset then clears.
     - medium
     - job_ready, fill_ready, res_valid and cfg_ack are gated by the
       synchronized reset of their domain, and a list cut off by a reset ends
       without a last beat.
     - resets and reset_length runs, with the bench's port checks
   * - DR-13
     - A column pitch of 137 um puts the pins of three columns 8, 16 and
       24 nm off the top's M5 tracks.
     - low
     - The column pitch is a multiple of 0.192 um.
     - Floorplan check (scripts/check_floorplan.py)
   * - DR-14
     - A one-cycle error pulse through a two-flop synchronizer is usually
       missed. A job with first index 4090 and 16 records runs past the last
       record.
     - low
     - ERROR bits are sticky in clk_core and are read and cleared by
       handshake. Indices wrap at 4096 and set ERROR[1].
     - errors run
   * - R2-1
     - A ray from (5, 0, 0) along +x starts inside a swept sphere from
       (0, 0, 0) to (10, 0, 0) of radius 1. The second cap gives 4 and 6, and
       the smallest positive root, 4, lies inside the solid. The ray leaves
       at 6.
     - medium
     - The swept result is the entry of the union of body and caps, or its
       final exit when the origin is inside, taken from the minimum and the
       maximum of all valid candidates. This costs two additions and the
       compares, and no multiply.
     - swept run, with the worked example and other inside-origin cases,
       tests/test_model.py
   * - R2-2
     - A fill beat accepted in cycle 0 is cleared by a core reset in cycle 1
       and never resent, so a later job tests the old record. The
       asynchronous assertion can also leave a write enable high while
       address bits clear, which overwrites another row.
     - medium
     - A core reset leaves every record undefined, and L1 must refill the
       records before jobs use them.
     - resets run, with every bank randomized at each core reset
   * - R2-3
     - A counter read loads 0x0000FFFF into the holding register, and a core
       reset clears it within the setup window of the clk_cfg capture, which
       can return a mix such as 0x000030F1. The ERROR clear mask has the same
       fault under a register-port reset.
     - medium
     - The holding registers of both crossings have no reset and change only
       on a new request. A synchronized core-reset flag in clk_cfg selects 0
       during a core reset.
     - registers and resets runs, sign-off crossings check
   * - R2-4
     - A last-leaf swept job with first index 6 and a count of 3 is
       discarded, so its ray never closes. After four such jobs every context
       is held and the job link hangs.
     - high
     - The job always runs and its last-leaf flag counts. Bit 0 of the first
       index is cleared, bit 0 of the count-minus-one field is set, and
       ERROR[0] is set.
     - errors run, with the malformed job as a last leaf
   * - R3-1
     - The plan routes the top over the slices on M7. The global router gives
       no track over a slice on any layer, so 322 north port nets overflow
       there (32,411 overflow, GRT-0116 in run T7), and with M2 to M6 open in
       the channels they run there unbuffered, since the channels have no
       rows (res_data[20] at 987 ps of slew in run T4).
     - high
     - The port nets route through the channels, which keep rows for
       repeaters up to 0.54 um from the slices' pinless sides. Slew repair
       aims 20% inside the limit.
     - run T8 (global route, slews of the port nets), sign-off electrical
       and slack checks of the top
   * - R3-2
     - With the north pins in three groups in bus order, the east group holds
       the tag and leaf fields and the whole result link, about 327 um from
       the output buffer against 168 um from the middle group. A repeated
       wire of that length takes 172 to 240 ps, which leaves the result
       link's 558 ps budget 8 to 80 ps short with the 5% derate. In bus
       order the handshake pins also fell in the west group, and T9 missed
       the intake's clock-gate enable by 316 ps during the repair after its clock
       tree.
     - medium
     - Tried in T11 (handshake, tag, leaf and result pins in the middle
       group), which left the intake's clock-gate enable 221.5 ps short after
       its clock tree, against 0.09 ps for T10. T10's order is kept, and
       repair met the result link after T10's global route (+0.35 ps overall).
     - routed timing of T10 and the top's sign-off slack check (output setup
       on res_data), not yet run
   * - R3-3
     - job_data[107:0] now enter the spine at the west channel and run east to
       the intake, which brings the spine's busiest point to about 1,108
       wires. At 36.5 tracks per micrometre and 55 to 60% usable that needs
       50.6 to 55.3 um against the spine's 47.25 um.
     - medium
     - None. T10's global route has no overflow in the spine.
     - run T10 (global-route overflow)
   * - R3-4
     - The middle-half rule moves both side groups 5.7 um off their channels,
       so 80 of each group's nets run sideways along the 2.16 um band at the
       die's edge, 83% of its tracks after derating.
     - low
     - Kept, and stated in the plan. The band does not overflow in that case.
     - run T10 (no overflow in the band)
   * - R3-5
     - The floorplan text gave the slice's pins at 0.144 um over 81 um of a
       114 um edge, fill pins on M4 and M6, and routing from M1.
     - low
     - Corrected to 0.192 um over 107.3 um of 155.904 um, M4, and M2.
     - the slice and top floorplan logs
   * - R4-1
     - F18 with S11 gives 167.7 ps of clock skew at SS over every clk_core
       pin (100 allowed) and insertion up to 600.1 ps (595 allowed). The
       slice pins are 43.6 ps apart (25 planned), each slice has 67 ps inside
       it (35 planned), and the latest sinks arrive about 390 ps after their
       slice pin. The top's repair rounds also delay clock leaves for setup.
     - high
     - Measured by group (runs/ninth_pass.rst): the latest sink sits behind
       two leaf-tuning buffers, the top's own registers span 120 ps, the
       right half of the slice pins' tree routes 32 ps longer, and inside
       the slice ungated registers and SRAMs sit below ten balancing buffers
       while the lane's gates drive 750 registers each through trees of
       their own. The slice now copies each clock gate for every 24 nearby
       registers before its tree is built (S12: latest sink 284 ps, spread
       25.6 ps at the tree stage, against 333 and 43.9 ps; routed, S13's slow
       view gives 207.8 to 248.0 ps from the pin, against S11's 231.8 to
       321.6 ps), and the slice pins' tree takes the tree builder's
       double-width rule. Still open: the top's own registers spread over
       about 180 ps at the tree stage (T14x), which tighter clusters and gate
       copies in the top did not narrow (ctsA, ctsC); the top's leaf tuning
       bounded by the hierarchy's latest sink and the slice pins balanced
       after routing, in the top's rebuild.
     - scripts/flat_timing.py clock measurement by group; runs S12, S13,
       T14x, ctsA, ctsC (runs/tenth_pass.rst) and the top's rebuild
   * - R4-2
     - u_fill/slice_fill_data[91] into slice 7 fails setup by 25.7 ps in the
       flat run and passes at +13.0 ps in the top's run through the slice's
       view; job_data[50] into u_intake/ray_data[50] fails hold by 8.3 ps
       flat and passes at +3.4 ps in the top's run.
     - high
     - The hold case: the flat run counted the ports from the mean of every
       register in the hierarchy, read before the parasitics, where the
       top's run counts them from a register of the top. The top's run is
       right, and the flat run now reads the top's sign-off constraints. The
       setup case: the views left out the slice's on-chip variation and
       timed its inputs at 0 ps of transition. The views now carry both, and
       the top's run reads -23.2 ps on that path against -25.7 ps flat.
       The rebuilt top T14 on S13's views reads -7.86 ps flat on its
       crossings before its repair rounds.
     - scripts/flat_timing.py on F18 with S11 and on T14 with S13; the top's
       sign-off timing with S11's new views (runs/ninth_pass.rst,
       runs/tenth_pass.rst)
   * - R4-3
     - The four-state core test leaves fill_ready unknown after a core reset
       alone from power-on, because CONTROL.fill_enable is in the register
       port's domain, while the interface promised every output known once
       its own reset was asserted.
     - medium
     - *Arbutus-RSU interface*, section *Power-on*, now requires both resets
       together at power-on and gives, for each control output, the resets
       that define it. The RTL is frozen, so fill_ready stays undefined in
       that case, as now specified.
     - scripts/four_state.py (power-on, each reset alone, mid-traffic, and
       each reset alone from power-on, at exactly the minimum length)
   * - R4-4
     - The north links' 324 nets run about 140 um down the 3.84 um channels
       on M3, with port slew 301 ps of 320, clock slew 58.6 of 60 and port
       skew 47.2 of 49 on F18, and the first 940 ps round missed by 48.2 ps
       on two channel wires. Probes found no M7 over a slice.
     - medium
     - A probe showed that the global router also takes the layer above a
       block's highest obstruction, so the slice's M6 obstruction closed M7.
       The top reads the abstract with its obstruction up to M5 and closes
       M6 over the slices itself, and the side groups of north pins stand
       over the middle north slices. On S13's global-route views (T14x) 201
       of the 324 north nets take M7 in the global route, with no overflow.
       Port slew, clock slew and port skew are measured on the rebuilt top.
     - probe in runs/ninth_pass.rst; top global routes m7test and T14x
       (runs/tenth_pass.rst); the top's rebuild T14
   * - R4-5
     - The top's second 940 ps round stopped twice on RSZ-0074, on a kept
       global route that reaches 1 of 8 pins; make repair-top runs the same
       kind of round.
     - medium
     - Every round now removes the signal wires and routes the netlist
       globally before its repair (a global route of a routed database
       routes nothing).
     - run G2 (runs/ninth_pass.rst)
   * - R4-6
     - tb/vectors (generated by tb/gen_vectors.py) sat outside tests/cases,
       and the SRAM simulation model was committed twice.
     - low
     - Vectors in tests/cases/vectors, one copy of each model in
       tests/cases/models; every generated file names its generator.
     - make unit-tests, the benches of both levels, scan shift
   * - R4-7
     - make ci took 45 minutes at commit 7c54031 on a loaded machine,
       against an aim of 20.
     - low
     - None needed now: CI's run at the landing of commit 955e1f4 took
       1,039 s (17.3 minutes) from an empty checkout, with the unit tests,
       both levels' sign-off checks and the flow side by side (make ci -j4).
     - CI's own timing, stated in the README
   * - R5-1
     - A ray from (-13, -13, -4) towards (5, 0, 0) through a strand from
       (0, 0, 0) to (10, 0, 0) of radius 0.005 gave no hit. The body's
       quadratic dropped terms that vanish only for an exactly unit direction,
       and its discriminant cancelled in FP32 (k1sq and kk both about 21022
       against a true 0.09). Thin strands seen from afar missed 1 to 13% of
       the rays aimed at their axis.
     - high
     - The swept test now works across the ray with the common perpendicular
       of the ray and the axis, and takes the body's roots from the sphere of
       the swept family that the ray meets. Its body roots were changed
       again with R6-1.
     - tests/test_swept_accuracy.py against a geometric reference in double
       precision, the lane's directed tests at MULS = 2, 3 and 4, and the
       bench's swept run with distance bounds
   * - R5-2
     - make signoff ran the SLVT share, idle power and flat timing on the
       980 ps databases only, and the 940 ps rounds repair with all three
       threshold voltages and no cap of their own.
     - medium
     - The ECO revision runs the three checks on its last round of each
       level (flat-timing-eco, vt-share-eco, idle-power-eco), and a failure
       fails make signoff.
     - make eco-revision
   * - R6-1
     - Ends r0 = 1 at (0, 0, 0) and r1 = 0.3 at (10, 0, 0). A ray from
       (22.979424, -1.1563579, -0.38808471) close to parallel with a line of
       the cone reported 22.08848, a point inside the hull (the entry is
       13.07112), and a ray starting inside at (8.421875, -0.140625,
       0.140625) reported no hit (the exit is 1.56808). One of bb +- m2 sg
       cancelled to the order of k2 and was then divided by k2.
     - high
     - The body's roots come from k2 y^2 + 2 mb y + cb = 0 in product form,
       qb / k2 and cb / qb, and a root counts when its sphere -u / d2 lies
       between the ends.
     - the lane's directed tests at MULS = 2, 3 and 4, tests/test_model.py,
       tests/test_swept_accuracy.py and the bench's swept run against the
       geometric reference
   * - R6-2
     - r0 = 1, r1 = 1 - 2^-13, the axis rising 2^-12 over 10, and a ray along
       +x at y = 1 + 2^-15 reported 29.986 against 22.49999 (7.5 r1).
       (r0sq + r1sq) - 2 r0 r1 cancelled to +0.
     - high
     - rd = r0 - r1 is formed first and squared.
     - the lane's directed tests, the bench's swept run and
       tests/test_swept_accuracy.py
   * - R6-3
     - r0 = 4, r1 = 2^-10 and a length of 1000, crossed at right angles near
       end 1, reported 4.0 against 3.998624 (1.4 r1). dl summed terms near
       p r0^2 = 1.6e7 to a result near 1.9.
     - medium
     - dl = p rn^2 - k2 hh with rn = r0 + al rd, the radius at the common
       perpendicular, which cancels only for a grazing ray.
     - the lane's directed tests, the bench's swept run and
       tests/test_swept_accuracy.py
   * - R6-4
     - A capsule of radius 1e6 and length 5e6 reported its axis point, a ray
       1.4e6 outside a body of about 3e6 reported a hit, and a capsule of
       radius 1e-7 and length 1e-6 reported its axis point. The product
       dl * d2 overflowed or was flushed.
     - medium
     - rt = sqrt(dl) * sqrt(d2), so that no value grows beyond the fourth
       power of the body's lengths. This takes a fourth square root and sets
       the swept period to four intervals (R6-5).
     - the lane's directed tests, the bench's swept run and
       tests/test_swept_accuracy.py
   * - R6-5
     - The swept test needs four issues of the square-root unit, one test
       every 48 / MULS cycles (16 at MULS = 3) against the specification's
       36 / MULS (12).
     - medium
     - None within the rate: each body root takes a divide so that it does
       not cancel, and the discriminant's range takes a square root of each
       factor. The miss stands in signoff/pending (swept_rate).
     - the lane test's swept rate at MULS = 2, 3 and 4
   * - R6-6
     - A family-B strand seen from about 3000 at an angle of about 1e-3 to
       its axis reported 2877.4536 against 2877.3534 (2.0 times the smaller
       radius).
     - low
     - None: the error is the rounding of c0 - o, about 2^-24 times the
       distance, divided by the angle, which the FP32 inputs carry. The
       interface states it.
     - tests/swept_probe.py
   * - R6-7
     - The testbench's geometric reference called a hit a miss when the
       closest approach of ray and axis fell on one of its grid points: ray
       from (5, -5, 0.5) along +y, end 0 of radius 0 at the origin, end 1 of
       radius 1 at (10, 0, 0), entry 4.9497481.
     - low
     - The bracket around the smallest sample takes its neighbours by value,
       so a repeated point no longer hides the deepest one.
     - tests/test_swept_accuracy.py
