==================================================
Twelfth pass: the list's context select, and T15
==================================================

The repair rounds of the eleventh pass did not converge on the list's context
select (u_tokens/hit_b_ctx to u_list/ins_b_before), so this pass changed the
RTL at that path and rebuilt the top from synthesis. Runs are named as in
runs.rst.

The list's context select
=========================

On T14-r2 at sign-off, the worst path spent 425 ps between the context
register and the list's key multiplexer::

    0.5017 ^ u_tokens/hit_b_ctx[0]$_SDFF_PN0_/CLK
    0.5808 v u_tokens/hit_b_ctx[0]$_SDFF_PN0_/QN
    0.6071 ^ u_tokens/_10324_/Y (INVx5_ASAP7_75t_SL)
    0.6928 v u_list/_21019_/Y (INVx13_ASAP7_75t_L)
    ...
    0.9272 v u_list/wire25276/Y (BUFx16f_ASAP7_75t_R)     52 loads
    1.1362 v u_list/_25679_/Y (OA211x2_ASAP7_75t_SL)
    ...
    1.4970 v u_list/ins_b_before[6]$_SDFF_PN0_/D
   -0.0839   slack (VIOLATED)

Each hit's context was registered as a 2-bit number and decoded beside the
list, and each decoded bit selected 8 x 44 key bits and 48 slot bits of one
list, about 400 loads spread over the whole list. The hit selector now
registers the decoded select as well, in one copy for each of the eight
slots (rtl/rsu_top_tokens.sv), and each slot's multiplexer reads its own
copy (rtl/rsu_top_list.sv). The copies carry the keep attribute, since
synthesis otherwise merges equal registers; the synthesized netlist has all
64. They sit behind the selection's clock gate like the context itself, and
the number stays for the insertion stage's list selects. Sign-off's bench,
coverage and mutant checks pass on the change (``signoff run
signoff/arbutus_rsu.toml --only lock,design,bench,mutants,coverage``,
commit a8b0ced), with the same throughput figures (1333 and 1153.5 tests
per kcycle).

At the tree stage, on the placement estimate, the worst path into
ins_a_before/ins_b_before went from +0.65 ps (T14x) to +99.8 ps (T15).

T15: the ungated registers left out of the gate balance
=======================================================

T15 was built from synthesis with the change. Its tree stage read
-115.7 ps, on the job link into u_intake/dispatch_ctx[0]::

    521.178  521.178   clock network delay (propagated)
    343.000  864.178 v input external delay
    ...
    1457.437   data arrival time
    408.098 1388.098   clock network delay (propagated)
    -115.734   slack (VIOLATED)

The port's budget counts from the tree's mean arrival (521 ps), and the
capturing register, a free-running handshake flop, was clocked 113 ps before
it. The global route's repair started from -161.9 ps on u_dispatch/pend_even[6]
and stopped at -44.45 ps with 24 endpoints left, all on the job link's port
registers (RSZ-0062). T14 showed the same cause at sign-off as port skew,
70.3 ps against 49 with u_dispatch/pend_even[6] at 404.4 ps and the mean at
474.7 ps, and the repair rounds' leaf tuning did not remove it (63.9 ps on
T14-r2).

flow/scripts/clock_gate_balance.tcl balances every clock gate's registers
against the latest gate's, and was meant to count the ungated registers as one
more gate, entered where their tree leaves the clock port's net. On this tree
the ungated registers' first buffer also feeds gates, so the script found no
ungated group and left those 451 registers out::

    Gate balance: 64 gates, register means 390.6 to 478.9 ps

It now descends through buffers that also feed gates and enters each ungated
subtree at its own first buffer::

    Gate balance: 451 ungated registers below delaybuf_34_clk_core
    Gate balance: 65 gates, register means 390.6 to 478.9 ps
    Gate balance: 117 delay buffers at 22.4 ps a stage, register means now 464.6 to 488.4 ps

The run was stopped in detailed routing and rebuilt from its tree stage
(T15b).

T15b: the gate balance with the ungated registers
=================================================

T15b is T15 rebuilt from its tree stage with the balance fixed (commit
4e776da). The global route's setup repair then started from -79.5 ps and
ended at +0.42 ps with no endpoint left::

       0* | ... |  -79.485 | ... |    248 | g_slice\[7\].u_slice/fill_data[92]
    final | ... |    0.420 | ... |      0 | u_tokens/u_icg_select/u_cell/ENA

Its hold repair stalled. From its 20th pass on it stayed at -16.8 ps on one
scan input, u_dispatch/g_bus[7].data[11]/SI, which the tree stage had left
at +20.0 ps, and every pass added one buffer and legalized the whole design
again::

       20 |       2 |      48 |            0 |    +0.0% | -16.842 | -468.013 | u_dispatch/g_bus[7].data[11]$_SDFFE_PN0P_/SI
      250 |       4 |     295 |            0 |    +0.0% | -16.842 |  -32.043 | u_dispatch/g_bus[7].data[11]$_SDFFE_PN0P_/SI

