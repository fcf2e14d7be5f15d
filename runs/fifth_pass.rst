=====================================
Fifth pass: slice sign-off, top route
=====================================

These runs signed off the slice, routed the top with its port nets in the
channels, and tried the ECO stage on a routed slice. S11 used 8 threads, T10
6 threads in global routing and 8 in detailed routing, and E1 4 threads.

CI
==

The CI run of commit 6c9a496 stopped in its flow stage::

    make[3]: *** No rule to make target '.../rsu_slice/base/2_1_floorplan.sdc',
      needed by '.../rsu_slice/base/2_floorplan.sdc'.  Stop.

``make ci`` had started the flow beside the two sign-off runs with ``-j3``, and
the flow's own makefile inherited the job slots. That makefile names
2_1_floorplan.sdc only as a side product of the floorplan stage, so under
``-j`` it looked for a rule before the stage had run. The flow's makefile now
runs with ``-j1`` (commit 7c54031). ``make ci`` from an empty build then passed
in 45 minutes on this machine, with 14 of its 15 cores taken by S11 and T10.

Slice sign-off (S11)
====================

S11 is S10 rebuilt from global placement with the stitcher that keeps scan_in
on its own net. Its first sign-off run failed LVS on every net::

    FAIL  lvs          5 of 7 items passed
      fail opens: 59791 of 59793 nets open: clk_core (delaybuf_24_clk_core/A
        on M1 at 75.258 133.614 um does not reach port clk_core), ...

The GDS had no signal vias. S11's stage folders had been copied from S10's
variant folder, and the copied klayout.lyt named the technology LEF by a path
into that folder, which had since been renamed. KLayout read the DEF without
the via definitions and warned only (``Invalid via name: VIA12``). With the
layer file made afresh the GDS has its vias (83.3 MB against 62.6 MB), and the
second full run passed::

    PASS  structure    6 of 6 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 502 s
    PASS  drc          3 of 3 items passed, 1553 s
    SIGNOFF PASS rsu_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - S10
     - S11
   * - Setup slack at SS
     - +12.3 ps
     - +10.2 ps
   * - Hold slack at FF
     - +8.1 ps
     - +8.6 ps
   * - Clock skew, insertion at SS
     - 45.1 ps, 290 ps
     - 44.3 ps, 289 ps
   * - Port-register skew
     - 24.5 ps
     - 23.5 ps
   * - Static IR drop
     - 0.42%
     - 0.42%
   * - Power on the workload
     - 32.7 mW
     - 32.7 mW
   * - Structure
     - fails (hold12976/A undriven)
     - passes

The scan shift script passed on S11's final netlist: one chain of 8,159 flops
from scan_in to scan_out, flushed and loaded with a known pattern
(``scan shift rsu_slice: PASS in 139 s``).

Top global route (T10)
======================

T10 is the top with the north pins in three groups and rows for repeaters in
the channels, on S10's views. S11's abstract is the same, and its timing views
differ from S10's by at most 7.2 ps (slow) and 4.0 ps (fast) in any table
entry. Global routing ended with no overflow, and M7 carried 0.25% of its
resource, since the router gives no track over a slice::

    M2             1335337        366630           27.46%             0 /  0 /  0
    M7              689031          1712            0.25%             0 /  0 /  0
    Total          6851730       1274492           18.60%             0 /  0 /  0

Setup repair after global routing took the slack from 107 failing endpoints
to +0.35 ps. Hold repair to the flow's 15 ps margin then inserted 281 buffers,
many on scan-in pins of the spine's registers. The two repairs took 78 of the
stage's 93 minutes. From its iteration 190 to 220 the hold repair added
buffers while the worst hold slack stayed at 13.87 ps (u_intake/ctx_tag[18]).
A margin that the repair can reach, or a limit on its passes, would save much
of that time.

Top detailed route (T10)
========================

