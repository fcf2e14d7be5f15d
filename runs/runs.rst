=================
Arbutus-RSU runs
=================

Each row is one flow run that decided something. Timing is at the slow
corner with 5% derates and 30 ps of setup uncertainty, on estimated
parasitics, at clk_core = 980 ps. WNS and hold are in ps, TNS in ns. Runs S1
to T1 were made on the RTL at MULS = 3, before MULS was set to 2, and S4 is
the CI stage of ``make ci`` at MULS = 2 (commit 14112b9). Their
records are in trial_placement.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - S1
     - rsu_slice
     - global placement
     - -119.6
     - -256.4
     - -2.0
     - 51 tiles (0.07%)
     - not routed
     - 11,680 um2, 51%
   * - S2
     - rsu_slice
     - clock tree, insertion delay of the gates not counted
     - -136.5
     - -253.4
     - +14.2
     -
     - not routed
     -
   * - S3
     - rsu_slice
     - clock tree, stock settings
     - -51.5
     - -48.9
     - -37.5
     -
     - not routed
     - 12,718 um2, 56%
   * - T1
     - arbutus_rsu
     - detailed placement, ideal clocks
     - -337.9
     - -264.5
     - -15.9
     - 271,661 tiles (36.6%)
     - not routed
     - 694.8 x 347.5 um die, 83.3% with slices

   * - S4
     - rsu_slice
     - global placement (MULS = 2)
     - -79.5
     - -6.1
     - +14.5
     - 219 tiles (0.34%)
     - not routed
     - 10,125 um2, 51%, core 151.3 x 131.5 um

   * - S5
     - rsu_slice
     - GDS, full sign-off run
     - +15.9 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0 at global routing
     - 0 router markers, drc passed
     - 8,151.5 um2 of cells, core 151.3 x 131.5 um
   * - S6
     - rsu_slice
     - clock tree with SLVT clock buffers (S5's placement)
     - +0.8
     - 0
     - +14.8
     -
     - not routed
     -
   * - T2
     - arbutus_rsu
     - detailed placement, ideal clocks (MULS = 2, slice views of S5's tree)
     - -288.7
     - -2.5
     -
     - 0 at a trial global route
     - not routed
     - 647.2 x 323.7 um die
   * - T3
     - arbutus_rsu
     - global route, after repair (-251.8 after the clock tree)
     - -229.0
     - -62.6
     - -4.9
     - 0
     - not routed
     - 647.2 x 323.7 um die
   * - S7
     - rsu_slice
     - GDS, full sign-off run (SLVT clock buffers, packed arrays)
     - +7.7 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 router markers, drc passed
     - 8,113.6 um2 of cells, core 151.4 x 131.5 um
   * - T4
     - arbutus_rsu
     - global route, after repair (slice views of S7, slices on their own clock tree)
     - -0.8
     - -0.001
     - +15.0
     - 0
     - not routed
     - 647.2 x 323.7 um die
   * - S8
     - rsu_slice
     - GDS, full sign-off run (trimmed ungated branch, 10% repair margins)
     - +7.8 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0 router markers, drc passed
     - 8,074.1 um2 of cells, core 151.4 x 131.5 um
   * - T5
     - arbutus_rsu
     - global route, after repair (T4 with the clock gates balanced)
     - +0.05
     - 0
     - +15.0
     - 0
     - not routed
     - 647.2 x 323.7 um die
   * - T4
     - arbutus_rsu
     - GDS, detailed route of T4's global route, sign-off run in part
     - -100.2 (extracted, no repair after routing)
     - -7.94
     - -3.3
     - 0
     - 0 router markers
     - 647.2 x 323.7 um die
   * - S9
     - rsu_slice
     - GDS, full sign-off run (trim to every port register, SRAM clock buffers)
     - +5.6 (sign-off)
     - 0
     - +1.9 (sign-off, FF)
     - 0
     - 0 router markers, drc passed
     - 7,999.3 um2 of cells, core 151.4 x 131.5 um

   * - S9R
     - rsu_slice
     - repair on S9's extracted parasitics, detailed route again: stopped at half of its first iteration (720,830 violations, every net routed anew)
     - +5.6 (extracted, before repair)
     - 0
     - +1.9
     - 0
     - not finished
     - 6 cells added

   * - T6
     - arbutus_rsu
     - clock tree (S9's views, slice first in each chain, global route with M2 to M6 closed around the slices not finished)
     - -0.17
     - -0.0002
     - +14.6
     -
     - not routed
     - 647.4 x 323.7 um die
   * - S10
     - rsu_slice
     - GDS, full sign-off run (slew repair 20% inside the limit, scan buffer supplies)
     - +12.3 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 router markers, drc passed
     - 8,044.6 um2 of cells
   * - T7
     - arbutus_rsu
     - global route failed (GRT-0116), M2 to M6 closed around the slices
     - -0.17 (clock tree)
     -
     - +14.6 (clock tree)
     - 32,411
     - not routed
     - 647.4 x 323.7 um die
   * - T8
     - arbutus_rsu
     - global route (0 overflow after 23 extra iterations), stopped in the incremental route after repair
     - -0.29 (clock tree)
     -
     - +14.0 (clock tree)
     - 0
     - not routed
     - rows in the channels, north pins over the middle channel
   * - T9
     - arbutus_rsu
     - clock tree, stopped (north pins in three groups in bus order)
     - -316.4 (clock tree repair, u_intake clock-gate enable)
     -
     -
     -
     - not routed
     - 647.4 x 323.7 um die
   * - T10
     - arbutus_rsu
     - detailed routing (global route with no overflow after 3 extra iterations, 281 hold buffers)
     - +0.35 (global route repair)
     - 0
     - +15.0 (global route repair)
     - 0
     - 135 to 150 markers from iteration 20 on, all M5 beside the ends of VSS straps at the north slices' pin edge
     - north pins in three groups, handshake pins in the middle group
   * - S11
     - rsu_slice
     - GDS, full sign-off run: SIGNOFF PASS
     - +10.2 (sign-off, SS)
     - 0
     - +8.6 (sign-off, FF)
     - 0
     - 0
     - 8,045 um2 of cells, 54.7%
   * - T11
     - arbutus_rsu
     - clock tree, stopped (tag, leaf and result pins in the middle group)
     - -221.5 (clock tree, u_intake clock-gate enable)
     - -18.8
     - +14.5
     -
     - not routed
     - 647.4 x 323.7 um die
   * - E1
     - rsu_slice
     - ECO round at 940 ps on S10, stopped in detailed routing (DRT-1231 on an untouched net's pin)
     - -27.75 before, +5.01 after repair (changed nets without wire)
     - -0.093 before, 0 after
     - +8.1
     -
     - not finished
     - 82 of 59,680 instances changed
   * - E2
     - rsu_slice
     - first ECO round at 940 ps on S11 (variant eco940_1), every net routed again, sign-off
     - -29.80 before, +5.38 estimated after repair, -22.1 at sign-off (1 endpoint)
     - -0.092 before, -0.022 at sign-off
     - +8.6
     -
     - 0 (router), DRC and LVS pass at sign-off
     - 86 of 59,680 instances changed, largest move 0.05 um
   * - R10
     - arbutus_rsu
     - repair after routing at 980 ps on T10 (make repair-top), stopped in detailed routing
     - -88.7 before, +5.1 estimated after repair
     - -2.01 before, 0 after
     - -4.1 before, +5.3 after
     -
     - not finished
     - 393 of 46,050 instances changed (0.85%), largest move 0.86 um
   * - T12
     - arbutus_rsu
     - global route with a 60 ps setup aim, stopped in its hold repair
     - +5.9 (estimate)
     -
     - -32.3 with 916 endpoints before hold repair
     - 0
     - not routed
     - 1,106 buffers from slew repair, 1,425 Vt swaps
   * - T13
     - arbutus_rsu
     - routed (registered result word, hold margin 5 ps at global route), sign-off without DRC, no repair after routing
     - -2.6 at global route; -62.4 at sign-off (111 endpoints)
     - -2.99 at sign-off
     - +2.5 at global route; -11.6 at sign-off (FF, 46 endpoints)
     - 0
     - 0 (router)
     - 647.4 x 323.7 um die
   * - F13
     - arbutus_rsu
     - repair after routing on T13 at 980 ps (variant final), stopped in detailed routing
     - -62.4 before, -9.6 estimated after repair (u_intake/ready)
     - -3.06 before, -0.010 after
     - -12.9 before, +5.0 after
     -
     - not finished
     - 633 of 46,445 instances changed (1.36%), largest move 0.43 um
   * - E3
     - rsu_slice
     - second ECO round at 940 ps on E2 (variant eco940), every net routed again, sign-off
     - -22.10 before, +20.23 estimated after repair, +11.7 at sign-off
     - -0.022 before, 0 at sign-off
     - +8.9 at FF
     -
     - 0 (router), DRC and LVS pass, SIGNOFF PASS
     - 106 of 59,700 instances changed (0.18%), largest move 0.86 um
   * - F15
     - arbutus_rsu
     - repair after routing with clock tuning on T13 (variant tuned), detailed routing, stopped on 45 nets without guides
     - -62.4 before, +5.04 estimated after repair
     - -3.06 before, 0 estimated after
     - -12.9 before, +5.0 estimated after
     -
     - 0 (router), 45 nets left open
     - 702 of 46,445 instances changed (1.51%), 45 clock buffers among them
   * - F16
     - arbutus_rsu
     - F15 with the incremental global route opened before the tuning (variant final), routed, sign-off
     - +5.04 estimated after repair, -18.9 at sign-off (6 endpoints)
     - -0.062 at sign-off
     - -10.1 at FF (21 scan inputs)
     -
     - 0 (router), LVS and routing pass; 16 slew pins over on output port nets
     - 702 of 46,445 instances changed (1.51%)
   * - F17
     - arbutus_rsu
     - second repair round on F16 without tuning (variant final, now repair_2), routed, sign-off timing checks
     - -20.5 before, +19.6 estimated after repair, -18.9 at sign-off (1 endpoint)
     - -0.073 before, -0.019 at sign-off
     - -10.1 before, passes at sign-off
     -
     - 0 (router); 15 slew pins over on output port nets
     - 180 of 47,079 instances changed (0.38%), largest move 0.76 um
   * - F18
     - arbutus_rsu
     - third repair round on F17 with clock tuning for port skew and port repeaters (variant final), routed, sign-off
     - -20.3 before, +20.9 estimated after repair, +13.0 at sign-off
     - -0.020 before, 0 at sign-off
     - +3.4 at FF
     -
     - 0 (router); slew, port skew and clock slew pass
     - 56 of 47,229 instances changed (0.12%), largest move 0.27 um
   * - G1
     - arbutus_rsu
     - first ECO round at 940 ps on F18 (variant eco940_1), routed, sign-off timing checks
     - -26.97 before, +5.23 estimated after repair, -48.2 at sign-off (17 endpoints)
     - -2.173 before, -0.439 at sign-off
     - +4.7 at FF
     -
     - 0 (router); frozen check passes
     - 89 of 47,277 instances changed (0.19%), largest move 0.65 um
   * - G2
     - arbutus_rsu
     - second ECO round at 940 ps on G1 (variant eco940), stopped in the repair on a net whose kept global route reaches 1 of 8 pins (RSZ-0074)
     - -49.8 before (20 ps margin counted in the round's endpoints)
     - -0.466 before
     - +4.75 before
     -
     -
     -
   * - G2 (again)
     - arbutus_rsu
     - the same round with a fresh global route at its start: repair passed; detailed routing cut off at its fourth iteration (2,265 violations) when the machine was replaced
     - -49.80 before, +29.84 estimated after repair
     - -0.466 before, 0 estimated
     - +5.02 estimated
     - 0
     - not finished
     - 572 of 47,303 instances changed (1.21%), largest move 0.00 um
   * - F18, new views
     - arbutus_rsu
     - F18's sign-off timing with S11's views written with on-chip variation and input transition tables (-D views=build/s10/views_test, --only parasitics,slack)
     - -30.7 at sign-off (4 endpoints, into slices 0, 3 and 7)
     - -0.087
     - +3.4 at FF
     -
     -
     -
   * - S12
     - rsu_slice
     - S11's placement with clock-gate copies (422 of 29 gates), clock tree; detailed routing cut off in its first iteration when the machine was replaced
     - registers 258.4 to 284.0 ps from the slice pin (nominal, SS, clock-tree stage)
     -
     -
     -
     - not finished
     - 5,435 hold buffers at the tree stage (S11: 6,490)
   * - m7test
     - arbutus_rsu
     - F18's floorplan to global routing with the abstract's obstruction up to M5 and M6 closed by the top
     -
     -
     -
     - 0; M7 resources 3,119,401 (F18: 689,031), M7 usage 3,988
     - not routed
     -
   * - S13
     - rsu_slice
     - from an empty build with clock-gate copies (422 of 29 gates), GDS, full sign-off run: all checks pass but record (power and timed endpoints moved from S11's figures), then with --record SIGNOFF PASS (27 checks)
     - +7.1 (sign-off, SS)
     - 0
     - +10.3 (sign-off, FF)
     - 0
     - 0
     - 8,176.7 um2 of cells
   * - T14x
     - arbutus_rsu
     - from synthesis to global routing (variant t14x) on the views of S13's global route, with the north pins over the slices and M7 open over them
     - -91.5 before repair, +0.23 after (flow constraints, estimate)
     -
     - +5.0
     - 0; M7 usage 52,597; 201 of 324 north nets on M7
     - not routed
     -
   * - T14
     - arbutus_rsu
     - from synthesis on S13's routed views, routed (variant base), sign-off's timing, slew and clock checks before the repair rounds
     - -93.96 before the global route's repair, +0.02 after (estimate), -53.3 at sign-off (113 endpoints)
     - -1.238 at sign-off
     - -11.7 at FF (11 endpoints)
     - 0; 184 of 324 north nets on M7
     - 0 (router); 79 slew pins over (worst 514 ps), port skew 70.3 ps, clock slew 159 ps
     -
   * - E4 (round 1)
     - rsu_slice
     - first ECO round at 940 ps on S13 (variant eco940_1), routed, sign-off's extraction
     - -32.88 before, +5.28 estimated, -9.59 on sign-off's extraction
     - -0.103 before
     - +10.41, then +9.02
     -
     - 0 (router)
     - 110 of 59,102 instances changed (0.19%), largest move 0.11 um
   * - E4 (round 2)
     - rsu_slice
     - second ECO round at 940 ps on E4's first (variant eco940), routed, full sign-off at 940 ps: all checks pass but record (power and timed endpoints moved from E3's figures), then with --record SIGNOFF PASS (28 checks)
     - -9.59 before, +20.16 estimated, +18.3 at sign-off
     - 0
     - +9.7 (sign-off, FF)
     -
     - 0
     - 76 of 59,118 instances changed (0.13%), largest move 0.11 um
   * - ctsA, ctsC
     - arbutus_rsu
     - T14x's placement, clock tree with tighter clusters (ctsA) and with clock-gate copies too (ctsC)
     - top registers 460.1 to 675.4 ps and 478.9 to 659.7 ps, against 449.6 to 686.8 ps in T14x (SS, mean of early and late, placement estimate)
     -
     - 5,493 and 4,934 hold buffers (T14x: 5,016)
     -
     - not routed
     -
   * - T14-r1a
     - arbutus_rsu
     - T14's first repair round (variant repair_1, leaf tuning), repaired with changed nets timed without wire, routed from its placed database, sign-off's timing, slew and clock checks
     - -53.29 before, -18.46 estimated, -198.5 at sign-off (2,133 endpoints, reset synchronizer through five new hold buffers)
     - -152.6 at sign-off
     - -19.9 at FF (93 endpoints)
     - 0
     - 0 (router); 126 slew pins over (worst 497 ps), port skew 62.1 ps
     - 948 of 46,890 instances changed (2.02%), largest move 0.27 um
   * - T14-r1
     - arbutus_rsu
     - T14's first repair round again, changed nets timed on the global route, tuning bound at the latest register of either level (variant repair_1), routed, sign-off's timing, slew and clock checks
     - -53.29 before, -19.35 estimated, -47.05 at sign-off (39 endpoints)
     - -0.495 at sign-off
     - -21.4 at FF (174 endpoints, scan inputs behind delayed leaves)
     - 0
     - 0 (router); 32 slew pins over (worst 443 ps, cfg_rdata[28]), port skew 70.8 ps, clock slew 109.6 ps (one pin)
     - 399 of 46,890 instances changed (0.85%), largest move 0.92 um
   * - T14-r2
     - arbutus_rsu
     - T14's second repair round on T14-r1 (variant repair_2), routed, sign-off's timing, slew and clock checks
     - -47.05 before, -2.18 estimated, -83.90 at sign-off (12 endpoints, the list's context select)
     - -0.550 at sign-off
     - -8.3 at FF (19 endpoints)
     - 0
     - 0 (router); 11 slew pins over (worst 441 ps, cfg_rdata[28]), port skew 63.9 ps, clock slew 152.9 ps (one pin)
     - 414 of 47,175 instances changed (0.88%), largest move 0.86 um
   * - T14-r3
     - arbutus_rsu
     - T14's third repair round on T14-r2 (variant final, tuning and 17 port repeaters), stopped in its global route
     - -83.90 before
     -
     - -8.3 before
     - 2 on M6 (GRT-0116), at two port repeaters over slice 6
     - not routed
     -
   * - E5
     - rsu_slice
     - E4's two ECO rounds at 940 ps again from S13 with the committed scripts (variants e5eco_1, e5eco; 6 threads), full sign-off at 940 ps: SIGNOFF PASS (29 checks)
     - +5.07 and +16.50 estimated, +3.20 and +17.4 at sign-off
     - 0
     - +9.3 (sign-off, FF)
     -
     - 0
     - 123 and 104 of 59,102 instances changed (0.21%, 0.18%), largest move 0.54 um
   * - T15
     - arbutus_rsu
     - from synthesis with the list's decoded context select in copies (commit a8b0ced) to global routing, stopped in detailed routing
     - -115.7 at the tree stage (job link port registers 113 ps early; list compare +99.8, T14x +0.65), -161.9 before the global route's repair, -44.45 after (24 endpoints, estimate)
     -
     - +5.0 after 371 hold buffers (estimate)
     -
     - not routed
     -
   * - T15b
     - arbutus_rsu
     - T15 from its tree stage with the ungated registers in the gate balance (commit 4e776da), global route with a setup repair only (be248a4), routed (variant base), sign-off's timing, slew and clock checks
     - -79.5 before the global route's repair, +0.42 after (estimate), -55.1 at sign-off (50 endpoints)
     - -0.585 at sign-off
     - -57.7 at FF (69 endpoints)
     - 0
     - 0 (router); 117 slew pins over (worst 478 ps), port skew 115.7 ps (4 of 683 over), clock slew 121 ps (9 pins)
     -
   * - T15b-r1
     - arbutus_rsu
     - T15b's first repair round (variant repair_1, leaf tuning), routed, sign-off's timing, slew and clock checks
     - -55.00 before, +20.83 estimated, -120.9 at sign-off (13 endpoints, fill bus into slice 3)
     - -0.327 at sign-off
     - -21.8 at FF (72 endpoints)
     - 0
     - 0 (router); 15 slew pins over (worst 602 ps), port skew 137.2 ps, clock slew 113.6 ps (3 pins), output budget -5.4 ps (scan_out[7])
     - 326 of 44,403 instances changed (0.73%), largest move 0.27 um
   * - t15c
     - arbutus_rsu
     - T15b's placement, clock tree with CTS_BUF_DISTANCE = 60
     - ungated registers 467.4 to 609.4 ps (T15b: 488.6 to 626.0 ps), SS, placement estimate
     -
     -
     -
     - not routed
     -
   * - t15d
     - arbutus_rsu
     - T15b's placement, clock tree with -balance_levels and without -repair_clock_nets (4 threads)
     - ungated registers 468.6 to 790.0 ps, SS, placement estimate
     -
     -
     -
     - not routed
     -
   * - S14
     - rsu_slice
     - from synthesis with the swept rewrite (commit 3a39b56), floorplan sized at 52% from the new synthesis (die 160.320 x 139.860 um, against 155.904 x 136.080 at RTL freeze), GDS, full sign-off run with --record: SIGNOFF PASS (27 checks)
     - +12.5 (sign-off, SS)
     - 0
     - +6.7 (sign-off, FF)
     - 0
     - 0
     - 8,867.1 um2 of cells, 55.6% of its core
   * - T16
     - arbutus_rsu
     - from synthesis on S14's global-route views (die 670.272 x 335.340 um, against 647.424 x 323.730 at RTL freeze), to detailed routing
     - -86.30 at the tree stage, -84.81 before the global route's repair, +0.08 after (estimate)
     - -1.281 at the tree stage
     - +14.3 at the tree stage (estimate)
     - 0
     -
     -
   * - S15
     - rsu_slice
     - S14's synthesis on the core fixed at RTL freeze (commit 089f204, die 155.904 x 136.080 um), 12 threads, GDS, full sign-off run with --record: SIGNOFF FAIL on 7 slew pins (worst 330.9 ps) and clock slew (64.4 ps at TT on 4 pins), 25 checks pass
     - +17.4 (sign-off, SS)
     - 0
     - +6.4 (sign-off, FF)
     - 0
     - 0
     - 8,808 um2 of cells, 53.9% of its core at global placement, 58.5% at sign-off
   * - R16
     - rsu_slice
     - S15's repair round after routing (make repair-slice, variant final, 7 threads): three wide clock leaves split, repair on sign-off's extraction, every net routed again, GDS, full sign-off run with --record: SIGNOFF PASS (27 checks)
     - +8.9 (sign-off, SS)
     - 0
     - +10.4 (sign-off, FF)
     - 0
     - 0
     - 40 of 62,451 instances changed (0.06%)
   * - T17
     - arbutus_rsu
     - from synthesis on S15's views, on the outline fixed at RTL freeze (die 647.424 x 323.730 um), 8 threads, GDS, sign-off's timing, slew and clock checks (no repair round after routing)
     - -73.73 at the tree stage, -77.49 before the global route's repair, -13.95 after (estimate), -36.8 at sign-off (44 endpoints)
     - -0.717 at sign-off
     - -59.2 at FF (279 endpoints)
     - 0
     - 0 (router); 48 slew pins over (worst 631.5 ps), port skew 60.8 ps (1 of 683), clock slew 196.6 ps (4 pins); through the hierarchy skew 215.9 ps, insertion up to 631.3 ps
     -
   * - t17b
     - arbutus_rsu
     - T17's placement, five clock tree trials at the tree stage (records in fourteenth_pass.rst); the fifth, the top's upper tree drawn along the spine after the tree builder, is adopted
     - -78.51 at the tree stage with the adopted tree, -86.62 to -109.67 with the others (T17: -73.73); the adopted tree puts the top's registers at 511.3 to 556.4 ps (gated) and at most 538.1 ps (ungated), T17's at up to 634.8 ps
     -
     -
     -
     - not routed
     -
   * - T18
     - arbutus_rsu
     - from synthesis on R16's views with the spine distribution (commit 574f1f7), 8 threads, GDS (detailed route run again from the saved global route), sign-off's timing, slew and clock checks (no repair round after routing); every register of the hierarchy at 483.7 to 545.1 ps at the tree stage
     - -71.18 at the tree stage, -158.98 before the global route's repair, +0.08 after (estimate), -14.9 at sign-off (77 endpoints)
     - -0.253 at the tree stage, -0.499 at sign-off
     - +12.95 at the tree stage (estimate), -5.7 at FF (26 endpoints)
     - 0
     - 0 (router); 50 slew pins over (worst 540.7 ps), port skew and clock slew pass; through the hierarchy skew 93.0 ps, insertion 381.8 to 509.7 ps
     - 44,283 cells of the top's own
   * - T18-r1
     - arbutus_rsu
     - T18's first repair round after routing (make repair-top, variant repair_1, clock tuning, 8 threads), every net routed again, sign-off's timing, slew and clock checks
     - +20.15 estimated, -23.0 at sign-off (46 endpoints)
     - -0.449 at sign-off
     - +5.02 estimated, -13.0 at FF (14 endpoints)
     - 0
     - 0 (router); 21 slew pins over (worst job_ready 465.8 ps), clock slew 76.6 ps at TT on 1 pin
     - 231 of 44,285 instances changed (0.52%)
   * - T18-r1 full
     - arbutus_rsu
     - full sign-off run on T18-r1 (-D variant=repair_1, -j 6, no --record), 54 min: every layout, deck and RTL check passed; macros failed on the slice abstract named (fixed in the configuration)
     - -23.0 at sign-off
     - -0.449
     - -13.0 at FF
     - 0
     - 0 (DRC passed on 429 of 2,145 windows)
     - as T18-r1
   * - T18-r2
     - arbutus_rsu
     - second repair round after routing from T18-r1 (variant repair_2, 8 threads): express trunk on the reset chain, clock tuning with net renaming, port nets split beside the centre channel, slew repair after hold repair, hold margin 10 ps; every net routed again; sign-off's timing, slew and clock checks
     - +10.37 estimated, +1.2 at sign-off
     - 0
     - +10.01 estimated, -14.6 at FF (29 endpoints)
     - 0
     - 0 (router); 36 slew pins over (worst input424/A 463.2 ps), clock slew 72.4 ps at TT on 1 pin
     - 471 of 44,497 instances changed (1.06%)
   * - T18-r3
     - arbutus_rsu
     - third repair round from T18-r2 (run as variant final_b, renamed final; 7 threads): strays also by clock pin slew over 55 ps, hold margin 15 ps; every net routed again; sign-off's timing, slew and clock checks
     - +21.47 estimated, -17.0 at sign-off (22 endpoints)
     - -0.144
     - +15.00 estimated, -22.9 at FF (13 endpoints)
     - 0
     - 0 (router); 4 slew pins over (worst 362.2 ps), port skew 52.9 ps (limit 49)
     - 665 of 44,764 instances changed (1.49%)
   * - T18-r3k
     - arbutus_rsu
     - the third round with the clock nets' wires kept (ECO_KEEP_CLOCK_WIRES, 8 threads), beside T18-r3: stopped in its hold repair after 1 h 40 min (11 legalizations against T18-r3's 34 in about an hour)
     - 
     - 
     - 
     - 
     - 
     - 
   * - E6
     - rsu_slice
     - the slice's two ECO rounds at 940 ps on R16 (variants eco940_1, eco940; 7 threads), full sign-off at 940 ps with --record: SIGNOFF PASS (28 checks)
     - +5.17 and +17.50 estimated, +2.22 and +16.0 at sign-off
     - 0
     - +6.5 (sign-off, FF)
     - 0
     - 0
     - 154 and 115 of 62,485 instances changed (0.25%, 0.18%), largest move 1.30 um

   * - S18
     - rsu_slice
     - from synthesis with the product-form body (commit ef33612) on the outline fixed at RTL freeze, 8 threads; stopped in detailed routing once that lane was found to fail on nearly equal radii, strong tapers and scaled bodies
     -
     -
     -
     -
     - not finished
     - 58,709 cells, 10,409 um2 at synthesis
   * - S19
     - rsu_slice
     - from synthesis with the lane of commit bd68929 on the outline fixed at RTL freeze (make slice-finish, 8 threads, 2 h 13 min, detailed route 1 h 48 min), GDS, sign-off's timing, slew and clock checks (no repair round); a first try was ended with its machine in detailed routing
     - +2.4 (sign-off, SS)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0 (router); worst slew 286.9 ps, clock slew 58.9 ps at TT, port skew 21.9 ps
     - 55,480 cells, 9,903.6 um2 at synthesis; 51.9% at global placement
   * - R19
     - rsu_slice
     - S19's repair round after routing (make repair-slice, variant final, 8 threads, 2 h 7 min): three wide clock leaves split over 9 buffers, repair on sign-off's extraction, every net routed again, GDS, full sign-off run with --record: SIGNOFF FAIL on slew alone (5 pins over at SS, worst 321.9 ps; 14 at FF, worst 338.1 ps), 26 checks pass
     - +18.84 estimated, +17.7 at sign-off (SS)
     - 0
     - +5.27 estimated, +6.2 at sign-off (FF)
     - 0
     - 0 (router); clock slew 28.5 ps at TT (S19 58.9 ps), port skew 23.4 ps
     - 42 of 61,084 instances changed (0.07%); 8,467.8 um2 of cells
   * - S19 full
     - rsu_slice
     - full sign-off run on S19 (-D variant=base, -j4, no --record), 40 minutes: SIGNOFF PASS (28 checks)
     - +2.4 (sign-off, SS)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0 (DRC on 45 of 224 windows); IR drop 0.42% VDD, 0.49% VSS
     - 8,463.0 um2 of cells
   * - t19
     - arbutus_rsu
     - trial on S19's views before its repair round (variant trial19, 6 threads), synthesis to global route, beside R19; not the revision's top, which is built on the repaired slice's views
     - -60.90 at the tree stage, -110.33 before the global route's repair, +0.11 after (estimate)
     - -29.08 before the global route's repair, 0 after (estimate)
     - +14.14 at the tree stage (estimate)
     - 0
     - not routed
     - 844,742 um of wire at global route
   * - T19
     - arbutus_rsu
     - from synthesis on R19's views, the revision's chain (make views-slice, synth-top, top-finish, 8 threads, 2 h 1 min, detailed route 1 h 29 min), GDS, sign-off's timing, slew and clock checks (no repair round after routing)
     - -15.4 at sign-off (25 endpoints, res_ready to u_output/res_data[39])
     - -0.160 at sign-off
     - -18.2 at FF (27 endpoints, job_data[222] to u_intake/ray_data[222])
     - 0
     - 0 (router); 48 slew pins over at SS (worst res_data[26] 461.2 ps), clock slew 86.0 ps at TT on 4 pins, port skew passes
     -

From S5 on, timing is that of the flow's own constraints (``*_flow.sdc``),
except where the sign-off run is named. The records of S5 to T3 are in
first_pass.rst, those of S7 to T5 in second_pass.rst, those of S9 to T6 in
third_pass.rst, those of S10 to T11 in fourth_pass.rst, those of S11's sign-off, T10's
detailed route and the ECO rounds in fifth_pass.rst. The records of E2, R10, T12, T13 and
F13 are in sixth_pass.rst, those of E3, F15, F16 and F17 in seventh_pass.rst, and the
analysis of F17's misses and the records of F18, G1 and G2 in eighth_pass.rst. The
records of G2's second try, F18 with the new views, S12 and m7test are in
ninth_pass.rst, those of S13, T14x, ctsA, ctsC, ctsT, T14 and E4 in
tenth_pass.rst, those of T14's repair rounds in eleventh_pass.rst, those of
E5, T15, T15b, T15b-r1, t15c and t15d in twelfth_pass.rst, those of S14,
T16 and S15 in thirteenth_pass.rst, those of R16, T17, t17b and T18's tree
stage in fourteenth_pass.rst, and those of T18 routed and its repair rounds,
and E6, in fifteenth_pass.rst, and those of T18-r1's full sign-off run,
T18-r2, T18-r3 and T18-r3k in sixteenth_pass.rst, and those of S18, S19, R19, t19 and T19 in
seventeenth_pass.rst.
