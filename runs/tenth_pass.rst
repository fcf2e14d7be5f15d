==================================================
Tenth pass: both levels rebuilt from the repository
==================================================

The machine that held every database of the earlier passes was replaced, so
this pass rebuilt the slice from synthesis (``make slice-finish``, 8 threads)
with the clock-gate copies of the ninth pass, and took the top with the
abstract whose obstruction ends at M5 and the north pins over the slices
through global routing on views of the slice before its detailed route
(T14x). Runs are named as in runs.rst.

S13: the slice from synthesis with clock-gate copies
===================================================

The flow from an empty build/ took 8 minutes to the clock tree. Synthesis,
floorplan and placement are as in S11 (the copies come in at the clock-tree
stage); the clock-gate step printed::

    Clock gate: u_lane/g_gate\[7\].u_gate/u_cell, 4832 registers in 256 groups
    Clock gate: 422 copies of 29 gates, at most 24 registers each
    Clock trim: 35 ungated registers at 287.0 ps behind a chain of 10, 1301 gated port registers at 283.9 ps
    Clock trim: 1 buffers removed, ungated registers now at 266.8 ps

Global routing and its repair (flow constraints, SS, estimated)::

    repair_timing: 12 endpoints, WNS -38.45 ps before, +0.21 ps after (30 resized, 14 buffers)
    hold: 91 buffers, WNS +15.03 ps

Detailed routing took 5 iterations to 0 violations, and the flow ended
with the GDS after 99 minutes in all (5,969 s on 8 threads). The full
sign-off run (build/signoff/rsu_slice) passed 27 checks and failed only
``record``, whose figures in runs/signoff.csv were S11's::

    fail power_mw: 36.477, recorded as 32.745 (within 0.655)
    fail timed_endpoints: 42343, recorded as 41499 (within 830)

The gate copies add 422 clock gates and about 600 clock buffers, which is
the rise in clock power and endpoints. ``signoff run signoff/rsu_slice.toml
--record`` then gave::

    SIGNOFF PASS rsu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - S11
     - S13
   * - setup slack, SS
     - +10.2 ps
     - +7.1 ps
   * - hold slack, FF
     - +8.6 ps
     - +10.3 ps
   * - clock skew (sign-off's clocks check)
     -
     - 30.3 ps
   * - clock latency at SS (mean arrival)
     -
     - 243.8 ps
   * - port-register skew
     - 23.5 ps
     - 18.7 ps
   * - power, TT
     - 32.7 mW
     - 36.5 mW (clock 10.2 mW)
   * - cell area
     - 8,074.1 um2
     - 8,176.7 um2
   * - static IR drop
     - 0.42%
     - 0.42%

The slow view written from the routed S13 with the flow's extraction
(``make views-slice``) gives the slice's registers and SRAMs 207.8 to
248.0 ps after its clock pin (min and max clock-tree path, with derates),
where S11's ran from 231.8 to 321.6 ps (runs/ninth_pass.rst), so the
latest sink inside a slice moved 73.6 ps earlier and the spread inside it
went from 89.8 to 40.2 ps. Scan shift (scripts/scan_shift.py on the final
netlist) passes its chain of 8,159 flops.

T14x: the top on the slice's global-route views
================================================

T14x is the top from synthesis to global routing in the flow variant t14x,
with the slice's views written from S13's global-route database (the clock
tree in place, placement parasitics; ``make VIEWS=... views-slice``). A first
try on views of the placed slice, without its tree, read the slice's
internal latency as 0 to 14,252.5 ps from the view's clock-tree paths, and
the slice clock step then put 40 delay stages ahead of the top's registers.
It was stopped, and the slice clock step now stops with FLW 946 when the
view's latency is not below the period.

The top took 24 minutes from synthesis to the end of global routing on 6
threads. The M6 keep-outs and the routing copy of the abstract gave::

    Floorplan: M6 closed over 8 slices
    [INFO GRT-0053] M7  Vertical  4603001  3119401  32.23%     (F18: 689,031 resources)
    M7   3119401   52597   1.69%   0 / 0 / 0                   (usage; overflow 0 on every layer)

Of the 324 north link nets, 201 have M7 in their global route, with 27.5 mm
of M7 against 2.9 mm of M3 (route.guide; m7test, with the pins at the
channels, had 3,988 M7 usages in all). The global route's repair::

    repair_design: 96 slew violations, 96 buffers
    repair_timing: 185 endpoints, WNS -91.47 ps before (u_intake/ready), +0.23 ps after
    hold: 174 buffers, WNS +5.01 ps

T14x was stopped in its first detailed-routing iteration once S13 was
routed, to give its cores to T14.

The top's clock at the tree stage
---------------------------------

An OpenSTA session on the tree database (a probe, not a project script) read the clock arrival at
every register of the top and at each slice pin on T14x's tree database,
with placement parasitics, the mean of the early and late arrival at SS::

    slice pins                 345.1 to 347.8 ps
    top registers (4,882)      449.6 to 686.8 ps, median 527.1 ps
      440-500 ps: 210   500-540 ps: 3,505   540-580 ps: 1,026   580-690 ps: 141

The latest registers (u_tokens/tok_credit[3], u_tokens/g_slice[2].write_ptr)
sit on a leaf whose four sinks span 127 um, behind two long-wire buffers of
the tree's own repair (wire19812, wire19813, 109 and 135 ps). Two tries from
T14x's placement, with tighter clusters (CTS_CLUSTER_DIAMETER = 20,
CTS_CLUSTER_SIZE = 20, CTS_BUF_DISTANCE = 60), one of them with clock-gate
copies in the top as well (170 copies of 64 gates), read::

    try                         top registers          median    hold buffers at the tree stage
    T14x (stock clustering)     449.6 to 686.8 ps      527.1     5,016
    tighter clusters (ctsA)     460.1 to 675.4 ps      580.9     5,493
    and gate copies (ctsC)      478.9 to 659.7 ps      607.6     4,934

