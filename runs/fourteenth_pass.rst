==============================================================
Fourteenth pass: the slice's repair after routing, and T17
==============================================================

S15, the slice with the new lane on the outline fixed at RTL freeze, missed
sign-off on slew and clock slew only. This pass adds a repair round after
routing to the slice flow and builds the top on S15's views. Runs are named
as in runs.rst.

S15's two misses
================

All seven pins over the slew limit are loads of one lane net, u_lane/net5951,
which a placement buffer (place5952, BUFx6f at 75, 66 um) drives to 34 loads
over a 30 x 35 um area. Its wire is 156.9 um (M2 26.8, M3 69.3, M4 55.7,
M5 5.0). At the global route the repair read it well inside the limit, and
the routed wire read more than twice that::

    global route estimate   u_lane/_31767_/A2 slew 144.6 ps (5_1_grt.odb, set_rc.tcl)
    sign-off extraction     u_lane/_31767_/A2 slew 330.9 ps, driver output 127.4 ps

The extracted wire capacitance (32.7 fF) is close to the estimate (29.5 fF),
so the difference is in the resistance along the routed tree. A margin at the
global route would have to be about 55% to catch this net, and would resize
many others, so the net is repaired after routing on extracted wires.

The four clock pins over 60 ps at TT hang on one leaf of the bank hold gate's
fifth copy. The clock gate copies split a gate's registers by count, at most
24 to a copy, and the copy's registers lay 66 um apart. The tree builder gave
the leaf one buffer::

    clknet_1_0__leaf_u_banks/u_hold_gate/u_cell_clone_5_gclk  14 registers, farthest 57.8 um from BUFx12 at (78.2, 55.9)
    clknet_1_1__leaf_u_banks/u_hold_gate/u_cell_clone_5_gclk   9 registers, farthest 57.1 um
    clknet_1_0__leaf_u_banks/u_fill_gate/u_cell_clone_8_gclk    7 registers, farthest 56.3 um

Every other leaf of the slice reaches less than 34 um.

The repair round on the slice
=============================

``make repair-slice`` runs flow/scripts/eco_round.tcl once on S15 at the
frozen constraints, with sign-off's extraction of S15, and writes the variant
final. Before the repair the round splits every clock leaf that reaches
farther than 40 um from its buffer (flow/scripts/clock_split.tcl). The
round's report::

    start: 6_final.odb, setup 17.38 ps (TNS 0.00), hold 6.37 ps
    clock split: 3 leaves beyond 40 um split over 9 buffers
    after repair (changed nets estimated): setup 17.38 ps (TNS 0.00), hold 5.81 ps
    changes: 37 added, 3 removed, 0 resized, 0 moved, 40 of 62451 instances (0.06%), largest move 0.00 um

