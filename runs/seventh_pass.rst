=========================================
Seventh pass: the top's clock after route
=========================================

These runs looked at the clock of the top's registers on the routed T13,
added clock tuning to the repair after routing, routed that repair, and
repeated the slice's second ECO round.

Clock arrival of the top's registers (T13)
==========================================

The clock arrival of every clk_core register of the top was read from T13
with the parasitics of its sign-off run (OpenSTA, slow corner, late, with the
5% derate), and grouped by the clock net that drives it::

    group                                 registers   arrival, ps
    ungated (clk_core_regs)                     451   469.0 to 552.0, mean 505.5
    u_fill/port_gclk, spine_gclk                528   506.6 to 528.7
    u_list/g_list[0..3].gclk                  1,444   528.4 to 557.3
    u_output/buffer_gclk, word_gclk             439   535.4 to 558.8
    u_intake/job_gclk                           224   536.3 to 606.1
    u_tokens/g_slice[0..7]                    1,400   511.3 to 568.1
    slice clock pins (column 1, 0, 3, 2)          8   215.8, 221.6, 246.9, 261.7

Two faults stand out:

* Two leaf nets of the job register reach flops far from their buffer.
  clknet_leaf_10_u_intake/job_gclk drives eight flops near x = 330 um and two
  (ray_data[213] and [216]) at x = 505 um, 139 um away, so its wire takes
  51 fF and the far pins see 198 ps of slew at FF and arrive at 606 ps at SS.
  clknet_leaf_6_u_intake/job_gclk has all ten of its flops 51 to 116 um away.
  The two leaves have twelve flops more than 40 um from their buffer, as
  many as there are pins over the clock slew limit, and ray_data[216] is the
  worst port register of the port skew miss. The two far flops sat there already after placement, and the
  tree builder clustered them with the others.
* The ungated registers spread over 83 ps on their own. u_intake/ready
  captures at 431.8 ps (early derate), while the job link's input delay
  counts from the registers' mean arrival, which the path report shows as
  549.4 ps on the late side. The path from job_data[227] through the tag
  compare to ready lost 118 ps to that difference and missed by 27.3 ps at
  sign-off. It is the one endpoint that the repair after routing could not
  close on T13 (F13, -9.6 ps).

Balancing every leaf (tried on the estimate)
============================================

A first version of flow/scripts/clock_tune.tcl delayed every leaf whose
registers arrived before the slices' registers (the slice pins' mean arrival
plus the middle of the slice's internal latency, 517.9 ps). It added 89
buffers and moved 17 stray registers, and made the worst setup path worse,
from -62.4 to -102.7 ps, because u_output/busy is an early ungated register
that launches into the late u_output/buffer_gclk group. The early registers
are not all wrong: some paths need them early. This version was dropped.

Clock tuning by slack
=====================

The tuning kept in flow/scripts/clock_tune.tcl runs inside the repair after
routing (``ECO_CLOCK_TUNE=1`` in make repair-top, never in an ECO round):

* Each register more than 40 um from its leaf buffer moves to the nearest leaf
  of the same gated clock if that leaf is at least twice as close. A leaf
  buffer left without a load is removed.
* Each leaf whose registers miss setup gets BUFx4 stages in front of its
  driver, as many as the miss needs, at most four, and only as many as keep
  every path that its registers launch 30 ps above zero and their hold slack
  above -20 ps. One stage counts 24.4 ps, the mean delay of the tree's own
  BUFx4 stages on the extracted wires.

