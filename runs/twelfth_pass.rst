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
467.4 to 609.4 ps for the ungated tree, no narrower. This spread is most of
the top's part of the clock skew through the hierarchy, and it is not
fixed in this pass.