R16 is that round, run on 7 threads beside T17. The global route after the
split read -7.11 ps of hold on the new clock nets' estimate, which the hold
repair brought to +5.81 ps. Every net was routed again from its guides, in
seven iterations (20,502, 2,817, 2,174, 66, 10, 10 and 0 violations) and
2 hours 50 minutes on 7 threads. The full sign-off run with ``--record``
(the stale rows of S15 were taken out of signoff/pending, since sign-off
fails a row under which nothing fails)::

    SIGNOFF PASS rsu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - S15
     - R16
   * - Setup, SS
     - +17.4 ps
     - +8.9 ps (u_lane/operand_q[61] to an adder's aligned_1[0])
   * - Hold, FF
     - +6.4 ps
     - +10.4 ps
   * - Worst slew, SS
     - 330.9 ps, 7 pins over 320 ps
     - 277.7 ps, none over
   * - Worst clock slew, TT
     - 64.4 ps, 4 pins over 60 ps
     - 27.6 ps, none over
   * - Port register skew, SS
     - 12.1 ps
     - 12.3 ps
   * - Static IR drop
     - 0.43%
     - 0.43%
   * - Power, workload at TT
     - 37.91 mW
     - 37.92 mW
   * - Cell area
     - 8,808.0 um2
     - 8,813.0 um2

Routing every net again cost 8.5 ps of setup, as on the earlier slices'
ECO rounds. The scan shift simulation of its netlist passes through its one
chain of 9,277 flops (``python3 scripts/scan_shift.py --level rsu_slice``),
and its SLVT share is 25.4% (``python3 scripts/vt_share.py --top none``). Its
idle power is 8.5% of full load for the eight slices under the RTL top
(``python3 scripts/idle_power.py --top rtl``: 23.875 of 280.871 mW at TT;
S14: 8.8%).

T17: the top with the new lane on the frozen outline
====================================================

T17 was built from synthesis on S15's views, on 8 threads, with the flow of
T16 unchanged. Its floorplan is the one fixed at RTL freeze::

    Floorplan: die 647.424 x 323.730 um (2.00:1), column pitch 159.744 um, spine 47.25 um

At the tree stage the gate balance read register means of 404.2 to 474.4 ps
and put 81 delay buffers on them (458.8 to 482.0 ps after), and the slice pins
came at 271.8 to 273.4 ps. Setup read -73.73 ps (TNS -0.280 ns) and hold
+14.64 ps on the placement estimate. The global route's setup repair went from
-77.49 ps (u_fill/slice_fill_pre[2]) to -13.95 ps, with three endpoints left
on the job link's port registers (u_intake/dispatch_ctx[0]), and no overflow.
Detailed routing ended with no violation after 1 hour 54 minutes on 8 threads
(21,310, 4,027 and 3,484 violations after the first three iterations).

Sign-off's timing, slew and clock checks on it (``signoff run
signoff/arbutus_rsu.toml -D variant=base --only
parasitics,slack,electrical,clocks --out build/signoff/t17_check``)::

    fail setup/func/SS: -0.036777 ns (at least 0), u_tokens/hit_b_select[6]$_SDFF_PN0_/QN to u_list/ins_b_before[3]$_SDFF_PN0_/D; 44 of 14107 endpoints miss, by 0.7166 ns in all
    fail hold/func/FF: -0.059236 ns (at least 0), u_status/hold[6]$_SDFFCE_PN0P_/QN to u_output/key[46]$_SDFFE_PN0P_/SI; 279 of 14107 endpoints miss, by 3.77 ns in all
    fail slew/func/SS: 48 pins over; worst place16686/A 0.6315 ns (at most 0.32), g_slice[2].u_slice/fill_data[119] 0.6067 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.060759 ns (at most 0.049), u_output/tag[0]$_SDFFE_PN0P_/CLK at 0.5303, mean 0.4696; 1 of 683 port registers over
    fail slew/func/TT: 196.62 ps (at most 60), u_dispatch/g_bus[3].data[0]$_SDFFE_PN0P_/CLK; 4 of 4994 pins over

Flat timing and the clock through the hierarchy (``python3
scripts/flat_timing.py --top-signoff build/signoff/t17_check --slice-signoff
S15's sign-off run --out build/flat/t17``), slow corner::

    setup_wns_top -36.78, setup_wns_crossing 1.0, setup_wns_slice 17.38
    hold_wns_top -53.41 (FF: -59.24), hold_wns_crossing 35.52 (FF: -33.69)
    clock_insertion_max 631.27, clock_insertion_min 382.28, clock_skew 215.85
    clock_latest_group top:ungated, clock_earliest_group top:ungated

Against T15b (old lane, before its repair rounds), setup is 18 ps better and
the port skew half as large (60.8 against 115.7 ps), but the clock skew
through the hierarchy is as large as before, and both of its ends are now in
the top's ungated registers. The repair rounds after routing (make
repair-top) were not run on T17 in this pass.

The top's ungated registers
---------------------------

On T17's tree stage, with each register grouped by the first clock gate above
it (placement estimate, SS), the 64 gate groups lie within 504.1 to 546.9 ps,
but the ungated registers reach 634.8 ps. The late ones are the token and
credit registers of slices 3, 6 and 7 at the spine's east end (x 462 to
539 um), behind the path::

    clkbuf_0 (322.5, 111.5) > clkbuf_1_1_0 (325.1, 143.4) > clkbuf_1_1_1 (324.1, 189.3)
      > clkbuf_2_3_0 (324.1, 227.1) > wire18659 > wire18658 (435.9, 157.4) > clkbuf_leaf_35 (469.1, 163.1)

Nearly 80% of the top's clock loads (415 of 513) lie in the middle eighth of
the spine, so every branch point of the tree builder's tree sits at x = 324 um,
and the few registers at the east end hang on one long branch, which the net
repair (wire18658, wire18659) buffered. The tree also begins with seven delay
buffers at the root (delaybuf_29 to delaybuf_35, about 157 ps), which balance
the registers' tree against the gates' trees.