Neither narrowed the bulk of the registers, and both moved it later, so the
top keeps its stock clustering, without gate copies.

A third try (ctsT, from T14's placement) added a delay stage ahead of the
slices' root whenever the top's registers come more than 10 ps after the
slices' target (T14: 522.2 against 500.3 ps). It moved the slice pins from
343.6 to 362.9 ps and left the top's registers at 459.2 to 643.5 ps (T14:
464.1 to 648.3 ps). The step balances the midpoint of the top's earliest and
latest register, which the tails set, while the bulk of the top's registers
(median 560.7 ps) then sat about 30 ps before the slices' registers, so the
step was not kept.

T14: the top on S13's routed views
==================================

T14 is the top from synthesis (``make top-finish``, 8 threads, flow variant
base) on the views that ``make views-slice`` wrote from the routed S13 with
the flow's extraction (variation adds up to 23.6 ps at SS, 14.9 ps at FF).
The slice clock step read::

    Slice clock: 8 slice pins at 271.6 to 273.2 ps, internal 207.8 to 248.0 ps, top registers at 522.2 ps, target 500.3 ps
    Slice clock: 0 delay stages, top registers now at 522.2 ps

Global routing (overflow 0 on every layer)::

    M7   3119401   51486   1.65%   0 / 0 / 0
    repair_design: 116 slew violations, 114 buffers
    repair_timing: 491 endpoints, WNS -93.96 ps before (u_list/ins_a_before[2]), +0.02 ps after
      (160 buffers, 353 resized, 198 of them to a faster Vt)
    hold: 93 buffers, WNS +5.03 ps
    Took 4799 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose

The hold part took most of the 80 minutes, each of its iterations ending in
a detailed placement. 184 of the 324 north nets have M7 in their global
route, with 25.2 mm of M7 against 4.4 mm of M3.