After 70 minutes the run was stopped. T14's global route had taken 86
minutes the same way. A second try bounded the hold repair with
repair_timing's -max_iterations 100, which it ignored: the same stall was at
its 160th pass after 25 minutes, and that run was stopped too. The global
route's repair is now a setup repair only (GRT_REPAIR_HOLD = 0,
flow/scripts/grt_pre.tcl). Hold is repaired at the tree stage on the
placement estimate (5,219 buffers on T15b, to +15.0 ps) and after routing on
extracted wires, where the rounds of make repair-top take it. The global
route was run again from T15b's tree stage that way.

The spread of the top's own registers
-------------------------------------

The tree stage of T15b, measured on the placement estimate at SS with each
register grouped by the first clock gate above it::

    group ungated                              n= 451 min 488.6 mean 522.1 max 626.0
    group u_list/g_list\[0\].u_icg/u_cell      n= 361 min 501.8 mean 508.9 max 515.2
    ...
    group u_tokens/u_icg_select/u_cell         n= 156 min 529.8 mean 532.5 max 542.0

Every gate's registers lie within 13 ps of each other and the gate groups
within 24 ps, but the ungated tree spans 137 ps. Its latest registers
(u_tokens/tok_credit[7], credit_in[7], the token pointers of slices 3 and 7)
sit behind two buffers that the tree builder's net repair
(``clock_tree_synthesis -repair_clock_nets``) put on one 200 um branch of
that tree (wire18504, wire18505), and its earliest (u_dispatch/rec_pre,
credit) on a branch without them. A trial with CTS_BUF_DISTANCE = 60, so
that the tree builder buffers long branches itself (variant t15c), gave
467.4 to 609.4 ps for the ungated tree, no narrower, and a trial without
the net repair and with -balance_levels (variant t15d) left the far branch
unbuffered, with its registers at up to 790.0 ps. The tree builder gives the
ungated registers, spread along the whole spine, one long branch to the
token and credit registers of slices 3 and 7, and the net repair only
shortens it. This spread is most of
the top's part of the clock skew through the hierarchy, and it is not
fixed in this pass.

T15b routed
-----------

The global route with the setup repair alone took 5 minutes 45 seconds, and
detailed routing ended with no violation after 75 minutes on 8 threads.
Sign-off's timing, slew and clock checks on it (``signoff run
signoff/arbutus_rsu.toml -D variant=base --only
parasitics,slack,electrical,clocks --out build/signoff/t15b_check``)::

    fail setup/func/SS: -0.055075 ns (at least 0), job_valid to u_intake/error_swept$_SDFF_PN0_/D; 50 of 14108 endpoints miss, by 0.5847 ns in all
    fail hold/func/FF: -0.057658 ns (at least 0), u_tokens/g_slice[6].g_entry[2].stored[39]$_SDFFE_PN0P_/QN to u_dispatch/g_bus[7].data[11]$_SDFFE_PN0P_/SI; 69 of 14108 endpoints miss, by 0.6055 ns in all
    fail slew/func/SS: 117 pins over; worst place16669/A 0.4779 ns (at most 0.32), cfg_rdata[30] 0.4676 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.11569 ns (at most 0.049), u_tokens/tok_credit[7]$_SDFF_PN0_/CLK at 0.5741, mean 0.4584; 4 of 683 port registers over
    fail slew/func/TT: 121.27 ps (at most 60), u_intake/ray_data[221]$_SDFFE_PN0P_/CLK; 9 of 4994 pins over

Against T14, the routed database before its repair rounds:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T14
     - T15b
   * - Setup, SS
     - -53.3 ps, 113 endpoints, -1.238 ns
     - -55.1 ps, 50 endpoints, -0.585 ns
   * - Worst path into the list's compare registers
     - -53.3 ps (context select)
     - -12.7 ps (from hit_a_key[20], through the comparator)
   * - Hold, FF
     - -11.7 ps, 11 endpoints
     - -57.7 ps, 69 endpoints (no hold repair at the global route)
   * - Port registers outside 49 ps of the mean, SS
     - 40 of 682, worst 70.3 ps (early)
     - 4 of 683, worst 115.7 ps (late)
   * - Slew pins over 320 ps, SS
     - 79, worst 514 ps
     - 117, worst 478 ps
   * - Clock pins over 60 ps of slew, TT
     - 6, worst 159 ps
     - 9, worst 121 ps

The setup misses are now at the ports and the token selection rather than at
the list: job link inputs into u_intake (21 of the worst 60), the output
buffer's key registers (13) and the hit selection's key registers (12). The
worst of them is captured by u_intake/error_swept, an ungated register at
421.5 ps, 67 ps before the port's reference register. The port skew miss is
the other end of the same tree: u_tokens/tok_credit[7], 116 ps after the
mean, behind the two repair buffers of the ungated tree's right branch.
Hold misses are on scan inputs between gate groups, the same endpoint that
stalled the global route's hold repair, and are left to the repair after
routing.

Flat timing and the clock through the hierarchy on T15b
-------------------------------------------------------

