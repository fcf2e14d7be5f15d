=============================
Arbutus-RSU integration notes
=============================

Arbutus-RSU reaches the chip as one hard block, arbutus_rsu, which contains
eight placements of one hardened partition, rsu_slice, in two rows around the
top's spine. The block is delivered in two revisions that share the outline,
the pins, the power grid and the clock tree: the 980 ps revision of clk_core
and the 940 ps revision of the faster speed bin, which was reached by timing
ECO rounds on the 980 ps databases. What the block does at its ports and
registers is specified in *Arbutus-RSU interface*, and how it is built in
*Arbutus-RSU implementation plan*.

Runs are named as in *Arbutus-RSU runs*. The databases of the earlier
machine (the slice S11 and E3, the top F18 and G1) are gone, and both levels
are being rebuilt from the repository. The 980 ps slice is now S13, which
gives SIGNOFF PASS; the top is being rebuilt on S13's views as T14, and the
top's figures below are F18's until T14 is signed off. Outline, pins, power
grid and clock entry are the floorplan's and hold for every rebuild, except
the north pin groups, which now stand over slices 5 and 6 (see Pins).


Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Block outline (arbutus_rsu)
     - 647.424 x 323.730 um, 209,590.6 um², origin at the lower left corner
   * - Routing layers used by the block
     - M1 to M7, so M8 and above are free over it
   * - Slice outline (rsu_slice)
     - 155.904 x 136.080 um, routed on M1 to M6
   * - Slice placements
     - slices 0 to 3 in the south row (R0), 4 to 7 in the north row (MX),
       on a column pitch of 159.744 um

The hand-off abstract of the top (arbutus_rsu.lef) blocks M1 to M7 over the
whole outline apart from the pins. The slice's own abstract (rsu_slice.lef)
keeps its obstruction up to M6. You need it only to read the top's netlist
and parasitics, in which each slice is an instance of rsu_slice.


Pins
====

Every signal pin lies on the die edge, on M5 on the north and south edges and
on M4 on the west edge. A pin is 0.024 x 0.144 um on M5 and 0.144 x 0.024 um
on M4. The east edge has no pins. The positions below are pin centres in the
current floorplan (T14; read from its placed database).

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 10 30

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Pins
     - Position (um)
   * - North
     - M5
     - job_data[0] to job_data[107]
     - 108
     - x 236.124 to 251.532, pitch 0.144
   * - North
     - M5
     - job_valid, job_ready, res_valid, res_ready, job_data[108] to
       job_data[211]
     - 108
     - x 315.996 to 331.404, pitch 0.144
   * - North
     - M5
     - job_data[212] to job_data[255], res_data[0] to res_data[63]
     - 108
     - x 395.868 to 411.276, pitch 0.144
   * - West
     - M4
     - fill_valid, fill_addr[0] to [10], fill_data[0] to [255], fill_ready
     - 269
     - y 142.572 to 181.164, pitch 0.144
   * - South
     - M5
     - cfg_req, cfg_write, cfg_addr[7:0], cfg_wdata[31:0], cfg_ack,
       cfg_rdata[31:0], clk_cfg, rst_cfg_n, clk_core, rst_core_n,
       test_mode, scan_en, scan_in[8:0], scan_out[8:0], each bus from bit 0
     - 99
     - x 314.316 to 333.132, pitch 0.192

The north pins sit at y = 323.658 um, the south pins at y = 0.072 um and the
west pins at x = 0.072 um. The job and result links face the traversal unit,
the fill link faces L1 and the register port, test, clock and reset pins sit
at the south centre.

The west and east groups of north pins stand over the middle of slices 5
and 6, so that their nets cross the slices on M7; F18 and G1 had them over
the channels, at x 161.964 to 177.372 and 470.076 to 485.484 um.


Power grid
==========

The supply pins are the top's M7 straps, which run north to south across the
whole block, over the slices as well. You connect to them with V7 from your
M8 grid.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Pin layer
     - M7, vertical straps 0.544 um wide from y = 1.071 to 322.659 um
   * - Pitch
     - 6.144 um for each net, VDD and VSS alternating 3.072 um apart
   * - VSS straps
     - x = 1.536 + 6.144 k um, k = 0 to 104
   * - VDD straps
     - x = 4.608 + 6.144 k um, k = 0 to 104
   * - Below the pins
     - M6 straps 0.288 um wide and M5 straps 0.12 um wide, both every 5.4 um,
       and M1 and M2 rails every 0.54 um in the spine and the channels
   * - Slices
     - each slice's M6 supply straps (5.4 um pitch) take a V6 cut wherever an
       M7 strap crosses them

The column pitch is 26 strap pitches, so every slice sees its feed points at
the same places. The static IR-drop target of 3% per rail is shared as 2%
inside a slice and 1% in the top, counted from the M7 pins. Sign-off measured
0.69% (VSS) and 0.40% (VDD) in the top (F18) and 0.42% inside the slice
(S11). Both figures are estimates, because each SRAM is taken at 4 mW, and
neither contains the drop of your grid above M7.