Detailed routing on 8 threads fell from 18,678 violations after its first
iteration to 135 by the twentieth, and then stayed between 135 and 150. Every
one of them is on M5 at the north slices' pin edge::

    violation type: Short
            srcs: net:slice_fill_data\[17\] net:VSS
            bbox = (33.7190, 185.3360) - (33.7210, 185.3370) on Layer M5

    150 markers: 90 Metal Spacing, 40 Lef58EolKeepOut, 20 Short, all with VSS

The north slices' bottom edge lies at y = 185.49 um. The spine's M5 straps
ended at 185.337 um there, 0.15 um short of it, while at the south slices they
end 2.7 um short. Where a slice pin lies beside a strap's track
(slice_fill_data[17] at x = 33.696 to 33.720 um, the VSS strap at 33.72 to
33.84 um) the M5 wire to the pin has no legal path past the strap's end. The
slices' macro grid now has a halo of 1 um at its pin edges. A grid-only trial
on T10's floorplan database ends the straps at 182.543 um, 2.9 um short of the
north slices, and leaves the M7 straps across the slices as they were. The
next top run (T12) carries it; T10 is kept for its timing and the other
sign-off checks.

Top sign-off (T10)
==================

T10 was promoted to the top's base variant and signed off without the DRC
check, which at the top takes most of a run (``signoff run
signoff/arbutus_rsu.toml --only`` every other check, ``--out
build/signoff/arbutus_rsu_nodrc``). The equivalence and RTL checks pass now
that each slice's chain starts at its own scan_in, so their pending rows were
removed. Timing missed by more than the global route had estimated::

    OPEN  slack        32 of 36 items passed
      fail setup/func/SS: -0.075301 ns (at least 0), u_tokens/hit_a_ctx[0]$_SDFF_PN0_/QN
        to u_list/ins_a_before[6]$_SDFF_PN0_/D; 57 of 13849 endpoints miss, by 1.198 ns in all
      fail output_setup/func/SS: -0.088315 ns (at least 0), u_output/beat[0]$_SDFFE_PP0P_/QN
        to res_data[25]; 22 of 109 endpoints miss, by 0.8177 ns in all
      fail hold/func/FF: -0.004389 ns (at least 0), job_data[3] to u_intake/ray_data[3]$_SDFFE_PN0P_/D
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 63 pins over; worst res_data[33] 0.502 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - T4 (port nets over the slices)
     - T10, global route estimate
     - T10, sign-off
   * - Setup slack at SS
     - -70.0 ps
     - +0.35 ps
     - -75.3 ps (57 endpoints)
   * - Output setup on res_data
     - -151.8 ps
     - met
     - -88.3 ps (22 endpoints)
   * - Hold slack at FF
     - -23.4 ps
     - +15.0 ps
     - -4.4 ps (1 endpoint)
   * - Pins over the slew limit at SS
     - 282
     - 0
     - 63

The register-to-register miss is the same path as in T4, from the token
buffer to the hit lists, so the routed wires in the spine cost about 75 ps
more than the global router's estimate. The result link's port nets still run
far enough down the channels to break the slew limit. Both need repair after
detailed routing, which the ECO stage is written to give. The rest of the run::

    FAIL  routing      4 of 8 items passed
      fail shorts: 20 shorts: VSS to slice_fill_data[17] on M5 at 33.720 185.337 um, ...
    FAIL  lvs          6 of 7 items passed
      fail shorts: 1 shorts: VSS to net15118 to net15590 to net15740
    OPEN  clocks       13 of 16 items passed
      fail port_skew/func/SS/clk_core: 0.057641 ns (at most 0.049)
      fail slew/func/TT: 83.905 ps (at most 60), u_intake/ray_data[112]$_SDFFE_PN0P_/CLK
    PASS  ir, power, mutants, gatesim, crossings, structure, grid, macros
    SIGNOFF FAIL arbutus_rsu (not signed off): 21 passed; failed: equiv, rtl,
      routing, lvs; open: slack, clocks, electrical; not run: drc, record

The routing and LVS failures are the M5 strap ends above. The equiv and rtl
checks failed only because their pending rows had nothing left to hold, and
the routing row was added while the run was going. The static drop of the top
is 0.69% (4.83 mV) against its 1% share, and the whole unit draws 268 mW on
the workload, with each slice counted at its own 32.7 mW. DRC was not run.

