=====================================================
Eleventh pass: the top's repair rounds on T14 again
=====================================================

The databases of the tenth pass were still in build/, so this pass went on
from T14 and S13. T14's first repair round had stopped in detailed routing
when the last session ended. Runs are named as in runs.rst.

T14-r1a: T14's first repair round, routed from its placed database
====================================================================

The round had written its placed database (5_4_eco_placed.odb) before
detailed routing. The detailed route is now a script of its own
(flow/scripts/eco_route.tcl), which a round sources after writing that
database and its start constraints (5_4_eco_start.sdc), and which runs alone
with ECO_RESUME=1. The start constraints of this round were written again
from T14 and its extraction, as the round had read them, and the route ran
from the placed database. It ended with no violation after 72 minutes on 8
threads, and the flow's final report and GDS followed.

Sign-off's timing, slew and clock checks on it (``signoff run
signoff/arbutus_rsu.toml -D variant=repair_1 --only
parasitics,slack,electrical,clocks --out build/signoff/r1_check``)::

    fail setup/func/SS: -0.19848 ns (at least 0), u_reset/u_core_sync/rst_sync_n$_DFF_PN0_/QN to u_tokens/g_slice[7].g_entry[0].stored[6]$_SDFFE_PN0P_/D; 2133 of 13979 endpoints miss, by 152.6 ns in all
    fail hold/func/FF: -0.019891 ns (at least 0), u_tokens/hit_a_key[35]$_SDFF_PN0_/QN to u_intake/ctx_tag[26]$_SDFFE_PN0P_/SI; 93 of 13979 endpoints miss, by 0.4519 ns in all
    fail slew/func/SS: 126 pins over; worst place16963/A 0.4969 ns (at most 0.32), place16637/A 0.4602 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.062097 ns (at most 0.049), u_intake/error_wrap$_SDFF_PN0_/CLK at 0.4138, mean 0.4759; 24 of 682 port registers over
    fail slew/func/TT: 96.555 ps (at most 60), u_tokens/tok_credit[3]$_SDFF_PN0_/CLK; 1 of 4930 pins over

The round had estimated -18.46 ps. Its worst path runs from the core reset
synchronizer through five new hold buffers, three on the synchronizer's
output and two on the reset tree's root net, which add 228 ps; on T14 the
same path had +3.3 ps. A timing run on the round's placed database with
T14's extraction, as the round read it, gave -159.0 ps on that path. The
round's log shows why its own view differed::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The round read sign-off's extraction of its start, but every net that the
repair changed lost that extraction and was timed with no wire at all, since
no estimate had been made. The hold repair placed buffers on the reset tree
in that view, and repair_design saw no slew on the new nets. The slice's
940 ps rounds (E4) ran in the same view, with the same warning in their log,
and their first round moved from +5.28 ps estimated to -9.59 ps at sign-off.

flow/scripts/eco_round.tcl now estimates every net from the fresh global
route (estimate_parasitics -global_routing) and then reads sign-off's
extraction again, so that the nets which the repair leaves alone keep their
extracted wires and the nets that it changes are timed on their global
route. The clock and port nets that the leaf tuning and the port repeaters
change before the global route keep their start extraction, which is stale
for those few nets. The second round of this try (from T14-r1a) was stopped
in detailed routing, since it had been repaired in the same view (it
estimated +13.64 ps from a start of -198.48 ps).

T14-r1: the first round again
=============================

``make repair-top`` ran again from T14 with both changes (commit e8b4a22), the
tuning bound now at the latest register of either level::

    Clock tune: 8 slice pins at 209.5 to 221.1 ps, slice registers 207.8 to 248.0 ps after the pin, top registers up to 527.3 ps, latest 527.3 ps
    Clock tune: clknet_3_4__leaf_u_list\/compare_gclk by 1 of 3 stages, setup -53.3 ps into its registers, 123.2 ps out, hold 18.0 ps, earliest port register none
    Clock tune: clknet_3_6__leaf_u_list\/compare_gclk by 0 of 3 stages, setup -49.5 ps into its registers, 27.9 ps out, hold 12.4 ps, earliest port register none
    clock tune: 7 strays moved, 25 of 509 leaves delayed with 25 buffers of about 23.1 ps, 2 buffers at slice pins
    parasitics: changed nets from the global route, the others from sign-off's extraction, setup -49.47 ps (TNS -694.56), hold -22.45 ps
    after repair (changed nets estimated): setup -19.35 ps (TNS -88.53), hold 5.04 ps
    changes: 285 added, 0 removed, 114 resized, 0 moved, 399 of 46890 instances (0.85%), largest move 0.92 um