E4: the slice's 940 ps rounds on S13
====================================

``make NUM_CORES=6 eco-slice`` on S13, with the constraints of eco/940 and
sign-off's extraction of S13::

    round 1 (eco940_1), 5 ps aim:
      start: 6_final.odb, setup -32.88 ps (TNS -102.82), hold 10.41 ps
      after repair (changed nets estimated): setup 5.28 ps (TNS 0.00), hold 10.41 ps
      changes: 16 added, 0 removed, 94 resized, 0 moved, 110 of 59102 instances (0.19%), largest move 0.11 um
      detailed routing: 19,984, 2,801, 2,044 ... 5, 0 violations
    round 2 (eco940), 20 ps aim, on sign-off's extraction of round 1:
      start: 6_final.odb, setup -9.59 ps (TNS -9.59), hold 9.02 ps
      after repair (changed nets estimated): setup 20.16 ps (TNS 0.00), hold 9.02 ps
      changes: 9 added, 0 removed, 67 resized, 0 moved, 76 of 59118 instances (0.13%), largest move 0.11 um

Round 1's estimate of +5.28 ps came out at -9.59 ps on sign-off's
extraction once every net was routed again, as E2 did on S11 (27 ps), which
is why the second round aims 20 ps above zero.

Detailed routing ended with no violation after 65 minutes on 8 threads
(22,124 violations after the first iteration). Sign-off's timing, slew and
clock checks on the routed T14 before any repair round (``signoff run
signoff/arbutus_rsu.toml -D variant=base --only
parasitics,slack,electrical,clocks --out build/signoff/t14_base``)::

    fail setup/func/SS: -0.053286 ns (at least 0), u_tokens/hit_b_ctx[1]$_SDFF_PN0_/QN to u_list/ins_b_before[7]$_SDFF_PN0_/D; 113 of 13979 endpoints miss, by 1.238 ns in all
    fail hold/func/FF: -0.011656 ns (at least 0), u_fill/slice_fill_data[117]$_SDFF_PN0_/QN to u_fill/slice_fill_pre[4]$_SDFF_PN0_/SI; 11 of 13979 endpoints miss, by 0.03304 ns in all
    fail slew/func/SS: 79 pins over; worst place17660/A 0.5138 ns (at most 0.32), rebuffer24727/A 0.5031 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.070257 ns (at most 0.049), u_dispatch/pend_even[6]$_SDFF_PN0_/CLK at 0.4044, mean 0.4747; 40 of 682 port registers over
    fail slew/func/TT: 159.04 ps (at most 60), u_dispatch/g_bus[3].data[7]$_SDFFE_PN0P_/CLK; 6 of 4930 pins over

T13, the same stage of the earlier top, read -62.4 ps on 111 endpoints. The
worst setup path launches from a register behind u_tokens/u_icg_select, whose
clock the gate balance delayed by five stages (503.3 ps), into one behind
u_list/u_icg_compare (462.7 ps), so 40 ps of the miss is the top's own clock
skew between two gate groups. The slew misses are the fill bus into slices 2
and 6, cfg_rdata and scan_out, on nets that the global route's estimate
passed; the clock slew miss is a register that the tree left far from its
leaf. These are the classes that ``make repair-top`` mends in its three
rounds (leaf tuning and strays, repair on sign-off's extraction, port
repeaters), which started on T14 at once.

The repair rounds on T14
------------------------

The first round (variant repair_1, with leaf tuning) read sign-off's
extraction of T14::

    start: 6_final.odb, setup -53.29 ps (TNS -1249.31), hold -11.66 ps
    Clock tune: 742 port registers, mean arrival 474.7 ps, window 44.1 ps, stage 21.8 ps (23.1 ps late)
    Clock tune: 8 slice pins at 209.5 to 221.1 ps, slice registers 207.8 to 248.0 ps after the pin, latest 469.1 ps
    Clock tune: g_slice\[3\].u_slice pin at 209.5 ps delayed by 1 stages
    Clock tune: g_slice\[7\].u_slice pin at 209.6 ps delayed by 1 stages
    Clock tune: 7 strays moved, 7 of 509 leaves delayed with 7 buffers of about 23.1 ps, 2 buffers at slice pins
    after repair (changed nets estimated): setup -18.46 ps (TNS -112.81), hold 5.05 ps
    [INFO DPL-0035]  hold25404
    [ERROR DPL-0036] Detailed placement failed.

