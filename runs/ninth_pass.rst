=====================================================
Ninth pass: flat timing, the clock tree and M7 routing
=====================================================

These runs compared flat timing with the two levels' own sign-off runs path
by path, measured the clock through the hierarchy by group, found why the
top's global router left M7 closed over the slices, and tried the top's
second 940 ps round again with a fresh global route. The 980 ps databases are
F18 and S11 throughout, with sign-off's parasitics.

Flat timing against the levels' own runs
========================================

Two paths disagreed between flat timing and the levels' sign-off runs on the
same netlists and parasitics (runs/eighth_pass.rst)::

    path                                             flat         level's own run
    job_data[50] to u_intake/ray_data[50], hold FF   -8.34 ps     +3.4 ps (top)
    u_fill/slice_fill_data[91] to slice 7, setup SS  -25.66 ps    +16.9 ps (top, through the view)

Port budgets. The top's constraints count every port budget from the
register nearest the mean clock arrival (at_mean_arrival). Sign-off reads the
parasitics first and then the constraints, and leaves the slices (blocks) out
of the mean, so the top's run took u_fill/slice_fill_data[65] at FF and
u_list/g_list[0].g_slot[1].old_1[39] at SS. The flat run read the same SDC
before any parasitics, over every register of the hierarchy, and took
g_slice[0].u_slice/u_banks/test_rec1[124], a register inside a slice, 11.7 ps
later at FF. The top's run is right: the port budgets are a contract between
the top's port registers and the neighbours, and the chip's clock is balanced
to the top's reference, not to registers inside the slices. The flat run now
times each mode and corner against the constraints that the top's sign-off
run wrote out (timing/MODE/CORNER/effective.sdc), and reads on F18 with S11::

    FAIL func slow: setup WNS -34.56 ps, TNS -100.03 ps (top 13.03, crossing -34.56, slice 10.20)
    pass func slow: hold WNS 4.06 ps
    pass func fast: hold WNS 3.37 ps, TNS 0.00 ps (top 3.37, crossing 5.86, slice 8.58)

The top's own paths and the slice's own paths now read exactly what their
sign-off runs read (+13.03 and +10.20 ps setup, +3.37 ps hold).

The slice's views. The crossing into slice 7 is a path inside the design, so
the port budgets do not touch it. Line by line, the flat report and the top's
report (through rsu_slice_slow.lib) agree up to the slice's pin: data at
1233.8 ps, clock at the slice pin 1198.5 ps. The view then gives a setup of
-82.17 ps at fill_data[91], where the flat path inside the slice gives
-39.7 ps. Two causes, each checked on S11 in OpenSTA:

- write_timing_model leaves the derates out. Models written with and without
  the constraints' 5% derates gave the same figure to the last digit
  (-82.17068 ps), so the slice's own on-chip variation (about 20 ps on this
  path) was in neither level's run of the boundary paths.
- A check at an input is one number, taken at the input transition that the
  session sets, and the views were written with 0 ps. The top's nets reach
  the slices' inputs with 15 to 266 ps at SS (median 99 ps), and the slice's
  first input buffer slows by 27 ps at the 82 ps of fill_data[91] in slice 7
  (a model written at 80 ps gave -56.16 ps).

flow/scripts/write_views.tcl now writes a model at each of 0, 40, 80, 160 and
320 ps of input transition and joins them into one view whose checks are
tables over the transition, adds to each check at each input what the
derates add (the check with the constraints' derates less the check without
them, for each edge), and drives the clock pin at 30 ps (the top gives 29 to
36 ps at SS). The derates add up to 27.4 ps at SS, 16.9 ps at FF and
20.8 ps at TT. With S11's new views the top's sign-off timing (-D
views=build/s10/views_test, F18) reads::

    fail setup/func/SS: -0.030713 ns (at least 0), scan_in[0] to g_slice[0].u_slice/scan_in;
      4 of 13978 endpoints miss, by 0.08683 ns in all

