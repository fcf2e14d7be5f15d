===================================================================
Seventeenth pass: the swept test along a line of the cone
===================================================================

The swept test of commit 3a39b56 lost hits and reported points inside the
hull for rays close to parallel with a line of a tapered body's cone. This
pass finds the cause, changes the lane twice, adds tests that bound every
distance by a geometric reference, and lays the slice out again from the
changed RTL on the outline fixed at RTL freeze. Runs are named as in
runs.rst.

The fault
=========

Ends (0, 0, 0) of radius 1 and (10, 0, 0) of radius 0.3, whose cone lines
run at sin = 0.07 to the axis, with both resets done and CONTROL at 0x7.
Ray A starts at (22.979424, -1.1563579, -0.38808471) outside the hull, ray
B at (8.421875, -0.140625, 0.140625) inside it, both within a relative 1e-5
of the cone's angle. The lane of 3a39b56 gave, at MULS = 2 and 4:

- ray A: a hit at 22.08848 (0x41B0B535), 0.61 inside the hull on the far
  side of cap 0, where the hull's entry is 13.07112;
- ray B: no hit, where the ray leaves through the body at 1.56808.

The body's roots were -(m2 / k2) w -+ sg with w = bb +- m2 sg. Near a line
of the cone k2 = p - rdsq tends to 0 and one of the two w cancels to the
order of k2. The root was then that cancelled w times m2 / k2 (-4.1e6 in
ray A), and its validity tested the sphere -w / k2, so the rounding of w
decided both. In ray A the body's entry was dropped and the minimum fell to
cap 0's far side; in ray B the body's exit was dropped and cap 0's exit lay
behind the origin.

tests/swept_probe.py (seed 2024) on the model of that lane, rays at the
cone's angle times (1 + dev), error in units of r1::

    |dev| 1e-8 to 1e-7        4000       0        30.47    1142
    |dev| 1e-5 to 1e-4        4000       0        30.48     142
    |dev| 1e-4 to 1e-3        4000       0      0.03044       0
    1/0.3 0.0001 in           4000     209        30.33    1029
    0.1/0.03 0.0001 out       4000       0        330.3    1032

The bench did not see it, since it checked the lane against the model,
which shares the formula, and its swept distance bounds held only the
thin-strand families.

First change: the body in product form
======================================

Commit ef33612 wrote the body as k2 y^2 + 2 (m2 bb) y + cb = 0, with its
larger root qb / k2 and the other cb / qb, and a root counted when its
sphere -u / d2, u = bb - m2 y, lay between the ends. Neither root divides a
cancelled value by k2. Rays A and B then gave 13.071118 (0x4151234D) and
1.568081 (0x3FC8B6E0), and the probe's cone rows fell to 2.1e-5 r1. The
program took 38 multiplies, 3 square roots and 3 divides, a swept test
every 19, 13 or 10 cycles at MULS = 2, 3 and 4. Its slice synthesized to
58,709 cells and 10,409 um² (S18). S18 was stopped in detailed routing
when the review below found faults in this lane.

Review of the changed lane
==========================

Degenerate, tapered and scaled bodies were worked through the product-form
program against the reference in double precision. Four faults came out
(design review rows R6-2 to R6-4):

- Nearly equal radii, r1 = r0 - 2^-13: rdsq = (r0sq + r1sq) - 2 r0 r1
  cancelled to +0, and a ray along a line of the cone gave 29.986 against
  22.49999, 7.5 r1 out.
- A strong taper, r0 = 4 and r1 = 2^-10 over 1000: dl summed terms near
  p r0^2 = 1.6e7 to a result near 1.9, 4.0 against 3.998624, 1.4 r1 out.
- A capsule of radius 1e6: dl * d2, of the sixth power of the body's
  lengths, overflowed, and rays outside the hull reported hits.
- A capsule of radius 1e-7: the same product was flushed to zero and the
  body was lost.