Clocks
======

clk_core and clk_cfg enter at the south centre, at x = 329.100 um and
x = 328.716 um on M5. clk_cfg is asynchronous to clk_core, and every path
between them ends in a synchronizer or in a held word of a handshake.

The port budgets below count from one register of the top, the register whose
clock arrival is nearest the mean arrival over all of the top's own
registers (at_mean_arrival in the constraints). Arrivals are taken midway
between the early and the late arrival, and the registers inside the slices
are not counted. The neighbours' budgets assume that their own clock arrives
at that same time, so you must balance your clock tree as if the block were
one sink whose latency from its clock pin is this mean arrival. Sign-off of
F18 (build/signoff/arbutus_rsu, report.json) gives:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Clock
     - SS
     - TT
     - FF
     - Reference register at SS
   * - clk_core
     - 509.8 ps
     - 396.9 ps
     - 336.3 ps
     - u_list/g_list[0].g_slot[1].old_1[39]
   * - clk_cfg
     - 135.5 ps
     - 100.6 ps
     - 82.1 ps
     - u_regs/cfg_rdata[18]

The reference register of clk_core differs by corner (at TT
u_list/g_list[3].g_slot[1].old_1[24], at FF u_fill/slice_fill_data[65]). The
ECO rounds of the 940 ps revision keep the clock tree as frozen, so its
arrivals stay those of F18 up to the resized cells near the registers. G1's
sign-off run wrote no report, so its mean arrival has not been read.

Inside the block the clock does not yet meet its own targets. Measured
through both levels on F18 with S11 at SS, the insertion delay runs from
420.0 to 600.1 ps against 595 ps and the skew is 167.7 ps against 100 ps
(*Ninth pass: flat timing, the clock tree and M7 routing*, section *The clock
through the hierarchy by group*).


Resets
======

The reset sequence, the minimum reset lengths and the state of each control
output after power-on are specified in *Arbutus-RSU interface*, section
*Resets*, and in its subsection *Power-on*. Both resets assert
asynchronously and are released inside the block through a synchronizer of
their own clock, so your reset controller need not be synchronous to either
clock. The constraints bound each reset pin's path to one clk_core period
(980 or 940 ps) so that every synchronizer clears in the same cycle, and hold
is not checked on them.


Port budgets
============

Each input delay and output delay is the share of the clk_core period that
the block leaves to the neighbour, counted from the reference register above.
An input must arrive, and an output is captured, within that time of the
neighbour's own clock edge. Every minimum delay is 0, so a neighbour's output
must not change before its clock edge.

.. list-table::
   :header-rows: 1
   :widths: 22 36 12 15 15

   * - Interface
     - Ports
     - Share
     - 980 ps
     - 940 ps
   * - Job link (traversal unit)
     - job_valid, job_data in, job_ready out
     - 35%
     - 343 ps
     - 329 ps
   * - Result link (traversal unit)
     - res_ready in, res_valid, res_data out
     - 40%
     - 392 ps
     - 376 ps
   * - Fill link (L1)
     - fill_valid, fill_addr, fill_data in, fill_ready out
     - 50%
     - 490 ps
     - 470 ps
   * - Test ports on clk_core
     - test_mode, scan_en, scan_in[7:0] in, scan_out[7:0] out
     - 40%
     - 392 ps
     - 376 ps
   * - Register port and chain 8 (clk_cfg, 4 ns)
     - cfg_req, cfg_write, cfg_addr, cfg_wdata, scan_in[8] in, cfg_ack,
       cfg_rdata, scan_out[8] out
     - 40%
     - 1,600 ps
     - 1,600 ps

The budgets assume that a BUFx4_ASAP7_75t_R drives every input and that every
output drives 4 fF, except fill_ready, which drives 10 fF because its
receiver lies across the core in L1. Setup is checked with 30 ps of clock
uncertainty and hold with 8 ps, both levels carry 5% on-chip variation, and
every net of the top is held to 320 ps of slew. In scan shift both clocks run
at 10 ns and every port gets 40% of that period (4,000 ps) from the tester.
Functional mode holds scan_en and test_mode at 0.


Revisions
=========

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 980 ps revision
     - 940 ps revision
   * - clk_core period
     - 980 ps
     - 940 ps
   * - Constraints
     - the levels' own files in flow/
     - the same files with eco/940/constraints.patch applied, which scales
       the period, the reset and crossing bounds, the port budgets and the
       slice's spine budget (588 to 564 ps) to the new period
   * - Slice database
     - none signed off with the present lane: R19, S19 after its repair
       round after routing (the variant final), on the outline fixed at
       RTL freeze, misses only the slew limit on 5 pins by up to 1.9 ps
       (setup +17.7 ps, hold +6.2 ps, runs/seventeenth_pass.rst). S19
       before the round, the variant base, gives SIGNOFF PASS (setup
       +2.4 ps, hold +7.3 ps). With the
       lane of commit 3a39b56, R16 gave SIGNOFF PASS (setup +8.9 ps, hold
       +10.4 ps).
     - none with the present lane. With the lane of commit 3a39b56, E6,
       two ECO rounds on R16, gave SIGNOFF PASS at 940 ps (setup +16.0 ps,
       hold +6.5 ps).
   * - Top database
     - none signed off. T19, on R19's views and routed, misses setup
       (-15.4 ps) and hold (-18.2 ps) before any repair round. With the
       lane of commit 3a39b56, T18-r3 (the variant final after three
       repair rounds after routing) read -17.0 ps of setup and -22.9 ps
       of hold (runs/sixteenth_pass.rst).
     - none yet
   * - Flow variants
     - rsu_slice final, arbutus_rsu final
     - rsu_slice eco940, arbutus_rsu eco940