The slice pins now lie 11.6 ps apart on the routed tree with the
double-width rule (F18: 45.7 ps). The hierarchy's latest register as the
tuning counts it (469.1 ps, the latest slice pin plus the view's latest
register) lies before the top's own mean (474.7 ps), so the bound let only
7 leaves be delayed: it counts the slices' latest register and not the
top's, which is stricter than the skew target asks. The round stopped in its
legalization: one new hold buffer had no free site within the 5 um that the
round allows a cell to move. That limit binds the cells that the round
starts with. A first change locked those cells on such a failure and placed
the new cells alone again within 50 um; the second try stopped the same way::

    legalization within 5.0 um failed (DPL-0036); new cells placed again within 50 um, every other cell locked
    [INFO DPL-0035]  hold25404
    [ERROR DPL-0036] Detailed placement failed.

and a third change, which let every cell off the clock network move within
5 um instead, stopped too. Its listing placed the cell::

    Legalization: new cell hold25404 (BUFx2_ASAP7_75t_R) at 379.197 323.102

at the die's north edge above slice 6, on a north port net that now crosses
the slice on M7. The slices' keep-out leaves no row there; the nearest rows
are in the middle channel, about 57 um away. flow/scripts/eco_round.tcl
now locks the cells that the round started with on such a failure and
places the new cells alone again within 150 um (ECO_NEW_CELL_UM); the 5 um
move limit keeps binding the cells that the round started with. The fourth
start of make repair-top passed its legalization::

    legalization within 5.0 um failed (DPL-0036); new cells placed again within 150 um, every other cell locked
    changes: 878 added, 0 removed, 70 resized, 0 moved, 948 of 46890 instances (2.02%), largest move 0.27 um
    routing: 1685 nets changed, every net routed again from its guides

and was in detailed routing at the end of the session. Its repair left
-18.46 ps of setup estimated (TNS -112.81 ps), so its second and third
rounds would have to take the top the rest of the way.

Round 2 routed with no violation (1 h 56 min on 6 threads) and wrote its
database (6_1_fill.odb and .sdc), and then its script stopped on::

    Error: eco_round.tcl, 237 invalid command name "rom"

OpenROAD reads a script as it runs it, and flow/scripts/eco_round.tcl had
been edited for the top's repair round while this round ran, so the end of
the old script was read from the new file. The round's database was
complete; the rest of what make eco-slice does after a round (the SDC copy,
do-6_final.sdc, do-6_report and do-gds) was run by hand on it, then make
eco-views-slice and the 940 ps sign-off.

The 940 ps sign-off of E4 (``signoff run signoff/rsu_slice_eco940.toml``)
passed 28 checks, frozen among them, and failed only ``record``, whose
figures in runs/signoff.csv were E3's::

    fail power_mw: 37.664, recorded as 33.706 (within 0.674)
    fail timed_endpoints: 42343, recorded as 41499 (within 830)
    figures: ... period_ns=0.94 setup_slack_ns=0.018277 hold_slack_ns=0.009706 ...

as with S13 at 980 ps, the gate copies set both. The two rounds changed 110
and 76 instances (0.19% and 0.13%), with a largest move of 0.11 um; clock
skew 30.4 ps and port-register skew 18.5 ps by sign-off's clocks check,
static IR drop 0.44%. ``signoff run signoff/rsu_slice_eco940.toml --record`` then gave::

    SIGNOFF PASS rsu_slice_eco940: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