A fifth finding is the swept rate (R6-5, below). A sixth, rays at a shallow
angle to the axis of a long strand seen from afar, is the rounding of
c0 - o in the FP32 inputs divided by the angle (R6-6), and the interface
states it. The testbench's geometric reference also called a hit a miss
when the closest approach fell on one of its grid points (R6-7), and was
mended.

Second change: the lane of commit bd68929
=========================================

rd = r0 - r1 is formed first and squared. dl = p rn^2 - k2 hh with
rn = r0 + al rd, the radius at the common perpendicular of ray and axis,
which cancels only for a grazing ray. The body's discriminant is taken as
sqrt(dl) * sqrt(d2), so that no value grows beyond the fourth power of the
body's lengths. Every review case then lies within 0.002 of the smaller
radius of the reference, and a capsule of radius 1e9 and length 5e9 is
still exact.

The program takes 40 multiplies, 4 square roots and 3 divides. With one
square-root unit that accepts an operation every 12 / MULS cycles, a swept
test starts every 48 / MULS cycles (24, 16 and 12 at MULS = 2, 3 and 4),
against the specification's 36 / MULS. No program within that rate was
found that keeps both roots free of cancellation and the discriminant in
range, so the miss stands in signoff/pending (swept_rate). The longer
period leaves the schedule more room, and the swept latency falls from 200
to 178 cycles at MULS = 2 (157 at MULS = 3, 153 at MULS = 4). The slice
synthesizes to 2,178 fewer cells than with the lane of 3a39b56; the cause
was not analysed.

Tests
=====

The lane test (tests/lane/run_lane.py) adds rays A and B, cone rays from
both sides and the review's cases, 27 directed swept cases at MULS = 2, 3
and 4, all passing. tests/test_swept_accuracy.py checks 24,000 rays in three
bands of deviation (1e-4, 1e-3 and 1e-2), from outside and inside, both
orders of the radii, and the review's extreme bodies against the geometric
reference, 71 tests passing. The bench's swept run sends rays A and B after
both resets and 288 cone rays and the four extreme bodies, 385 rays and 553
distances, each within a tenth of the smaller radius of the reference's
entry or final exit. On the RTL of 3a39b56 (commit 14314b9) the run failed
with 4 of 309 distances out of bounds, and the model of that lane puts 75 of
the 553 out. On the product-form RTL the run fails on exactly the four
extreme bodies. On bd68929 it passes.

The new RTL draws a new set of mutants, and at the top only 25 of 30 were
caught (85% needed). The bench's special run now also sends swept pairs
that the ray passes by with tmax = +inf, swept records with special
values and rays with special values against swept leaves, in every slice
(commit 4bcec46). A swept test with no valid candidate has NaN bounds, and
an adder that read a NaN operand as a number turned t_out into +inf, a hit
at +inf. That catches mutant 33 (NaN detection of adder 0 of slice 6): top
26 of 30 (17 of 20 in control logic), slice 27 of 30 (20 of 20).

tests/swept_probe.py (seed 2024, 4,000 rays a row), worst error in units of
the smaller radius:

.. list-table::
   :header-rows: 1

   * - Case
     - Lane of 3a39b56
     - Lane of bd68929
   * - Ray A
     - 22.08848, inside the hull
     - 13.071118 (0x4151234D), entry 13.07112
   * - Ray B
     - no hit
     - 1.568081 (0x3FC8B6E0), exit 1.56808
   * - Cone rows (c), every band
     - up to 30.48, 3,313 of 32,000 over 0.1
     - up to 2.1e-5, none over 0.1
   * - Random axis, radii 1 and 0.3, dev 1e-4, inside
     - 209 misses, up to 30.33
     - no miss, up to 1.8e-5
   * - Random axis, radii 0.1 and 0.03, dev 1e-4, outside
     - up to 330.3
     - up to 0.0043
   * - Thin strands (a), family B from outside
     - 0.04227
     - 0.04628
   * - Strand radius 0.005 seen from (-13, -13, -4)
     - 22.55273 (0x41B46BFF)
     - 22.55273 (0x41B46BFF)
   * - Swept rate at MULS = 2
     - 18 cycles
     - 24 cycles (specification 18)
   * - Swept latency at MULS = 2
     - 200 cycles
     - 178 cycles
   * - Slice at synthesis
     - 57,658 cells, 10,262 um²
     - 55,480 cells, 9,903.6 um²