Five trials on T17's placement, each run to the end of the tree stage
(variant t17b, 2 threads, about 8 minutes each). The first four were not
adopted:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - A binary tree of buffers along the spine before the tree builder, 8 taps, each load on its nearest tap
     - the tree builder put a root buffer of its own on every branch of the drawn tree: ungated registers at 695.5 ps at the trim, about 200 ps later than T17
   * - One chain of 3 buffers from the middle of the spine to each tap with loads, the chain heads at the middle
     - 4 of the 5 chain heads lost their input in the tree builder, and only 545 clock pins were clocked; not usable
   * - The same chains with the heads apart
     - every register clocked; gate groups 560.2 to 593.9 ps and ungated registers up to 615.4 ps, a spread of 55 ps against T17's 131 ps, but 60 to 70 ps later than T17, past the 595 ps insertion limit, and -109.67 ps of setup at the tree stage
   * - T17's tree, with the trim removing the root delay chain down to the latest ungated leaf, and each leaf of the ungated tree balanced as a gate of its own
     - 7 of 9 chain buffers removed and 426 delay buffers added (T17: 81); the latest ungated register at 591.6 ps (T17: 634.8), gate groups unchanged at 505 to 548 ps, -86.62 ps of setup at the tree stage

The chains spread the top's registers least, but add too much delay ahead of
them, and the tree builder treats any buffer drawn before it as the root of a
tree of its own.

The fifth trial draws the upper tree after the tree builder
(flow/scripts/clock_spine.tcl, sourced by flow/scripts/cts_post.tcl in place
of the trim when CLOCK_SPINE_TAPS is set). It keeps the builder's leaves (the
buffers whose nets drive registers only) and every clock gate's input, removes
every buffer and balancing load above them, and drives what it kept from one
root buffer at the middle of the spine, a chain of three BUFx16f to each
eighth of the spine that has loads, and one BUFx12 for every 12 nearby gates
or leaves, gates and leaves in separate groups. The gate balance then sees
each group of leaves as one ungated subtree and each gate on its own::

    Clock spine: 135 leaves and gates kept, 82 buffers and balancing loads above them removed
    Clock spine: spine at y 161.87 um, 17 group buffers, loads and groups by section 0:2/1 1:2/1 3:82/8 4:23/3 5:23/3 6:3/1
    Gate balance: 72 gates, register means 272.3 to 435.8 ps
    Gate balance: 265 delay buffers at 24.1 ps a stage, register means now 408.9 to 432.5 ps
    Slice clock: 8 slice pins at 278.7 to 280.3 ps, internal 207.0 to 252.5 ps, top registers at 428.8 ps, target 509.3 ps
    Slice clock: 4 delay stages, top registers now at 518.6 ps

At the end of the tree stage the top's gated registers lie at 511.3 to
556.4 ps and its ungated ones at most 538.1 ps (T17: 504.1 to 546.9 ps and
up to 634.8 ps), with -78.51 ps of setup (T17: -73.73 ps) and +11.20 ps of
hold on the placement estimate. An earlier form of it with the chains on the
port's own net put the slice pins 126 ps later (398.2 ps), so the spine has
a root buffer of its own and the port's net keeps two loads. The gate balance
now adds 265 delay buffers where T17's added 81 beside the tree builder's 38
delay buffers, because the leaves sit about seven stages before the gates'
registers. The top's flow uses it from this pass on (flow/arbutus_rsu/config.mk),
and T18 is the top built with it.

T18: the top with the spine distribution
========================================

T18 is the top built from synthesis on R16's views with the spine
distribution (commit 574f1f7), 8 threads. Its tree stage::

    Clock spine: 132 leaves and gates kept, 81 buffers and balancing loads above them removed
    Gate balance: 276 delay buffers at 24.1 ps a stage, register means now 412.4 to 437.8 ps
    Slice clock: 8 slice pins at 278.7 to 280.3 ps, internal 207.0 to 252.5 ps, top registers at 423.2 ps, target 509.3 ps
    Slice clock: 4 delay stages, top registers now at 513.3 ps

.. list-table::
   :header-rows: 1

   * - Tree stage (placement estimate, SS)
     - T17
     - T18
   * - Top's gated registers
     - 504.1 to 546.9 ps
     - 483.7 to 545.1 ps
   * - Top's ungated registers
     - up to 634.8 ps
     - 489.2 to 544.1 ps
   * - Slice pins
     - 271.8 to 273.4 ps
     - 278.7 to 280.3 ps
   * - Setup, hold
     - -73.73 ps (TNS -0.280 ns), +14.64 ps
     - -71.18 ps (TNS -0.253 ns), +12.95 ps

With the slices' registers 207.0 to 252.5 ps behind their pins, every
register of the hierarchy lies within 483.7 to 545.1 ps at the tree stage,
against the 595 ps insertion limit and 100 ps of skew. The global route's
setup repair went from -158.98 ps (u_tokens/g_slice[6].g_entry[2].stored[20])
to +0.08 ps with no endpoint left and no overflow (T17: -77.49 to -13.95 ps).
T18 was in detailed routing when this pass ended, so none of it is measured
on extracted wires yet.