Flat timing and the clock through the hierarchy (T10 with S11)
==============================================================

scripts/flat_timing.py timed T10's and S11's final netlists flat, with
sign-off's parasitics of each (14 minutes a mode and corner, two sessions at a
time)::

    FAIL func slow: setup WNS -82.96 ps, TNS -2112.47 ps (top -82.96, crossing -5.02, slice 10.20)
    pass func fast: hold WNS 2.97 ps, TNS 0.00 ps (top 2.97, crossing 7.05, slice 8.58)
    pass clock slow: insertion 373.8 to 558.5 ps over 70106 clk_core pins, port driver 41.5 ps (target 595)
    FAIL clock slow: skew 184.7 ps over every clk_core pin, 0.0 ps of common pessimism removed (target 100)
    FAIL clock typical: slice0 nominal 138.5 ps to its pin (target 230), 239.6 ps inside (target 285),
      skew inside 56.1 ps (target 35)

Insertion now meets the budget with room, but the skew does not: the slice
pins arrive at 132 to 156 ps nominal at TT, well before the plan's 230 ps, the
top's own flops spread from 291 to 423 ps at TT, and each slice spreads 56 ps
inside against its 35. The idle-power script was started on the same netlists and stopped to
free memory for the routing runs, so it has no figure from this pass.

The scan shift script passed on T10's and S11's final netlists: nine chains,
eight of them through a slice (8,752 to 8,768 flops each) and one of 42 flops
on clk_cfg (``scan shift arbutus_rsu: PASS in 331 s``).

ECO stage on a routed slice (E1)
================================

E1 is the first run of flow/scripts/eco_round.tcl, on S10's routed database at
940 ps with the constraints of eco/940 and the parasitics of S10's sign-off
run. Its first two tries stopped:

* The constraints had been read before the clock was propagated, so the port
  budgets counted from an ideal clock and hold read -220 ps. The script now
  reads the parasitics first and then the constraints with the tree marked
  built, as the flow does after its clock tree. Setup then read -27.75 ps
  (TNS -92.7 ps) and hold +8.14 ps, which agrees with S10's sign-off slack at
  980 ps less the 40 ps.
* Flops were marked dont_touch, so the repair stopped on the first net that
  feeds a flop (``RSZ-3006 Failed to insert buffer before loads``). Flops and
  clock gates are now kept at their sizes by dont_use on their cells, and the
  script fails if any cell on a clock net changes or moves.

The third try repaired the slice with few changes::

    start: 6_final.odb, setup -27.75 ps (TNS -92.67), hold 8.14 ps
    after repair (changed nets estimated): setup 5.01 ps (TNS 0.00), hold 8.14 ps
    changes: 18 added, 0 removed, 64 resized, 0 moved, 82 of 59680 instances
      (0.14%), largest move 0.05 um
    routing: 195 nets rerouted, guides cleared on 59614

The changed nets are timed without wire until they are routed, so the repair
aims 5 ps above zero. The detailed router still visits the whole slice: its
pin access and first iteration take as long as in a full route.

The same round on S11, the signed-off slice (variant eco940), changed 86 of
59,680 instances (0.14%) and took setup from -29.80 ps to +5.38 ps (estimate).
Its detailed routing stopped twice on pins without access point of untouched
nets, each a scan-in pin of a ray register (u_rays/g_context[0].value[3]/SI
after about 45 minutes, u_rays/g_context[1].value[164]/SI about 75 minutes
later). Each retry reroutes that net with its old guides but starts the router
afresh, so a retry costs as much as the first try. Routing every net again
from its guides would avoid the stop at the cost of a full detailed route.
The third try passed the iteration where the second had stopped, but held
801 violations from its third iteration to its fourteenth (the second try had
held 541 from its ninth), where the full route of S11 was clean by its sixth,
so it was not converging at this writing. The script now routes every
net again from its guides instead; that form has not been run.