The ECO rounds resize cells, swap threshold voltage and add or remove
buffers. Flops, clock gates, the upper clock tree, ports, pins and outline
stay as frozen, so the outline, pins, power grid and clock entry above hold
for both revisions.


Views
=====

``make handoff`` writes the views of both revisions and both levels into
build/handoff/980 and build/handoff/940, each with a folder for rsu_slice and
one for arbutus_rsu and a manifest.txt that names, for every file, the
database, the sign-off run and the corner that it was made from. The target
stops on a missing input, on parasitics that sign-off extracted from another
netlist than the one handed off, and on a 940 ps constraints copy that
differs from flow/ with the revision's patches. Until G2 is signed off you
name G1 on the command line::

    make handoff HANDOFF_VARIANT_arbutus_rsu_940=eco940_1 \
      HANDOFF_SIGNOFF_arbutus_rsu_940=build/signoff/arbutus_rsu_eco940_1

HANDOFF_REVISIONS and HANDOFF_LEVELS select a part, and HANDOFF_SESSIONS sets
how many corners are written at once. For LEVEL, each folder holds:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Made from
   * - LEVEL.gds
     - the flow's 6_final.gds of the level's database. The top's contains
       the slices' layout, and the SRAMs stay empty cells.
   * - LEVEL.v
     - the flow's 6_final.v, the netlist that sign-off ran on
   * - LEVEL_SS.spef, LEVEL_FF.spef, LEVEL_TT.spef
     - sign-off's extraction of the same database, one file for each corner
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - the level's constraints for functional and scan shift mode
   * - LEVEL_slow.lib, LEVEL_fast.lib, LEVEL_typical.lib
     - flow/scripts/write_views.tcl on the database with sign-off's
       parasitics of the matching corner (slow with SS, fast with FF,
       typical with TT). The top's are written with the slice's views of the
       same folder loaded.
   * - LEVEL.lef
     - write_views.tcl on the database, an abstract with the occupied layers
       blocked

The Liberty views are timing models of the routed block. Each check at an
input is a table over the input transition from 0 to 320 ps, with the
on-chip variation that the block's constraints add inside it, and the clock
pins are driven at 30 ps. The constraints source the sign-off command's
sdc.tcl, which defines at_mean_arrival, so a tool that reads them needs that
file as well.

The views of the 980 ps slice were written on the earlier machine by ``make
handoff HANDOFF_REVISIONS=980 HANDOFF_LEVELS=rsu_slice
HANDOFF_VARIANT_rsu_slice_980=base_s11`` from S11 with the parasitics of its
sign-off run. The top's views and the 940 ps revision have not been written.


Estimates
=========

These figures rest on a model that is not signed-off silicon data:

* The SRAM (fakeram_256x128) has a typical view only, which the slice's
  constraints derate by 10% each way. Every slow and fast figure through an
  SRAM, and so every Liberty view of the slice and of the top, is an
  estimate there.
* The top's sign-off times each slice through the slice's Liberty views and
  abstract. Its figures on paths that cross a slice's edge are estimates,
  and the views that F18 was signed off with proved optimistic (see Open
  items).
* The IR-drop figures take each SRAM at 4 mW.


Open items
==========

* F18 passed sign-off with slice views that left out the slice's on-chip
  variation and timed its inputs at 0 ps of transition. With the current
  views the top's timing reads -30.7 ps of setup at SS on 4 endpoints that
  cross into the slices (scan_in[0] into slice 0, u_fill/slice_fill_data[91]
  into slices 7 and 3), and flat timing of the whole hierarchy reads
  -34.6 ps. The 980 ps top is therefore not signed off on its boundary paths
  until it is repaired against the current views (*Ninth pass: flat timing,
  the clock tree and M7 routing*, section *Flat timing against the levels'
  own runs*).
* The 940 ps revision is not signed off at either level: its rounds start
  again from the rebuilt S13 and T14.
* The clock through the hierarchy misses its insertion and skew targets
  (see Clocks). S13 brings the latest register inside a slice from 321.6 to
  248.0 ps after the slice's clock pin at SS (*Tenth pass: both levels
  rebuilt from the repository*).
* The top's layout contains the slice that its flow read, so the slice's
  views and the top's layout must come from the same slice run.