A netlist change drops the extracted parasitics of the nets that it touches,
so every decision is taken on the start's timing. For the same reason the
repair's estimate sees a delayed leaf too early by the wire between its
parent buffer and its new first stage (on clknet_leaf_30_clk_core_regs the
parent's 74.2 ps through that wire read 25.3 ps after the change), so the
estimate is pessimistic for setup into the delayed leaves.

On T13 with T13's sign-off parasitics (run F15, variant tuned)::

    start: 6_final.odb, setup -62.42 ps (TNS -3057.32), hold -12.92 ps
    clock tune: 17 strays moved, 31 of 500 leaves delayed with 45 buffers of about 24.4 ps
    kept: 6248 cells on clock nets
    after repair (changed nets estimated): setup 5.04 ps (TNS 0.00), hold 5.01 ps
    changes: 634 added, 0 removed, 68 resized, 0 moved, 702 of 46445 instances (1.51%), largest move 0.27 um
    routing: 1241 nets changed, all 46377 routed nets routed again from their guides

The delayed leaves are the result buffer's and result word's leaves, the
list compare stage, leaves of list 2 and three ungated leaves (among them
u_intake/ready's). Where F13 left u_intake/ready at -9.6 ps, the repair now
closes every endpoint on the estimate.

Its detailed routing (7 threads) ended after 2 h 13 min with no violation,
and the script then stopped::

    [INFO DRT-0267] cpu time = 13:05:23, elapsed time = 02:13:26, memory = 12063.59 (MB), peak = 15338.48 (MB)
    [ERROR FLW-0937] the round left nets without wires

The 45 nets between the new delay buffers had no global route: the tuning
had changed the netlist before ``global_route -start_incremental``, so the
incremental global route never saw those nets, and the detailed router
routes only nets with guides. flow/scripts/eco_round.tcl now opens the
incremental global route before the tuning, stops before detailed routing
when a net of two or more pins has no guide (FLW-0938), and writes the
database before it stops on nets without wires. FLW-0938 was seen to fail on
F15's database before its detailed route (``45 nets have no global route,
first clock_tune_54874_0_clk``) and to pass on the slice round's. The
repair was run again as F16 (variant final, 12 threads).

T13's full sign-off run (stopped)
=================================

The full sign-off run on T13 (``-D variant=base``, DRC included) repeated
the figures of the run without DRC for every check that it finished (slack,
electrical and clocks open on their pending rows, the others passing, among
them LVS, routing, IR and gate-level simulation). DRC runs the kit's deck in
429 windows of the top's GDS, and had finished 258 of them after about 40
minutes, when the run was stopped to give its memory to two detailed routing
runs. So the top's DRC check has still not given a verdict.

Second ECO round on the slice (eco940)
======================================

The second round ran again from the first (eco940_1) with the parasitics of
the first round's sign-off extraction and a setup aim of 20 ps. Its first try
in this pass was ended by the memory limit in detailed routing while the top's
sign-off run and repair held the rest of the memory (``Out of memory: Killed
process 14655 (openroad.bin)``), and was started again::

    start: 6_final.odb, setup -22.10 ps (TNS -22.10), hold 8.86 ps
    after repair (changed nets estimated): setup 20.23 ps (TNS 0.00), hold 8.86 ps
    changes: 9 added, 0 removed, 97 resized, 0 moved, 106 of 59700 instances (0.18%), largest move 0.86 um
    routing: 266 nets changed, all 59554 routed nets routed again from their guides
    [INFO DRT-0267] cpu time = 09:06:40, elapsed time = 01:29:53, memory = 19008.65 (MB), peak = 21341.40 (MB)

Detailed routing ended with no violation and every net routed. The views were
written one corner at a time, and the revision's sign-off run
(``signoff run signoff/rsu_slice_eco940.toml --record``) passes::

    PASS  slack        36 of 36 items passed
    PASS  frozen       6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS rsu_slice_eco940: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

At 940 ps the slice has +11.7 ps of setup slack at SS and +8.9 ps of hold at
FF, 33.7 mW on the workload and 0.44% static drop. Against the frozen S11 the
two rounds together added 29 cells, resized 147 and moved 7 (the frozen
check's count), and 19 figures went to runs/signoff.csv.

The slice's 940 ps revision is signed off. The top's has not been built.

Idle power on the routed top (T13 with S11)
===========================================

scripts/idle_power.py ran on T13's and S11's final databases with their own
parasitics, beside one detailed routing run, and finished this time
(``--top build/flow/results/asap7/arbutus_rsu/base/6_final.odb``)::

    | top | 46443 | 6.147 | 3.096 | 0.504 |
    | whole design, top and eight slices | | 228.927 | 10.822 | 0.047 |
    pass: idle / full 0.047, limit 0.15 (whole design, top and eight slices)

Each slice idles at 0.97 mW against 27.85 mW (3.5%). The top idles at half its
full load, mostly in its clock tree and free-running flops, but it is small
beside the slices, so the whole design idles at 4.7% of full load at TT with
zero-delay activity. The figure is from T13, before the repair after routing.

Repair after routing with clock tuning, routed (F16)
====================================================

F16 is F15 again with the incremental global route opened before the tuning
(variant final, 12 threads). The repair's figures are those of F15, the guard
found a guide on every net, and detailed routing ended with no violation and
every net routed::

    routing: 1241 nets changed, all 46351 routed nets routed again from their guides
    [INFO DRT-0267] cpu time = 12:28:21, elapsed time = 01:17:14, memory = 13189.74 (MB), peak = 17181.38 (MB)

Its sign-off run (``signoff run signoff/arbutus_rsu.toml --record``) against
T13's::

                                T13 (base)                        F16 (final)
    setup, SS                   -62.4 ps, 111 endpoints, 2.99 ns  -18.9 ps, 6 endpoints, 0.062 ns
    hold, FF                    -11.6 ps, 46 endpoints            -10.1 ps, 21 endpoints
    slew pins over, SS          81 (res_data[5] 474 ps)           16 (res_data[11] 472 ps)
    clock slew, TT              202 ps on 12 pins                 passes
    port skew, SS               66.5 ps (11 registers)            63.8 ps (11 registers)

The worst setup path now runs from job_data[242] to u_dispatch/pend_odd[0],
the record index into the dispatch's pending flags. The hold misses are on scan
inputs of registers whose leaves the tuning delayed, such as
u_dispatch/g_bus[2].data[4] to u_dispatch/credit[30]/SI: the tuning's hold
guard looked only at D pins, and the repair's estimate read those leaves too
early, as described above. The slew misses left are all on output port nets
(res_data, scan_out and cfg_rdata), from the last cell to a pin on the die's
edge, which the repair did not buffer. The stray registers no longer see a
slow clock, and the port skew miss moved to early ungated port registers:
u_output/beat[0] arrives at 442 ps against a mean of 506 ps.

A second repair round from F16 on its own sign-off extraction, without
tuning, is now part of make repair-top (variants repair_1 and final). Its
first run (F17, variant final_2) estimated::

    start: 6_final.odb, setup -20.54 ps (TNS -72.90), hold -10.14 ps
    kept: 6248 cells on clock nets
    after repair (changed nets estimated): setup 19.63 ps (TNS 0.00), hold 5.07 ps
    changes: 150 added, 0 removed, 30 resized, 0 moved, 180 of 47079 instances (0.38%), largest move 0.76 um

F16's full sign-off run finished with DRC, the first verdict of the top's
DRC check::

    PASS  drc          3 of 3 items passed, 6166 s
          note: the deck ran on 429 of the die's 2145 windows; --seed draws others
          note: 140322 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN arbutus_rsu (not signed off): 26 passed; open: slack, clocks, electrical

The static drop is 0.69% (4.83 mV) against the top's 1% share, and the unit
draws 268 mW on the workload. 21 figures went to runs/signoff.csv.

The scan shift simulation (make scan-shift) passes on F16's and S11's final
netlists, with the new clock buffers in the top (``scan shift rsu_slice: PASS
in 113 s``, ``scan shift arbutus_rsu: PASS in 289 s``, 4,914 scan flops in the
top's own netlist). Flat timing through the hierarchy was not run on F16 in
this pass, so the flat_timing and clock_tree rows keep T10's figures.

Second repair round, routed (F17)
=================================

F17 routed in 1 h 58 min (12 threads, beside F16's DRC) with no violation and
every net routed. It was then made the variant final, and F16 the variant
repair_1, as make repair-top now names them. Its sign-off run was limited to
the timing checks (``--only parasitics,slack,electrical,clocks``) for lack of
time::

    OPEN  slack        35 of 36 items passed
      fail setup/func/SS: -0.018895 ns (at least 0), job_data[233] to u_intake/ready$_SDFF_PN0_/D;
        1 of 13978 endpoints miss, by 0.01889 ns in all
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 15 pins over; worst res_data[11] 0.4714 ns (at most 0.32)
    OPEN  clocks       14 of 16 items passed
      fail port_skew/func/SS/clk_core: 0.06387 ns (at most 0.049), u_fill/ready$_SDFF_PN0_/CLK at 0.4424,
        mean 0.5063; 11 of 681 port registers over

Hold now passes at every corner and mode. Setup misses on one endpoint, the
job link's tag compare into u_intake/ready again, which the round estimated
above 19 ps; the slew misses on the output port nets and the port skew miss of the early ungated port registers are unchanged. F17's
full sign-off run (DRC, LVS, the bench on its netlist, power) has not been
run.