The new cells found sites within 5 um this time. The hold repair, which
now routes each change globally and legalizes it, took about 25 minutes
(146 endpoints). Detailed routing ended with no violation. Sign-off's checks
(``--only parasitics,slack,electrical,clocks --out build/signoff/r1b_check``)::

    fail setup/func/SS: -0.047054 ns (at least 0), u_tokens/hit_b_ctx[0]$_SDFF_PN0_/QN to u_list/ins_b_before[6]$_SDFF_PN0_/D; 39 of 13979 endpoints miss, by 0.4951 ns in all
    fail hold/func/FF: -0.021398 ns (at least 0), u_tokens/hit_b_valid$_SDFF_PN0_/QN to u_tokens/miss_ctx[14]$_SDFFE_PN0P_/SI; 174 of 13979 endpoints miss, by 0.9073 ns in all
    fail slew/func/SS: 32 pins over; worst cfg_rdata[28] 0.4433 ns (at most 0.32), scan_out[1] 0.4004 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.070779 ns (at most 0.049), u_intake/error_wrap$_SDFF_PN0_/CLK at 0.4111, mean 0.4819; 31 of 682 port registers over
    fail slew/func/TT: 109.59 ps (at most 60), u_tokens/tok_credit[3]$_SDFF_PN0_/CLK; 1 of 4930 pins over

The estimate now errs by 28 ps instead of 180. The worst path is the one
that limited T14: the list's context select, from u_tokens/hit_b_ctx[0]
launched at 504.6 ps behind u_tokens/u_icg_select (five delay stages of the
gate balance), through a buffer tree of the select to the comparators of
every entry, into u_list/ins_b_before[6] captured at 487.1 ps behind
u_list/u_icg_compare. One gate on it, u_list/_25679_ (OA211x2), takes 246.8
ps with its input wire, at the end of a 55-load net. The capture leaf was not
delayed, since the registers behind it launch paths with 27.9 ps of slack.
The hold misses are the scan inputs behind the delayed leaves, as in F16,
which the second round repairs.

make signoff from a clean checkout
==================================

``make signoff`` started at 13:42 in a fresh clone of commit 5acd5a0, with
its own build/ folder, beside the repair rounds (8 threads each). Its
slice reached the GDS in under two hours, and its final DEF and netlist and
the slow timing view written from them are byte for byte those of S13. The
top's synthesized netlist and its placed and clock-tree databases are byte
for byte those of T14, its global route with repair inserted the same
buffers (114 for slew, 160 for setup, 93 for hold, 852,480 um of wire), and
its routed DEF and netlist are again byte for byte T14's. The
clone was moved to commit e8b4a22 before its repair rounds began, since only
flow/scripts/eco_round.tcl had changed. The run cannot end within the
session, so it stands as a partial record of the chain.

T14-r2: the second round
========================

The second round (variant repair_2, no tuning) started from T14-r1 with
sign-off's extraction of it::

    start: 6_final.odb, setup -47.05 ps (TNS -484.36), hold -21.40 ps
    after repair (changed nets estimated): setup -2.18 ps (TNS -5.01), hold 5.00 ps
    changes: 386 added, 0 removed, 28 resized, 0 moved, 414 of 47175 instances (0.88%), largest move 0.86 um

It routed with no violation (about 65 minutes on 8 threads). Sign-off's
checks (``--out build/signoff/r2_check``)::

    fail setup/func/SS: -0.083896 ns (at least 0), u_tokens/hit_b_ctx[0]$_SDFF_PN0_/QN to u_list/ins_b_before[6]$_SDFF_PN0_/D; 12 of 13979 endpoints miss, by 0.5502 ns in all
    fail hold/func/FF: -0.00832 ns (at least 0), u_tokens/hit_a_key[35]$_SDFF_PN0_/QN to u_intake/ctx_tag[26]$_SDFFE_PN0P_/SI; 19 of 13979 endpoints miss, by 0.0706 ns in all
    fail slew/func/SS: 11 pins over; worst cfg_rdata[28] 0.4414 ns (at most 0.32), scan_out[6] 0.4095 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.06391 ns (at most 0.049), u_intake/error_wrap$_SDFF_PN0_/CLK at 0.4123, mean 0.4762; 82 of 682 port registers over
    fail port_skew/func/TT/clk_core: 0.049293 ns (at most 0.049), u_intake/ctx_tag[39]$_SDFFE_PN0P_/CLK at 0.4177, mean 0.3684; 7 of 682 port registers over
    fail slew/func/TT: 152.93 ps (at most 60), u_tokens/tok_credit[3]$_SDFF_PN0_/CLK; 1 of 4930 pins over

