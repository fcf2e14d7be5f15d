============================================================
Thirteenth pass: the swept test on thin strands, and S14
============================================================

The swept test missed rays through thin swept spheres seen from afar, so this
pass changed the lane's swept program and rebuilt the slice from synthesis.
The machine that held T15b and its repair rounds was replaced before the pass,
so every database here is new. Runs are named as in runs.rst.

The swept test on thin strands
==============================

A strand from (0, 0, 0) to (10, 0, 0) of radius 0.005, and a ray from
(-13, -13, -4) towards (5, 0, 0) with tmax +inf, returned no hit. The ray
enters the body at 22.5527. The old program wrote the body's quadratic about
the point o + b0 d and took its discriminant as hq = k1sq - kk. Two of its
terms vanish only for an exactly unit direction, and no FP32 direction off the
axes is exactly unit. With them, k1sq and kk are both about 21022, where FP32
values lie 0.002 apart, against a true hq of 0.09, and the lane got -0.0117
and dropped the body.

The new program (*Arbutus-RSU interface*, section *Swept test*) works in the
plane across the ray. It takes the axis part across the ray (ap), the common
perpendicular n of the ray and the axis, and the body's discriminant as
p (r0^2 - hh) + rd^2 ll0 + 2 r0 rd q, whose terms do not cancel for a thin
strand. The body's roots come from the sphere of the swept family that the
ray meets, with its position along the axis -w / k2 as the test, and the caps
use the same perpendicular. It keeps the budget of 36 multiplies, 3 square
roots and 3 divides. The divider gains a form that returns +0 for an infinite
or NaN quotient, because a ray along the axis gives al = 0 / 0, which must
read 0 there (the worked example). The first lane run at MULS = 3 and 4 failed
on the new program's storage: it needs more than the 32 register chains that
the numbering allowed, and 6 adders at MULS = 4 overlapped the multipliers'
slots. Both limits were raised, with a check on the second.

Against a geometric reference in double precision (tb/swept_reference.py, the
union of the balls between the two ends), ``python3 tests/swept_probe.py
--rays 20000 --band-rays 4000 --seed 2024`` gives:

.. list-table::
   :header-rows: 1

   * - Rays
     - Old program (commit 66e4ac2)
     - New program
   * - Family A (radius 0.001 to 0.01, length 2 to 10, from about 20 units)
     - 1940 of 2000 hit, worst 6.37 radii, 647 hits over 0.1
     - every ray hits, worst 0.0090 radii
   * - Family B (radius 0.05 to 0.5, length 200 to 1000, from about 3000 units)
     - 1741 of 2000 hit, worst 46.2 radii, 1078 hits over 0.1
     - every ray hits, worst 0.042 radii
   * - The rays from (-13, -13, -4), (-10, 7, 3) and (17, 2, -9) through (5, 0, 0)
     - no hit; 0.19 and 0.26 radii off
     - 22.552732, 16.81156, 15.12454 (exact entries 22.552736, 16.8116, 15.1245)

The old program's figures are from the same tests on a copy of commit
66e4ac2. Two limits remain and are stated in the interface. Rays within about
4e-5 relative angle of a line of a cone's body (r0 = 1, r1 = 0.3, length 10)
come out up to 30.5 r1 off, because w cancels there and mu grows; the old
program, with its product of roots, stayed within 0.005 r1 there. Rays at a
shallow angle to the axis of a family B strand carry the rounding of c0 - o
over that angle (0.42 radii at 0.01 to 0.02 rad, 4.7 radii at 0.001 to
0.002 rad). With a 2000-ray sample of family B, about one sample in eight
holds such a ray beyond 0.1 radii, so the family tests pass on their chosen
seeds, and a change of seed can fail them on a shallow ray.

The swept latency grew from 147 to 200 cycles at MULS = 2 (166 at MULS = 4),
and the slice synthesizes to 57,658 cells (10,262 um2) against 54,432
(9,732 um2). The slice testbench's backpressure case waited a fixed 400 cycles
for the lane to hold and now waits for the hold with a bound derived from the
latency. Sign-off's bench passes on RTL with the new vectors (16 of 16 items),
the swept run with 259 distances inside their geometric bounds, and the
throughput figures are unchanged (1333 and 1153.5 tests per kcycle).

S14: the slice with the new lane, and its outline
=================================================