The shallow-angle rows (b) are the same on both lanes, within 1.33 times the
rounding estimate.

S19, the slice from the lane of bd68929
=======================================

``make slice-finish NUM_CORES=8`` on the outline fixed at RTL freeze
(commit 158fee8's RTL). The first try reached detailed routing and was
ended with its machine; the second ran from synthesis on a new machine and
gave the same figures up to that stage.

Synthesis gives 55,480 cells and 9,903.6 um², 25.5% of it sequential. The
floorplan puts the cells with their scan twins and the SRAMs at 53.0% of the
frozen core, and the floorplan check reads 51.9% on the placed cells
(window 49 to 55%, S15 53.9%), with one chain of 8,643 scan flops. The
clock tree stage estimates +0.25 ps of setup and +14.13 ps of hold, and the
global route has no overflow (444,932 um of wire). Detailed routing took
1 hour 48 minutes and ended with 0 violations, and the whole run 2 hours 13
minutes.

.. image:: img/rsu_slice_s19_routed.png

*S19 routed, from the flow's final report: the two banks at the west and
east edges with their pins facing the lane between them, and the pins on
the north edge.*

Sign-off's timing, slew and clock checks on it, before any repair round
(``signoff run signoff/rsu_slice.toml -D variant=base --only
parasitics,slack,electrical,clocks -j4``)::

    PASS  electrical   13 of 13 items passed, 207 s
    PASS  parasitics   3 of 3 items passed, 211 s
    PASS  slack        36 of 36 items passed, 212 s
    PASS  clocks       10 of 10 items passed, 611 s
    setup/func/SS 0.002363 ns (at least 0), u_lane/program_q$_SDFF_PN0_/QN to u_lane/operand_q[83]$_DFF_P_/D
    hold/func/FF 0.007251 ns (at least 0), u_banks/fill_data_q[149]$_SDFFE_PN0P_/QN to u_bank_odd/u_ram/wd_in[21]
    slew/func/SS 0 pins over; worst u_lane/g_gate[7].u_gate/u_cell_clone_99/ENA 0.2869 ns (at most 0.32)
    clocks slew/func/TT 58.889 ps (at most 60), u_banks/test_rec0[118]$_SDFFE_PN0P_/CLK; 0 of 8643 pins over
    port_skew/func/SS/clk_core 0.021897 ns (at most 0.049); 0 of 1312 port registers over

S15, the same flow on the lane of 3a39b56, missed on 7 slew pins and on
clock slew before its repair round. S19 meets both, but with 2.4 ps of
setup and 1.1 ps of clock slew to spare, so the repair round of ``make
signoff`` runs on it as on S15.

R19, the slice's repair round
=============================

``make repair-slice NUM_CORES=8`` on S19 took 2 hours 7 minutes. It split
three clock leaves that reach beyond 40 um over 9 buffers, repaired on
sign-off's extraction and routed every net again from its guides::

    parasitics: changed nets from the global route, the others from sign-off's extraction, setup 2.36 ps (TNS 0.00), hold -0.95 ps
    after repair (changed nets estimated): setup 18.84 ps (TNS 0.00), hold 5.27 ps
    changes: 38 added, 3 removed, 1 resized, 0 moved, 42 of 61084 instances (0.07%), largest move 0.00 um

The full sign-off run (``signoff run signoff/rsu_slice.toml --record
-j4``, 34 minutes)::

    FAIL  electrical   7 of 13 items passed, 462 s
            fail slew/func/SS: 5 pins over; worst u_lane/_24340_/A2 0.3219 ns (at most 0.32), u_lane/_28252_/B1 0.3218 ns (at most 0.32)
            fail slew/func/FF: 14 pins over; worst u_lane/_24340_/A2 0.3381 ns (at most 0.32), u_lane/_28252_/B1 0.338 ns (at most 0.32)
    SIGNOFF FAIL rsu_slice (not signed off): 26 passed; failed: electrical

Setup is +17.7 ps and hold +6.2 ps at FF, clock slew falls from 58.9 to
28.5 ps at TT, and DRC, LVS, equivalence, gate-level simulation, IR drop
(0.43% VDD, 0.49% VSS) and mutants (27 of 30) pass. Every pin over the
limit is a load of one lane net, u_lane/net5852 (a BUFx10 placement buffer
with 43 loads), which S19 drove within 287 ps. The round left its driver
and loads as they were; its wires came out slower when every net was
routed again, as T18's rounds moved paths that they did not
touch (runs/sixteenth_pass.rst).

S19's full sign-off run
=======================

Since S19 met the timing, slew and clock checks before the round, the full
sign-off run was made on it too (``signoff run signoff/rsu_slice.toml -D
variant=base -j4``, 40 minutes, beside the top's flow)::

    SIGNOFF PASS rsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +2.4 ps, hold +7.3 ps at FF, IR drop 0.42% (VDD) and 0.49% (VSS),
mutants 27 of 30. So the slice with the present lane has a database that
signs off at 980 ps, the flow variant base, while the variant final that
``make signoff`` and the slice's sign-off configuration name, R19, misses
on slew. The top's revision run was started on R19's views.

t19, the top on S19's views
===========================

While the slice's repair round ran, the top was taken from synthesis to
global route on S19's views as a trial (flow variant trial19, 6 threads,
about 25 minutes), to see whether the new slice's ports change the top's
timing before the revision's own run on the repaired slice. Against T18 on
R16's views (the lane of 3a39b56):

.. list-table::
   :header-rows: 1

   * - Figure
     - T18
     - t19
   * - Setup at the tree stage (estimate)
     - -71.18 ps
     - -60.90 ps
   * - Hold at the tree stage (estimate)
     - +12.95 ps
     - +14.14 ps
   * - Setup before and after the global route's repair (estimate)
     - -158.98 ps, +0.08 ps
     - -110.33 ps, +0.11 ps
   * - Global route overflow
     - 0
     - 0

The worst endpoints before the repair were a fill link register
(u_fill/port_data[129]) and then slice 7's fill_data pins. Sign-off's early checks pass on
S19's placement and on t19's synthesized netlist (constraints and taps).
t19 was not routed.

T19, the top on R19's views
===========================

The revision's chain went on from R19 (``make views-slice``, ``make
synth-top``, ``make top-finish NUM_CORES=8``): 2 hours 1 minute, detailed
routing 1 hour 29 minutes with 0 violations. Sign-off's timing, slew and
clock checks, before any repair round (``signoff run
signoff/arbutus_rsu.toml -D variant=base --only
parasitics,slack,electrical,clocks -j8``)::

    fail setup/func/SS: -0.015433 ns (at least 0), res_ready to u_output/res_data[39]$_SDFFE_PN0P_/D; 25 of 14108 endpoints miss, by 0.16 ns in all
    fail hold/func/FF: -0.018204 ns (at least 0), job_data[222] to u_intake/ray_data[222]$_SDFFE_PN0P_/D; 27 of 14108 endpoints miss, by 0.1289 ns in all
    fail slew/func/SS: 48 pins over; worst res_data[26] 0.4612 ns (at most 0.32), place16503/A 0.4409 ns (at most 0.32)
    fail slew/func/TT: 86.036 ps (at most 60), u_intake/ray_data[221]$_SDFFE_PN0P_/CLK; 4 of 4994 pins over

T18 on R16's views read -14.9 ps of setup, -5.7 ps of hold at FF and 50
slew pins at the same stage. The top's repair rounds (``make repair-top``)
have not run on T19, and its flat timing and clock through the hierarchy
were not measured.