.. list-table::
   :header-rows: 1

   * - Endpoint (SS, setup)
     - Top, old views
     - Top, new views
     - Flat
   * - scan_in[0] into slice 0 (fill_data_q[88]/SI)
     - passes
     - -30.7 ps
     - -34.6 ps
   * - u_fill/slice_fill_data[91] into slice 7
     - +16.9 ps
     - -23.2 ps
     - -25.7 ps
   * - u_fill/slice_fill_data[91] into slice 3
     - passes
     - -18.6 ps
     - -21.1 ps
   * - scan_in[7] into slice 7 (fill_data_q[88]/SI)
     - passes
     - -14.2 ps
     - -16.7 ps
   * - hold, FF
     - +3.4 ps
     - +3.4 ps
     - +3.4 ps

The two runs now agree within 2.5 to 4 ps, the views being the optimistic
side (the views are written on the flow's extraction of the slice, and flat
timing reads sign-off's). F18's sign-off PASS at 980 ps rested on the old
views, so the top is not signed off at 980 ps on its true boundary paths
until it is repaired against the new views.

The clock through the hierarchy by group
========================================

scripts/clock_tree.tcl now reports insertion by group and the clock cells
before both ends of the distribution. On F18 with S11 at SS (late and early
derated, then nominal)::

    group                              late            early           nominal
    top, ungated (451 registers)       474.8 - 551.1   420.0 - 487.3   452.2 - 524.9
    top, u_list/u_icg_compare (105)    552.2 - 600.1   486.3 - 528.7   525.9 - 571.5
    slice pins 1/5, 0/4, 3/7, 2/6      217.5, 223.4, 247.5, 263.3
    inside a slice, from its pin:
      ungated (35)                     299.9 - 310.1   267.0 - 275.6   285.7 - 295.3
      u_banks/u_fill_gate              267.9 - 295.6   231.8 - 255.0   255.1 - 281.5
      SRAM, odd bank                   319.8 - 321.6   284.9 - 286.6   304.5 - 306.2

- The latest sink (600.1 ps, u_list/ins_b_key[37]) sits behind two of the
  repair rounds' leaf-tuning buffers (clock_tune). Without them the top's
  registers reach 576.2 ps and the whole design 584.8 ps (slice 2's odd
  SRAM), so the insertion miss comes from the tuning alone. 350 of the top's
  registers sit behind tuning buffers.
- The earliest sink (420.0 ps early) is an ungated register of the top. The
  top's own registers span 452 to 572 ps at nominal, more than the whole
  budget.
- The slices alone span about 162 ps. The right half of the slice pins' tree
  has 70.5 ps of wire delay against 38.5 ps on the left, with the buffers
  placed symmetrically, so the right half's routes are longer (routed
  capacitance 21.1, 40.7 and 25.1 fF against 11.9, 28.2 and 20.4 fF).
- Inside a slice the ungated registers and both SRAMs sit below a chain of
  ten delay buffers that the tree builder added to match the gates' own
  trees (about 205 ps), and the lane's gates each drove about 750 registers
  through five levels of their own.
- The derates add 38.3 ps (budget 40).

Clock-gate copies in the slice (S12)
------------------------------------

flow/scripts/clock_gate_clone.tcl, before the tree is built, splits each of
the slice's 29 clock gates' registers into groups of at most 24 nearby
registers (halving each group across its longer side) and gives each group a
copy of the gate at its centre, with the same clock, enable and test inputs.
On S11's placement the slice's tree stage gave, nominal at SS with
placement parasitics::

    tree                       registers            spread   SRAMs            clock buffers
    S11 (gates near the root)  288.8 to 332.7 ps    43.9 ps  336.7, 341.7 ps  937
    422 copies of 29 gates     258.4 to 284.0 ps    25.6 ps  285.0, 290.0 ps  1534

S11's estimate at this stage was 20 to 35 ps above its routed figures, so the
copies bring the latest sink near the plan's 285 ps and the spread inside the
35 ps budget. The hold repair after the tree inserted 5,435 buffers (S11:
6,490). S12 rebuilds the slice from S11's placement with the copies
(CLOCK_GATE_FANOUT = 24); its route and sign-off are below.