S14 was built from synthesis with the new lane (commit 3a39b56) on an empty
build/, 8 threads, and passed sign-off at 980 ps with ``--record``::

    SIGNOFF PASS rsu_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - S13
     - S14
   * - Setup slack, SS
     - +7.1 ps
     - +12.5 ps
   * - Hold slack, FF
     - +10.3 ps
     - +6.7 ps
   * - Clock skew (sign-off's clocks check)
     - 30.3 ps
     - 42.3 ps
   * - Port-register skew, SS
     - 18.7 ps
     - 25.4 ps
   * - Cells placed, cell area
     - 8,176.7 um2
     - 63,192 cells, 8,867.1 um2
   * - Die
     - 155.904 x 136.080 um
     - 160.320 x 139.860 um
   * - Wire, static IR drop, power
     - 326,924 um
     - 357,028 um, 0.45%, 38.1 mW

Its detailed route took four iterations to reach no violation (21,124,
2,809, 2,019, then 42), about 85 minutes beside the top's flow. Its SLVT
share is 25.1% of the slice alone (``scripts/vt_share.py --top none``), its
scan chain of 9,277 flops passes the shift simulation, and the eight slices
under the RTL top draw 24.81 mW idle against 282.03 mW at full load, 8.8%
(``scripts/idle_power.py --top rtl``, TT, zero-delay activity).

The slice's floorplan sizes its core from the synthesized cell area at 52%
(flow/rsu_slice/floorplan.tcl). The new lane added 611.5 um2 at synthesis
(8,176.0 against 7,564.5 um2, SRAMs 2,809.0), nearly all of it in register
chains: the swept program holds its values over 200 cycles instead of 147,
and the lane's storage went from 92 to 127 stages of 32 bits. S14's outline
therefore grew to 160.320 x 139.860 um, and the top built on it (T16) to
670.272 x 335.340 um, against the 647.424 x 323.730 um fixed at RTL freeze
and the locked die area of 209,500 to 209,600 um2. Within the frozen outline
the slice would start at 55.1% (10,985 um2 over a core of 19,950.6 um2),
against 52% and the floorplan check's window of 49 to 55%. So neither S14
nor T16 is a revision to deliver. Cutting the lane's storage back towards 92
stages would meet both targets: the longest holds are b0 (10 stages), k2 (8),
m2 (7), mu (6, computed as early as the divider allows and read 95 cycles
later), b' (6) and s0 (5). The slice's ECO rounds at 940 ps on S14 were
started and stopped for that reason.

T16 was built from synthesis on S14's global-route views, 6 threads to the
tree stage and 8 from the global route, with the flow of T15b unchanged. The
tree stage read -86.30 ps (TNS -1.281 ns); the gate balance put 93 delay
buffers on 63 gates and the ungated registers' tree (means 359.0 to 477.8 ps
before, 463.6 to 486.2 ps after), and the slice pins came at 284.9 to
286.6 ps. The global route's setup repair went from -84.81 ps
(u_dispatch/pend_even[4]) to +0.08 ps, stalling for about 100 passes at
-36.15 ps on the fill bus into slice 3 (g_slice[3].u_slice/fill_data[139])
before it closed, with no overflow. Detailed routing was stopped in its
third iteration (2,606 violations) once the outline was found grown.

S15 is S14's synthesis placed and routed again on the frozen core (commit
089f204), 12 threads. Its floorplan reads::

    Floorplan: cells 8176.0 um2, SRAMs 2809.0 um2, core 151.416 x 131.760 um at 55.1%
    Floorplan: die 155.904 x 136.080 um

Its global route has no overflow and its estimate +0.34 ps of setup after the
repair (the tree stage read +0.67 ps). The floorplan check passes on its
global placement, with the slice at 53.9% of the core. Its detailed route
needed 25 minutes for the first iteration (20,503 violations), 36 for the
second (2,919) and six iterations in all, about 105 minutes on 12 threads.
The full sign-off run with ``--record``::

    SIGNOFF FAIL rsu_slice (not signed off): 25 passed; failed: clocks, electrical
    fail slew/func/SS: 7 pins over; worst u_lane/_31767_/A2 0.3309 ns (at most 0.32)
    fail slew/func/TT: 64.361 ps (at most 60), u_banks/test_rec0[114]$_SDFFE_PN0P_/CLK; 4 of 9277 pins over

Setup is +17.4 ps at SS and hold +6.4 ps at FF, clock skew 36.6 ps, port
skew 18.8 ps, static IR drop 0.43%, SLVT share 25.4% of the slice, and its
scan chain of 9,277 flops passes the shift simulation. The die is the frozen
155.904 x 136.080 um, and sign-off reads the cells at 58.5% of the core. The
two misses are small and sit in nets that the denser placement made longer.
The slice flow has no repair round after routing at 980 ps, so they stand in
signoff/pending until one is added.
