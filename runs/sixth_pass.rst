===================================================
Sixth pass: estimate against routing, ECO reroute
===================================================

These runs looked for the cause of the top's miss at sign-off, gave the repair
after global routing its own margins, registered the result link's outputs,
and ran the ECO round with every net routed again.

Global-route estimate against sign-off (T10)
============================================

T10's worst path was timed twice in OpenSTA at the slow corner with the flow's
constraints: once on 5_1_grt.odb with the global route's estimate, and once on
6_final.odb with sign-off's extracted SS.spef. The launch and capture clocks
came out about 50 ps earlier once routed, the same on both sides, so the whole
miss is in the data path, which took 904 ps on the estimate and 979 ps on the
extracted wires::

                                      estimate   extracted
    u_list/wire19323/A (wire)           11.7 ps     17.1 ps
    u_list/place14633/A (wire)          70.8 ps     83.0 ps
    u_list/_21454_/C (wire, fanout 44)  43.4 ps     60.8 ps
    u_list/_21454_/Y (OA211x2)          88.2 ps     99.1 ps
    u_list/_21882_/A1 (wire)             8.6 ps     14.3 ps
    slack                               +0.4 ps    -75.3 ps

The result link's worst output (res_data[25]) behaves the same way: from
u_output/beat[0] through the entry select and the wire to the north edge, the
data path grew by about 80 ps (wire to place14209 26.3 to 56.4 ps, wire to
_5055_ 39.4 to 54.3 ps). The long nets of the spine route 40 to 100% slower
than the estimate, while short nets agree within a few ps.

Two changes follow for the next top runs:

* The repair after global routing aims 60 ps above zero setup and 40% inside
  the slew limit (``GRT_SETUP_SLACK_MARGIN`` and ``GRT_SLEW_MARGIN`` in the
  top's config.mk, applied by flow/scripts/grt_pre.tcl, commit c94199c). The
  other stages keep their margins.
* res_data leaves from a register. The word of each beat is built one cycle
  ahead from the list being moved or from the output buffer, so the entry
  select by beat is no longer between a register and the port (commit
  8549dc7). The port's cycle-by-cycle behaviour is the same, and the top's
  sign-off bench passes (16 of 16 items, ``bench_tests_per_kcycle=1333``).
  The top gains 64 flops behind one more clock gate.

Global route with a 60 ps setup aim (T12)
=========================================

T12 is the top from synthesis with the slices' 1 um grid halo and S11's
views, restarted from its clock tree with the margins above. The aim cost far
more than it gave::

    Took 2539 seconds: repair_design -verbose -cap_margin 10 -slew_margin 40
    final |  0 | 2074 | 141 | 15 | 69 | +0.0% | 5.914 | ... | 218 | res_data[0]
    [INFO RSZ-0051] Resized 2074 instances: 626 up, 23 up match, 0 down, 1425 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 916 endpoints with hold violations.
        0 |  0 |  0 |  0 | +0.0% | -32.250 | -1080.492 | u_intake/ray_data[129]$_SDFFE_PN0P_/D

The slew repair took 42 minutes (3 minutes at the stock margin on T10), setup
came out at +5.9 ps against T10's +0.35 ps, and the 1,425 Vt swaps left 916
hold misses down to -32.3 ps, where T10 had started its hold repair at
-8.4 ps. After 40 minutes of hold repair T12 was stopped. The margins went
back to the stock ones, and the hold margin of the global route's repair is
now 5 ps (commit 5ddf219), since the repair after routing (below) closes the
rest on extracted wires.

T13 is the top from synthesis with the registered result word, restarted
from its clock tree with these settings.

Clock skew through the hierarchy (T10 with S11)
===============================================

The 184.7 ps of skew that scripts/flat_timing.py reported on T10 with S11
(pending row clock_tree) was split by group from its own list of clock pins at
SS, derated (``build/flat_*/reports/clock_slow.txt``, late arrival)::

    top, u_dispatch and u_tokens      423 to 530 ps
    top, u_output, u_intake, u_list   437 to 536 ps
    top, u_fill                       458 to 487 ps
    slices 0, 1, 4, 5                 478 to 537 ps
    slices 2, 3, 6, 7                 506 to 558 ps

Four causes add up. The late and early derates take about 50 ps of the
100 ps at these latencies, so the nominal spread must stay near 50 ps. The
top's own registers spread over 112 ps, because the gate balance in
flow/scripts/clock_gate_balance.tcl matches only the mean of each gate's
registers, on placement estimates, and the routed clock wires came out faster
than estimated (the clock port's net 17 fF against 32 fF). The two east slice
columns arrive 28 ps after the two west ones. Inside a slice the registers
spread over 52 ps against the 35 ps of the plan. None of these is changed in
this pass, and the row stays open.

First ECO round on the slice (E2)
=================================

The round ran on S11's routed database at 940 ps with the parasitics of S11's
sign-off run, 7 threads, and routed every net again from S11's guides
(make eco-slice as of commit e8b7810, variant eco940_1)::

    start: 6_final.odb, setup -29.80 ps (TNS -92.49), hold 8.59 ps
    kept: 9782 cells on clock nets
    after repair (changed nets estimated): setup 5.38 ps (TNS 0.00), hold 8.59 ps
    changes: 20 added, 0 removed, 66 resized, 0 moved, 86 of 59680 instances (0.14%), largest move 0.05 um
    routing: 208 nets changed, all 59603 routed nets routed again from their guides

Detailed routing took 81 minutes and ended with no violation. The sign-off run
of the revision (``signoff run signoff/rsu_slice_eco940.toml``) passed
placement, grid, structure, macros, design, bench, crossings, equiv, frozen,
parasitics, electrical, coverage, corners, mutants, LVS, routing and DRC, and
failed on one path::

    FAIL  slack        35 of 36 items passed
      fail setup/func/SS: -0.022102 ns (at least 0), u_lane/operand_q[30]$_DFF_P_/QN
        to u_lane/g_add[0].u_add/aligned_1[0]$_DFF_P_/D; 1 of 16623 endpoints miss
    FAIL  power        2 of 3 items passed
      fail period/clk_core: the workload test=workload runs clk_core at 0.98 ns, and the
        mode func signs it off at 0.94 ns; pass the bench that period in power.workload
    ERROR record       0 of 1 items passed

The configuration now runs the workload with ``+period_ns=0.94`` (scripts/
eco_config.py), and with it the power check passes. The record check needs a
row of the revision in runs/signoff.csv, which the next full run writes with
``--record``. The routed path missed by 27 ps against the round's estimate,
because every net had been routed again, so a second round starts from this
one with sign-off's extraction of it and aims 20 ps above zero.

The round's own limits were each seen to stop a run on a bad input, on the
same database::

    ECO_MAX_CHANGE_PCT=0.01: [ERROR FLW-0932] the round changes 0.14% of the instances, over 0.0%
    ECO_MAX_MOVE_UM=0.01:    [ERROR FLW-0933] a start cell moved 0.05 um, over 0.0 um

(The limit is now printed with %g, so these read 0.01.)

Repair after routing on the top (R10)
=====================================

make repair-top was tried on T10, the routed top of the last pass, with the
flow's own extraction (its first form) and 6 threads::

    start: 6_final.odb, setup -88.74 ps (TNS -2013.25), hold -4.10 ps
    kept: 6138 cells on clock nets
    after repair (changed nets estimated): setup 5.10 ps (TNS 0.00), hold 5.33 ps
    changes: 311 added, 0 removed, 82 resized, 0 moved, 393 of 46050 instances (0.85%), largest move 0.86 um

The repair took a few minutes, against 78 for the global route's repair on the
same design. Its detailed routing was stopped in the first iteration, since T10
carries the M5 strap ends that the grid no longer draws and T10's own routing
had spent most of its 3.5 hours on them. The repair now reads sign-off's
extraction of the routed top, which gives the vias their resistance.

Second ECO round on the slice, first try
========================================

The second round started from E2 with the parasitics of E2's sign-off run and
a setup aim of 20 ps (7 threads)::

    start: 6_final.odb, setup -22.10 ps (TNS -22.10), hold 8.86 ps
    after repair (changed nets estimated): setup 20.23 ps (TNS 0.00), hold 8.86 ps
    changes: 9 added, 0 removed, 97 resized, 0 moved, 106 of 59700 instances (0.18%), largest move 0.86 um

Detailed routing took 103 minutes and ended with no violation. Its sign-off run
passed setup and hold at 940 ps (slack 36 of 36 items) but found 18 nets open::

    FAIL  parasitics   0 of 3 items passed
      fail SS: 18 of 59820 loaded nets have no or partial parasitics (unrouted or open?):
        u_banks/net13392, u_lane/net13393, u_lane/net13394, u_lane/net13395, ...
    FAIL  lvs          6 of 7 items passed
      fail opens: 18 of 59822 nets open: u_lane/net13398 (u_lane/_27835_/A1 on M1 at
        102.960 41.778 um does not reach u_lane/_20317_/A), ...

The open nets are those that the first round had added. The round read the
global route's guides from the frozen revision's guide file, which does not
name them, while E2's database holds guides for all 59,811 of its nets and the
global router takes them from there (``grt::have_routes`` is 1 after reading
the database alone). The round now takes its guides from the database and
stops with FLW-0937 if a net is left without wires. The second round was then
run again from E2 (commit 4752249).

Top with the registered result word (T13)
=========================================

T13 is the top from synthesis at commit 8549dc7 (registered result word, the
slices' 1 um grid halo, S11's views), restarted from its clock tree at commit
5ddf219 (global route's hold margin 5 ps). The global route stage took 23
minutes, against T10's 93::

    [INFO RSZ-0094] Found 560 endpoints with setup violations.
    final | 24 | 157 | 25 | 0 | 8 | +0.0% | -2.603 | ... | 1 | u_intake/u_icg_job/u_cell/ENA
    [INFO RSZ-0032] Inserted 85 hold buffers.
    M7    689031    2553    0.37%    0 / 0 / 0

Detailed routing on 8 threads, beside the slice's ECO rounds, took 2 h 34 min
and converged with no violation (16,090, 3,656, 2,840, 101, 1 and 0 after
its six iterations), so the spine's M5 strap ends no longer block the north
slices' pins. T13 is now the top's base variant (T10 is kept as t10).

T13 was signed off without the DRC check and the RTL-level checks, with
``-D variant=base`` (the routed top before its repair)::

    OPEN  slack        31 of 36 items passed
      fail setup/func/SS: -0.062421 ns (at least 0), u_output/busy$_SDFFE_PN0P_/QN
        to u_output/key[276]$_SDFFE_PN0P_/D; 111 of 13978 endpoints miss, by 2.991 ns in all
      fail hold/func/FF: -0.011566 ns (at least 0), job_data[3] to u_intake/ray_data[3]$_SDFFE_PN0P_/D;
        46 of 13978 endpoints miss, by 0.1147 ns in all
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 81 pins over; worst res_data[5] 0.4736 ns (at most 0.32)

The result link's outputs now meet their budget (no output setup miss, where
T10 had -88.3 ps). Setup inside the spine, hold on the job link's inputs and
the slew of the result link's port nets are what the repair after routing
(make repair-top) is for; it was not run on T13 in this pass.

The clock check also got worse on T13::

    OPEN  clocks       11 of 16 items passed
      fail port_skew/func/SS/clk_core: 0.066527 ns (at most 0.049),
        u_intake/ray_data[216]$_SDFFE_PN0P_/CLK at 0.57, mean 0.5035; 11 of 681 port registers over
      fail slew/func/TT: 201.97 ps (at most 60), u_intake/ray_data[216]$_SDFFE_PN0P_/CLK; 12 of 4930 pins over

Twelve clock pins of the job register see 202 ps of slew, which the repair
after routing does not touch, since it keeps the clock network as built. The
cause in T13's clock tree was not looked at in this pass.

The routing and LVS checks pass on T13, so the pending rows arbutus_rsu:routing
and arbutus_rsu:lvs, which held T10's strap-end markers and short, are
removed::

    FAIL  routing      6 of 7 items passed
      fail pending/*: nothing fails under the pending row arbutus_rsu:routing: remove the row
    FAIL  lvs          7 of 8 items passed
      fail pending/*: nothing fails under the pending row arbutus_rsu:lvs: remove the row
    FAIL  levels       0 of 1 items passed
      fail rsu_slice: build/signoff/rsu_slice/report.json says PASS, but changed since: rtl/rsu_top_output.sv

The levels check asks for the slice's sign-off run again, because the slice's
bench includes the top's RTL, whose result word changed.

Repair after routing on T13 (first try)
=======================================

The repair round ran on T13 at the frozen constraints with the parasitics of
T13's sign-off run and a setup aim of 20 ps, into the variant final (the
commands of make repair-top, run by hand with T13's extraction)::

    start: 6_final.odb, setup -62.42 ps (TNS -3057.32), hold -12.92 ps
    kept: 6203 cells on clock nets
    after repair (changed nets estimated): setup -9.56 ps (TNS -9.56), hold 5.02 ps
    changes: 522 added, 0 removed, 111 resized, 0 moved, 633 of 46445 instances (1.36%), largest move 0.43 um

The slew repair buffered 184 nets (182 buffers), and the setup repair left
one endpoint, u_intake/ready, at -9.6 ps (``RSZ-0062 Unable to repair all
setup violations``). Its detailed routing was stopped at the end of the
session, so this try gave only the estimate.

Idle power
==========

scripts/idle_power.py was started twice on T10 with S11. Both times the
simulator's build of the slice netlist was ended by the memory limit
(``Verilator threw signal 9``) while detailed routing runs held most of the
machine's memory, so there is still no idle figure from a routed top.

The slice's full sign-off run was repeated on S11 with the changed top RTL in
its bench, and passes again::

    SIGNOFF PASS rsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