M7 over the slices
==================

A probe (one slice in a 168 x 176 um die with the top's tracks, layer
adjustments, keep-outs, power grid and layers M2 to M7, and 324 nets from
the north edge to the south edge straight over the slice) read the global
router's capacity per gcell over the slice's box from its own grid
(dbGCellGrid) and changed one thing at a time::

    variant                          free M7 tracks per gcell   nets on M7   overflow
                                     (5.10 beside the slice)
    as the top                       0.16                       23 of 324    67,563
    no layer adjustment              0.24                       28           65,075
    no keep-out                      0.16                       23           67,563
    no M7 straps                     0.22                       34           67,023
    no power grid                    0.22                       33           68,119
    no M6 supply pins                0.16                       23           67,563
    PLACED instead of FIRM           0.16                       23           67,563
    no obstruction                   4.84                       0            0
    obstruction up to M5             4.84                       305          0
    obstruction up to M4             4.84                       46           0
    top layer M8                     2.18                       297          0

The global router closes every layer that the abstract's obstruction covers,
and also takes most of the layer above the highest one (about 57% of its
free tracks, all of them when it is the top's last routing layer). The
slice's obstruction covers M1 to M6 and the top routes up to M7, so M7 was
closed over every slice. The loss is taken out before the router's own
resource table (GRT-0053), which shows only the usual 32% on M7, and that is
why the fourth pass found nothing in the abstract. (Its probe with an
obstruction-free abstract read a second LEF of the same macro, which OpenROAD
loads as a new library while the instances keep the first master.)

The top now reads a copy of the abstract whose obstruction ends at M5
(rsu_slice_route.lef, written with the views), and closes M6 over each slice
with an obstruction of its own (flow/arbutus_rsu/keepouts.tcl). The hand-off
abstract keeps its M6 obstruction. On the top from floorplan to global route
(variant m7test, with S11's views)::

    M7   resources   689031 (F18)  ->  3119401,   overflow 0

With the north pins still grouped at the channels the router kept the port
nets on M3 in the channels (M7 demand 3,988). The two side groups now stand
over the middle of the middle north slices, and the middle group, with the
handshake pins, over the middle channel (m7test2, below).

Stale global routes in a round after routing (G2)
=================================================

G2 stopped twice on RSZ-0074 (runs/eighth_pass.rst). A global route of the
whole netlist at the start of the round routed no net at all::

    [INFO GRT-0001] Minimum degree: 2147483647
    [INFO GRT-0002] Maximum degree: 1
    [INFO GRT-0014] Routed nets: 0

because the global router leaves alone every net that has wires, and the
repair then used the routes kept in G1's database again and stopped on
net18775 as before. The round (flow/scripts/eco_round.tcl) now takes the
leaf tuning and the port repeaters first, which read the routed wires, then
removes every signal wire and routes the whole netlist globally (65 s on the
top) before it opens the route for the repair. Every net is routed again from
its guides at the end of a round in any case. G2 from G1 then ran through
the repair::

    start: 6_final.odb, setup -49.80 ps (TNS -465.55), hold 4.75 ps
    global route: wires of 47827 nets removed, every net routed globally again
    after repair (changed nets estimated): setup 29.84 ps (TNS 0.00), hold 5.02 ps
    changes: 565 added, 0 removed, 7 resized, 0 moved, 572 of 47303 instances (1.21%), largest move 0.00 um

The rest of G2 (detailed routing, at its fourth iteration with 2,265
violations), the slice's rebuild from S11's placement with the copies (S12,
in its first detailed-routing iteration) and m7test2 (at its clock tree)
ended unfinished when the machine that held them was replaced, and every
database of this pass went with it: F18, S11, E3, G1 and G2 included. Their
figures above stand as the runs printed them; none of the runs is repeated
here. The tenth pass (runs/tenth_pass.rst) rebuilds both levels from the
repository.