``python3 scripts/flat_timing.py --top-signoff build/signoff/t15b_check
--slice-signoff build/signoff/rsu_slice --out build/flat/t15b --jobs 2``,
T15b with S13, slow corner::

    result setup_wns_top -55.08
    result setup_wns_crossing -20.17
    result clock_insertion_max 609.73
    result clock_insertion_min 388.53
    result clock_skew 221.19
    result clock_latest_group top:ungated:-
    result clock_top_ungated_max 609.73
    result clock_top_ungated_min 394.52
    result clock_top_gated_max 574.87
    result clock_top_gated_min 398.97

The slice pins lie 191.7 to 206.7 ps from the port (15.0 ps apart against
25), and the slices' registers 388.5 to 498.0 ps. At the fast corner, hold
reads -57.66 ps in the top and -25.09 ps on the crossings. Against T14-r2
(skew 168.8 ps, insertion up to 567.3 ps), the balance that now includes
the ungated registers moved that tree's mean to the gates', and with it its
late end, behind the two repair buffers, to 609.7 ps, past the 595 ps
limit. The skew through the hierarchy is set by the ungated registers' own
tree in both runs; it needs a tree with equal depth to every ungated
register, which this pass did not build.

E5: the slice's 940 ps rounds with the committed scripts
========================================================

E4's rounds had timed the nets that they changed with no wire (EST-0027),
which the eleventh pass fixed in flow/scripts/eco_round.tcl. The two rounds
were run again from S13 with the committed scripts, on 6 threads as E4
(``make eco-slice ECO_VARIANT=e5eco NUM_CORES=6``), then the full sign-off
at 940 ps (``signoff run signoff/rsu_slice_eco940.toml -D round=e5eco``)::

    SIGNOFF PASS rsu_slice_eco940: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Round
     - Estimate after repair
     - Sign-off extraction
     - Changes
   * - E4, first
     - +5.28 ps
     - -9.59 ps
     - 110 (0.19%)
   * - E5, first
     - +5.07 ps
     - +3.20 ps
     - 123 (0.21%), largest move 0.16 um
   * - E4, second
     - +20.16 ps
     - +18.3 ps, hold +9.7 ps
     - 76 (0.13%)
   * - E5, second
     - +16.50 ps
     - +17.4 ps, hold +9.3 ps
     - 104 (0.18%), largest move 0.54 um

With the changed nets on their global route, the first round's estimate now
lies within 2 ps of sign-off, where it lay 15 ps above it. The record check
passes against E4's recorded figures.

T15b-r1: the first repair round
===============================

``make repair-top`` started from T15b with sign-off's extraction of it. The
round's report (flow/reports of variant repair_1)::

    start: 6_final.odb, setup -55.00 ps (TNS -583.41), hold -56.30 ps
    clock tune: 12 strays moved, 11 of 509 leaves delayed with 11 buffers of about 24.3 ps, 0 buffers at slice pins
    after repair (changed nets estimated): setup 20.83 ps (TNS 0.00), hold 5.03 ps
    changes: 307 added, 0 removed, 19 resized, 0 moved, 326 of 44403 instances (0.73%), largest move 0.27 um

The leaf of u_intake/error_swept, the worst capture, wanted three stages
and got none, since the hold slack of its registers' inputs (-0.4 ps) left
no room above the tuning's -20 ps floor; the repair then met setup on that
path by sizing. The hold repair, which had stalled at the global route,
ended at +5.03 ps after 24 buffers on sign-off's extraction. The round
routed with no violation, and sign-off's timing, slew and clock checks on it
(``--out build/signoff/t15b_r1_check``) read::

    fail output_setup/func/SS: -0.005372 ns (at least 0), u_tokens/tok_credit[7]$_SDFF_PN0_/QN to scan_out[7]; 1 of 109 endpoints miss
    fail setup/func/SS: -0.12091 ns (at least 0), u_fill/slice_fill_data[134]$_SDFF_PN0_/QN to g_slice[3].u_slice/fill_data[134]; 13 of 14108 endpoints miss, by 0.3267 ns in all
    fail hold/func/FF: -0.021817 ns (at least 0), u_output/key[337]$_SDFFE_PN0P_/QN to u_tokens/g_slice[2].read_ptr[1]$_SDFF_PN0_/SI; 72 of 14108 endpoints miss, by 0.4691 ns in all
    fail slew/func/SS: 15 pins over; worst input434/A 0.6023 ns (at most 0.32), place16409/A 0.5573 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.1372 ns (at most 0.049), u_tokens/tok_credit[7]$_SDFF_PN0_/CLK at 0.5967, mean 0.4594; 4 of 683 port registers over
    fail slew/func/TT: 113.64 ps (at most 60), u_tokens/tok_credit[3]$_SDFF_PN0_/CLK; 3 of 4994 pins over

Hold and slew improved (hold -57.7 to -21.8 ps, slew pins 117 to 15), but
setup came out 141.7 ps below the round's estimate, on the fill bus into
slice 3, and the late end of the ungated tree (tok_credit[7], 137.2 ps after
the mean) now also misses an output budget. The cause of the setup gap was
not analysed in this pass.