Hold, slew and the endpoint count improved, but the worst path moved from
-47.05 to -83.90 ps against an estimate of -2.18 ps. It is the same context
select. The round put one more buffer (u_list/wire25276, BUFx16f) in front
of its 52 loads, and a timing run on sign-off's extraction with input pins
shows where the time goes::

    52   53.0058   19.0798   35.5597  927.2163 v u_list/wire25276/Y (BUFx16f_ASAP7_75t_R)
                  298.5547   99.4216 1026.6379 v u_list/_25679_/B (OA211x2_ASAP7_75t_SL)

99.4 ps of wire and 298.6 ps of transition at the far load, where the
round's estimate, with this net on its global route, had the path at -2.18
ps. The context select of a new hit fans out through this tree to the
list's comparators, so its last nets span much of the list, and their
routed delay is far above the global route's estimate. Each round
reroutes the list, and the worst path went from -53.29 ps (T14) to -47.05
ps and then -83.90 ps, so more rounds of the same kind do not converge on it.
In rtl/rsu_top_list.sv each new hit's two context bits are decoded into
four selects, and each select gates one list's 8 keys of 44 bits and its
slot vectors into a 4:1 multiplexer ahead of the comparators, so each select
bit drives several hundred gates spread over the list. The remedy lies
before routing: the select registered already decoded, in copies that each
serve a part of the multiplexer, so that no single net spans the list (an
RTL change to the top, timed one stage earlier where the hit is chosen), or
a gate balance that does not delay the launching gate group
(u_tokens/u_icg_select, five delay stages, 501.7 ps) past the capturing one
(u_list/u_icg_compare, 487 ps). Either change rebuilds the top from that
stage. Neither was tried in this pass.

T14-r3: the third round stops in its global route
=================================================

The third round (variant final, tuning and port repeaters) started on T14-r2::

    clock tune: 0 strays moved, 5 of 509 leaves delayed with 5 buffers of about 23.8 ps, 6 buffers at slice pins
    port repeaters: 17 port nets split by BUFx4f_ASAP7_75t_L
    M6             763916        137712           18.03%             1 /  0 /  2
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The overflow is at two repeaters over slice 6 (port_repeater_624 and 637, on
result-link nets), where the top closes M6. The script put each repeater at
the middle of its net's longest straight wire, which lay in a channel when
the port nets ran down the channels; since T14 they cross the slices on M7,
and every one of the 17 longest runs (134 to 142 um) lies over a slice.
flow/scripts/port_repeaters.tcl now takes only runs that lie outside the
slices, on a row, and at least 20 um long (commit c28745e). On T14-r2's
database it then splits none of the 17 nets, and their slew is left to the
repair. make repair-top stopped there, so there is no variant final and no
full sign-off of the top in this pass; the sign-off run that followed it in
the same command failed on the missing database.

Flat timing and the clock on T14-r2
===================================

``python3 scripts/flat_timing.py --top-signoff build/signoff/r2_check
--slice-signoff build/signoff/rsu_slice --out build/s13/flat_r2``::

    FAIL func slow: setup WNS -83.90 ps, TNS -550.17 ps (top -83.90, crossing 6.15, slice 7.12)
    FAIL func slow: hold WNS -0.80 ps, TNS -0.80 ps (top 16.33, crossing -0.80, slice 35.03)
    pass clock slow: insertion 368.0 to 567.3 ps over 70170 clk_core pins, port driver 46.1 ps (target 595)
    FAIL clock slow: skew 168.8 ps over every clk_core pin, 30.5 ps of common pessimism removed (target 100)
    FAIL clock slow: nominal skew among the slice clock pins 27.4 ps (target 25)
    FAIL func fast: hold WNS -8.32 ps, TNS -77.81 ps (top -8.32, crossing -5.68, slice 9.70)

The crossings into and out of the slices now meet setup (+6.15 ps; T14:
-7.86 ps). The slice pins moved apart: the first round's tuning delayed the
pins of slices 3 and 7, which were 11.6 ps early, by one stage of about 22
ps, and on the routed tree they now arrive 27.4 ps after the earliest. The
rule rounded half a stage up, which gains nothing on such a pin.
flow/scripts/clock_tune.tcl now delays a pin only by whole stages that leave
it no later than the latest (commit fa18d68), after the third round here had
already tuned with the old rule.
