===============================
Arbutus-RSU implementation plan
===============================

Arbutus-RSU is built as a top level, arbutus_rsu, around eight copies of one
hardened partition, rsu_slice. The top's logic lies in a horizontal spine
between two rows of four slices. Jobs enter at the north edge into the intake,
which matches their tags against the four contexts and corrects and checks the
leaf. The intake register sends each new ray to all eight slices, and the
dispatcher splits the leaf into records and sends each record to the slice that
owns it. Fill beats enter at the west edge and pass two spine registers before
they reach their slice. A slice reads its banks, runs the test in its lane and
returns one token per test. The top collects the tokens in one buffer per
slice, retires misses at once, inserts up to two hits a cycle into the four
hit lists and counts each ray's outstanding tests. A finished list moves into
the output buffer and leaves on the result link at the north edge. The
register block sits at the south centre on clk_cfg.

What is seen at the ports and registers is specified in *Arbutus-RSU
interface*. This plan specifies how it is built.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level
     - arbutus_rsu
   * - Hardened partition
     - rsu_slice, instances g_slice[k].u_slice for k = 0 to 7
   * - Lane
     - rsu_lane, one in each slice
   * - SRAM
     - rsu_sram around fakeram_256x128 (instance u_ram), instances
       u_bank_even and u_bank_odd in each slice, 16 in all
   * - Clock gate
     - rsu_icg around ICGx1_ASAP7_75t_R
   * - Synchronizers
     - rsu_sync (two flops per bit), rsu_reset_sync (asynchronous assertion,
       release after two edges)
   * - Shared parameters
     - rsu_pkg, with MULS = 2 (2 to 4 accepted)
   * - Clocks
     - clk_core at 980 ps (940 ps after the ECO), clk_cfg at 4 ns
   * - Modes
     - func, and shift with both clocks at 10 ns, scan_en = 1 and
       test_mode = 1


Top
===

The top is pipelined as follows, in the order of the data flow:

* The intake decides on the job offered at the north pins. It compares the tag
  with the four contexts, with the tags of closing rays and with the tag of the
  list in the output buffer, applies the swept correction and the wrap check
  (which raise the ERROR events), and picks the lowest free context for a new
  tag. job_ready is a register loaded from that decision, so it follows
  job_valid by one cycle. Nothing but an accepted job opens or closes a
  context, and a context that frees in between only helps, so the decision
  still holds when the job transfers.
* At the transfer the intake register takes the ray fields and drives
  ray_data to all eight slices, and ray_pre and ray_pre_ctx leave at the same
  edge. The next job can transfer two edges later at the earliest, so
  ray_data is stable through the cycle after ray_pre, in which the slices
  capture it. A ray is broadcast before the first record of its context, and
  the slice's copy is not replaced until the context is free.
* The context table holds, for each context, the tag, the state (free, open,
  closing), the overflow flag and the count of outstanding tests.
* The dispatcher takes the leaf at the transfer edge and sends record index i
  to slice i[3:1] as bank i[0] and row i[11:4], only with a record credit. The
  first rec_pre leaves one edge after the transfer. Each record bus register
  holds rec_data for two cycles, so a slice receives at most one record every
  second cycle. A leaf of 16 contiguous sphere records puts two records in each
  slice, sent two cycles apart. A swept leaf of 8 pairs puts one pair in each
  slice.
* The fill path has a port stage at the west pins and a second stage in the
  middle of the spine, because the path crosses the whole die. fill_pre of
  slice p[2:0] is registered at the acceptance edge together with the port
  stage, and the mid-spine stage drives the shared fill_row and fill_data one
  edge later.
* Each slice has a token buffer of TOK_CREDITS = 4 entries. A miss retires as
  it arrives and is not stored. A selector with rotating priority takes up to
  two hits a cycle from the heads of the eight buffers and registers them.
  Every retirement returns a tok_credit pulse to its slice, and when a slice
  retires two tokens in one cycle the second pulse follows a cycle later.
* List insertion has a compare stage and an insert stage. In the compare
  stage each selected hit is compared with all eight entries of its list and
  with the other hit, against the list as the insertion in that same cycle
  will leave it, and the results are registered. The insert stage then picks
  the new content of each slot. Each list therefore still takes one insertion
  cycle for a pair of hits, even when both go to one list. The four lists hold
  4 x 8 x 44 = 1,408 bits. The hit selector registers each hit's context
  both as a number and decoded, with one copy of the decoded select for each
  of the eight slots, so that each slot's 4:1 multiplexer of list keys is
  driven from a register beside it. From one register the select needed a
  buffer tree across the whole list, 425 ps at the slow corner (T14).
* The count of outstanding tests of a ray rises by the leaf's test count one
  cycle after the job transfers and falls only at retirement. When a closing
  ray's count reaches zero and the output buffer is free, the list is copied
  into the buffer and the context is freed at the same edge. Rays that finish
  while the buffer is busy keep their finishing order.
* The output buffer holds one list. res_valid comes from its busy flag, gated
  by the synchronized reset, and res_data from the buffered entry of the
  current beat through a multiplexer.
* The counters and ERROR are kept in clk_core next to the register crossings.
  Each counter is 32 bits, built as two 16-bit halves with a registered carry
  that the read value adds back, so the value is exact in every cycle. The
  events reach the counters and ERROR through one register stage.

No ready signal crosses the boundary to a slice. Records go on credits (the
top starts with REC_CREDITS = 8 for each slice, the depth of the slice's record
queue), and tokens go on credits (the slice starts with TOK_CREDITS = 4, the
depth of the top's token buffer for that slice).


Slice
=====

The slice registers every input and every output at its boundary. Every bus
from the spine carries its early valid (``*_pre``) one cycle ahead of its data,
so the gate of the boundary register is open in the cycle in which the data
arrives. There is no separate ray input register. ray_data loads straight into
the ray register of the context given by ray_pre_ctx, rec_data into the tail
entry of the record queue and the fill beat into the fill register in front of
the banks, each behind its own gate. The slice holds:

* four ray registers, one for each context,
* the record queue of REC_CREDITS = 8 entries, which returns one rec_credit
  pulse for each entry read,
* the bank interface, which writes a fill beat into both banks at fill_row in
  one cycle, reads one bank for a sphere and both banks at one row for a swept
  pair, gives fills priority over reads and starts at most one read every
  second cycle,
* the test holding register, which takes the read data in the cycle after the
  read, together with the ray of the test's context, because the macro's
  output is undefined once its enable falls. It is also the lane's input
  register, so the read data is registered only once.
* the lane,
* the token queue of 4 entries, which sends a token only while it holds a token
  credit and holds the lane while it is full.

The slice registers rst_n once before use, and every gate in the slice is
forced open while that register is low.

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 67

   * - Port
     - Dir
     - Width
     - Function
   * - clk_core
     - in
     - 1
     -
   * - rst_n
     - in
     - 1
     - Synchronous reset from the top's reset pipeline
   * - test_mode, scan_en, scan_in
     - in
     - 1
     -
   * - scan_out
     - out
     - 1
     - Tied 0 in the RTL, stitched after placement
   * - cg_enable
     - in
     - 1
     - CONTROL[2], quasi-static
   * - ray_pre
     - in
     - 1
     - A ray arrives in the next cycle
   * - ray_pre_ctx
     - in
     - 2
     - Its context, with ray_pre
   * - ray_data
     - in
     - 224
     - Origin, direction and tmax (job word [223:0])
   * - rec_pre
     - in
     - 1
     - A record arrives in the next cycle
   * - rec_data
     - in
     - 12
     - [0] bank, [8:1] row, [10:9] context, [11] swept (bank 0, both banks
       read)
   * - rec_credit
     - out
     - 1
     - One pulse for each record-queue entry freed
   * - fill_pre
     - in
     - 1
     - A fill beat arrives in the next cycle
   * - fill_row
     - in
     - 8
     -
   * - fill_data
     - in
     - 256
     - [127:0] even bank, [255:128] odd bank
   * - tok_pre
     - out
     - 1
     - A token is on tok_data in the next cycle
   * - tok_data
     - out
     - 45
     - [31:0] distance (0 on a miss), [39:32] row, [40] bank, [41] hit,
       [42] swept pair, [44:43] context
   * - tok_credit
     - in
     - 1
     - One pulse for each token retired at the top

The top rebuilds the primitive index of a hit as {row, slice, bank}.

A fill beat is written into the banks F = 3 clk_core edges after it is
accepted. fill_pre leaves at the acceptance edge, the mid-spine stage loads at
the next edge, the slice's fill register at the edge after that, and the banks
are written at the third. A job reads its first record J = 4 edges after its
transfer at the earliest. rec_pre leaves one edge after the transfer, the slice
writes the record into its queue at the third edge and reads the bank at the
fourth. Both paths spend 3 edges inside the slice from their early valid. F is
less than J by construction, so a job transferred at the same edge as a fill
beat already reads the new record, which gives the ordering rule of
*Arbutus-RSU interface*, section *Concurrent requests*.


Lane
====

The lane is one shared datapath with MULS FP32 multipliers, as many adders as
the busier program needs in its period (3 at MULS = 2, 4 at MULS = 3 and 5 at
MULS = 4), one square-root unit and one divider. Both programs, sphere and swept, are
written as operation lists in rsu_lane_pkg. Constant functions in that package
compute a static modulo schedule for each program from the unit latencies,
assign every value to a register and size the storage, so the schedule follows
MULS without hand editing. A sphere test starts every 12 / MULS cycles and a
swept test every 48 / MULS cycles, four issues of the square-root unit. This
misses the specification's 36 / MULS cycles (12 at MULS = 3). The body's two
roots take a divide each, one by the quadratic's leading coefficient and one
through the product of the roots, so that neither cancels for a ray close to
parallel with a line of the body's cone. Their discriminant takes two square
roots, one of each factor, so that no value grows beyond the fourth power of
the body's lengths, and with the two end caps that makes four. The 40
multiplies fit in the period at every MULS.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Unit
     - Latency (cycles)
     - Accepts
   * - Adder
     - 3
     - One operation every cycle
   * - Multiplier
     - 3
     - One operation every cycle
   * - Square root
     - 14
     - One operation every 12 / MULS cycles
   * - Divider
     - 14
     - One operation every 12 / MULS cycles

The latencies are the same at every accepted MULS. The square root and the
divider use a radix-4 digit recurrence in MULS stages, each of which iterates
12 / MULS times. The adder and the multiplier have 3 pipeline stages. Every unit
registers its operands. A value that must be kept longer than one period sits
in a register chain, and the chains are shared by both programs. Direction and
tmax are stored once for each context, because the ray of a context stays fixed
while any of its tests is in the lane. The nearest and the farthest valid
candidates are selected in 3 register stages. Subnormal operands and results
are flushed as specified in *Arbutus-RSU interface*, section *Lane
arithmetic*, and a NaN result is always 0x7fc00000, which never reaches a port.

At MULS = 2 a test takes 83 cycles from issue to token for a sphere and 178 for
a swept pair (157 at MULS = 3 and 153 at MULS = 4). The lane switches between
the programs only when it is empty, and it keeps each test until the issue
period in which its token leaves has ended, so a swept test after a sphere
waits up to 84 cycles and a sphere after a swept test up to 192 cycles. The
lane has one token register, and tokens leave in issue order.

The lane accepts a test on test_valid and test_ready and gives at most one
token a cycle. While the slice holds hold at 1, the lane's clock gates are
closed, so no lane register changes and the lane neither accepts a test nor
gives a token. Hold closes these gates even when CONTROL[2] is 0, because the
arithmetic units have no load enable and a held cycle must not advance them.


Size
====

MULS = 2 is the build value. Of the accepted values 2 to 4 it brings a slice
nearest the estimate of about 26,000 cells with its SRAMs (see Floorplan). The peak is then one
sphere test every 6 cycles in each slice, or 8000 x 2 / 12 = 1,333 tests per
thousand cycles for the unit.

The first synthesis, with yosys, gives these cell counts:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Cells
   * - Lane at MULS = 2
     - 35,578
   * - Lane at MULS = 3 and 4
     - 45,335 and 54,432
   * - Slice without its lane, with the two SRAMs
     - about 8,500
   * - Slice at MULS = 2
     - about 44,000
   * - Top's own logic
     - 29,990 (26,015 without the buffers that abc inserts), with 4,862
       flops and 63 clock gates

A slice is well above that estimate even at MULS = 2. The excess
comes from the 3-stage FP units, the swept program and the register chains
that hold its values (the lane's own logic, without its units, is 24,629 cells
in S14). Nothing was padded or cut to meet the estimate.
The top's own logic is likewise above its estimate of 16,000 cells. The flow's
hierarchical synthesis at the slow corner, with scan flops, gives 57,658 cells
for a slice (10,262 um², SRAMs included, run S14) and 38,677 for the top's own
logic (run T7 in runs/runs.rst).


Clock gating
============

Every group of data registers sits behind its own rsu_icg, enabled by the
group's load condition. In a slice the groups are each ray register, each
record-queue entry, the fill register, the read tags, the test holding
register (end 1 on a gate of its own that opens only for a swept pair), the
lane and each token-queue entry. In the top they are each list, the output
buffer, each fill stage, the intake register, the context tags, the
dispatcher's leaf register, each record bus register, each token-buffer entry, the selected hits and the holding
registers of the register crossings. A gate opens only in the cycles in which
its group loads, and the lane's gates stay open while a test is in flight.

The enable of every gate is load condition, or reset active, or not
cg_enable, so that reset reaches gated flops from any start state and
CONTROL[2] = 0 opens every gate outside a lane hold. test_mode drives the SE
pin and opens every gate in shift mode. Only valid, handshake, count, pointer,
credit and synchronizer flops run free. In the first synthesis 99.7% of the
slice's flops are gated, and 9.4% of the top's flops run free, most of them in
the counters, the credits and the buffer pointers. The idle power against full
load is still to be measured (see Verification).


Clocks
======

clk_core enters at the south centre and runs north through the middle channel
to the centre of the spine, where it splits into two trees.

* The slice tree is an H-tree drawn by flow/scripts/slice_clock_tree.tcl. A
  root buffer at the middle of the spine drives a repeater halfway to each
  half, a buffer at the middle of each half, and one buffer at each slice
  column, which drives the clock pins of the slice below and the slice above
  it. Every slice pin sees the same four buffers and the same wire length.
  Its nets take the tree builder's double-width rule, since on F18, without
  it, the right half routed longer and its pins came 32 ps later.
* The register tree is built by the tree builder over the top's registers and
  clock gates, with the slice pins taken off the net. Nearly 80% of those
  loads lie in the middle eighth of the spine, so every branch point of the
  builder's tree sits at the middle and the registers at the spine's ends hang
  on long branches (T17: the ungated registers at 382 to 631 ps at sign-off).
  flow/scripts/clock_spine.tcl therefore keeps only the builder's leaves and
  the gates' clock inputs, and drives them from a tree of equal depth drawn
  along the spine: a root buffer at the middle, a chain of three buffers out
  to each eighth of the spine, and one buffer for every 12 nearby leaves or
  gates. The tree builder balances the subtree below each gate but not the
  gates against each other,
  which across the spine leaves them about 80 ps apart, so
  flow/scripts/clock_gate_balance.tcl delays the clock input of each early
  gate, and of each subtree of ungated registers, until its registers are
  within half a stage of the latest gate's. An ungated subtree is entered at
  the first buffer below which no gate lies, since the tree builder can feed
  gates and ungated registers from one buffer (T15, where the ungated port
  registers were left 113 ps early). flow/scripts/slice_clock_tree.tcl then puts
  a chain of delay buffers at its root until the top's registers sit, on
  average, where the slices' registers do: the latency of the slice pins plus
  the middle of the slice's earliest and latest internal latency, as its slow
  timing view gives them.

A path from a spine register to a slice register therefore sees no skew from
the hierarchy.

Inside a slice each clock gate is first copied once for every 24 nearby
registers (flow/scripts/clock_gate_clone.tcl), each copy at the centre of its
group and with the gate's own clock, enable and test inputs, so that a gate
drives its registers through one buffer instead of a tree of its own. With the
29 gates near the root, as in S11, the lane's gates drove about 750 registers
each through five levels, the tree builder matched them with ten delay
buffers ahead of the ungated registers and the SRAMs, and the slice's latest
sink came 306 ps after its pin with 51 ps of spread inside it (nominal, SS).
With 422 copies the tree stage gave 258 to 290 ps from the slice's port,
SRAMs included, against 289 to 342 ps (S12 and S11). The tree builder then
drives the copies from the root and balances the few ungated registers
against them with a chain of delay buffers. Its estimate of those subtrees runs long, and the ungated valid
flops sit at the ports, so flow/scripts/clock_trim.tcl shortens the chain
until the ungated registers are within half a stage of the mean of the gated
port registers. Each SRAM then gets a clock buffer of its own at its clock
pin (25 fF), fed from the net above the leaf nearest the pin, so that it is
clocked level with its registers.

Insertion delay is budgeted as derated latency from the clock port, with the
port's driving cell included.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Budget
   * - Clock port to a slice clock pin (top tree)
     - 230 ps
   * - Slice clock pin to the slice's flops
     - 285 ps
   * - Sum with the 5% late derate, 515 x 1.05
     - 541 ps
   * - With the driving cell of the clock port
     - 566 ps
   * - Limit through the hierarchy
     - 595 ps

The 100 ps skew limit through the hierarchy is shared as 25 ps in the top tree,
35 ps inside a slice and 40 ps for the derate on the unshared part of the
tree.

On F18 with S11 the hierarchy gave 167.7 ps of skew and up to 600.1 ps of
insertion at SS (runs/ninth_pass.rst): the top's repair rounds had delayed
350 of its registers for setup, two of them to the latest sink, the top's
own registers spread over 120 ps at nominal, the slice pins over 45.7 ps and
the inside of a slice over 51 ps. The copies above take the slice's part.
The top's leaf tuning stays below the hierarchy's latest sink, in a slice
or in the top, and the slice pins are balanced after routing by whole delay
stages that leave each pin no later than the latest (flow/scripts/clock_tune.tcl).

clk_cfg enters at the south centre and drives only the register block and the
clk_cfg halves of the crossings, which sit next to its pin. The two clocks are
asynchronous, and every path between them goes through a synchronizer or a
held value of a handshake.


Resets and register crossings
=============================

Each domain has an rsu_reset_sync. The synchronized core reset reaches the
slices through a reset pipeline of one spine stage, one copy of the next stage
for each slice, and the slice's own register. Every stage clears at the first
edge of a reset and releases one edge after the stage before it. job_ready,
fill_ready and res_valid are gated combinationally by the synchronized core
reset, and job_ready and fill_ready stay 0 after the release until the slices'
flops run. cfg_ack is gated likewise by the synchronized register-port reset.

Every control flop has a synchronous reset. The datapath registers of the lane
and its FP units have none, because only their valid bits are read after a
reset, and the list keys are cleared through their slot selects. The
synchronizer stages and the holding registers of the crossings have no reset
either.

CONTROL crosses into clk_core through rsu_sync and is quasi-static. A read of
STATUS, ERROR or a counter is a four-phase handshake between the domains. The
clk_cfg side raises a request level, which is synchronized into clk_core. The
clk_core side loads the selected value into a holding register and raises its
acknowledge level. The clk_cfg side takes the holding register into cfg_rdata
once it sees the synchronized acknowledge, and both levels then return to 0. An
ERROR clear carries its mask the same way, held in clk_cfg.

The holding registers of both directions have no reset and change only on a new
request. A reset that asserted within the setup window of the sampling clock
would otherwise change a value while the other domain captures it, and the bits
could arrive at different times or go metastable. Instead, a synchronized
core-reset flag in clk_cfg selects the in-reset answer given in *Arbutus-RSU
interface*, section *Resets*. While the flag is set the clk_cfg side answers at
once and drops its request, and it starts a new crossing only after the
synchronized acknowledge is 0. After a core reset the clk_core side ignores a
request that is still high until it has seen the request drop once, so an
ERROR clear from before the reset is never applied after it.

The minimum reset lengths follow from these structures. The logic needs about
5 clk_core cycles of reset, for the synchronizer, the reset pipeline and the
flops behind the gates that the slice's reset register forces open, and about
2 clk_cfg cycles. The minimum lengths of 16 clk_core and 6 clk_cfg cycles leave
the rest as margin for the synchronizers and the reset pipeline. They also let
the clk_cfg side see the core-reset flag through its synchronizer and abandon a
crossing in progress, and let the other side of every crossing return to idle
before the release.


Floorplan
=========

The sizes below are the first estimates, made before synthesis. The floorplan
script sized each slice from its synthesized area at 52% utilization in the
proportion of 114 to 99 until RTL freeze, and holds the core of that time
since (SLICE_CORE in flow/rsu_slice/config.mk), so that the die stays as
frozen. The outline is given under RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area
   * - Standard cells of a slice (about 26,000 cells with the SRAMs)
     - about 3,000 um²
   * - Two SRAMs, 2 x 16.72 x 84 um
     - 2,809 um²
   * - Slice at 52% utilization
     - 11,171 um²
   * - Slice outline, 114 x 99 um
     - 11,286 um²

The spine's height is set by its horizontal wires, not by its cells. At its
busiest point, in the west half, it carries:

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Bus
     - Wires
   * - Ray broadcast (ray_pre, ray_pre_ctx, ray_data)
     - 227
   * - Fill from the west pins to the mid-spine register
     - 268
   * - Fill from the mid-spine register back to the west slices
     - 264
   * - Records, tokens, credits and fill_pre of the four west slices, 62 each
     - 248
   * - Total
     - about 1,000

These run on M4 (0.048 um pitch) and M6 (0.064 um pitch), which give 36.5
tracks per micrometre of height together, so 1,000 wires fill 27.4 um of
tracks. With 55 to 60% of the tracks usable beside the power straps, repeaters
and pin access, the spine is 45 to 50 um high. The top's own cells take a small
share of that area.

The slice columns are placed on a pitch that is a multiple of 0.192 um, the
least common multiple of the 0.048 um M5 pitch and the 0.064 um M7 pitch, so
that the slices' pins fall on the top's M5 and M7 tracks in every column. The
column pitch is 656 x 0.192 = 125.952 um, which leaves channels of 11.952 um
between slices, within the 12 um limit. The die is then:

* width 3 x 125.952 + 114 = 492 um, with about 2 um at each side, 496 um,
* height 2 x 99 + 49 = 247 um,

an aspect ratio of 2.0.

Slices 0 to 3 form the south row from west to east and slices 4 to 7 the north
row. The north row is the south row mirrored about the x axis, so every slice's
pins face the spine. In each slice the two SRAMs stand upright at its west and
east sides, against the edge away from the spine, with their M4 pins facing
the lane between them. u_bank_even is at the west side, mirrored about the y
axis, and u_bank_odd at the east side. The strip of about 15 um between the
SRAMs' ends and the spine-facing edge holds the boundary registers.

A slice has 560 pins, all on its spine-facing edge on M5. At a pitch of
0.192 um they take 107.3 um of the 155.904 um edge. Partitions route on M2 to
M6, and the top on M2 to M7.

The job and result pins (324) sit on the north edge in three groups of 108,
at a pitch of three M5 tracks (0.144 um), within the middle half of the edge.
The middle group stands over the middle channel and holds the four handshake
pins, which reach the intake's clock gates, and job_data[211:108]. The west
group holds job_data[107:0] and stands over the middle of slice 5, and the
east group holds job_data[255:212] and the result link and stands over the
middle of slice 6, so that their nets cross those slices on M7. With the tag,
leaf and result pins in the middle group instead, the intake's clock-gate
enable missed by 221.5 ps after the clock tree (run T11), where this order
missed by 0.09 ps, which the repair after global routing closed (run T10).
The fill pins (269) sit on the west edge at the spine's height, on M4. The
register, test, clock and reset pins sit on the south edge near the centre.

The global router closes every layer that a block's obstruction covers, and
also takes most of the layer above the highest one: about 57% of its free
tracks, and all of them when it is the top's last routing layer. A probe with
one slice and the top's layers, tracks, adjustments, keep-outs and grid read
the router's own capacity over the slice (runs/ninth_pass.rst)::

    variant                        free M7 tracks per gcell over the slice   nets on M7
    slice obstruction M1 to M6     0.16 (5.10 beside it)                     23 of 324
    slice obstruction M1 to M5     4.84                                      305 of 324

So with the slice's abstract blocking M1 to M6, M7 was closed over every
slice, whatever else the probe removed (straps, supply pins, keep-outs,
adjustments), and F18's north and south port nets ran about 140 um down the
3.84 um channels on M3, up to 301 ps of slew against 320. The top therefore
reads a copy of the slice's abstract whose obstruction ends at M5
(rsu_slice_route.lef, written with the views) and closes M6 over each slice
with an obstruction of its own (flow/arbutus_rsu/keepouts.tcl), which gives
the top 3.1 million M7 resources against 0.69 million before (m7test). The
hand-off abstract keeps M6 in its obstruction. The router still prefers a
channel's M3 for a pin near a channel, hence the side groups over the slices.
Each channel keeps rows for repeaters up to 0.54 um from the slices' sides,
which carry no pins, so a 3.84 um channel holds 2.76 um of rows. Without those
rows the port nets ran unbuffered down the channels, up to 987 ps of slew on
res_data[20] (run T4, runs/third_pass.rst).


RTL freeze
==========

The RTL of commit 4a5f812 is frozen. It was taken through the first full pass
at both levels: the slice to GDS and a full sign-off run (S9), and the top to
GDS with a partial sign-off run (T4). The only RTL change that the pass called
for made the slices' simulation assertions wait until their reset has been
seen, and it changes no synthesized logic. From now on an RTL change needs a
reason from a report, a review or a failing test, and each one is recorded in
runs/.

Four changes have been made since. The result word now leaves from its own
register, built a cycle ahead, because T10's sign-off run missed the output
budget of res_data by 88 ps through the entry select (commit 8549dc7,
runs/sixth_pass.rst). The ports behave as before. The list's context select
is registered decoded, one copy for each list slot (commit a8b0ced,
runs/twelfth_pass.rst). The swept test was rewritten because it missed rays
through thin swept spheres (commit 3a39b56, runs/thirteenth_pass.rst), and
its body roots and discriminant were changed again because it lost rays
close to parallel with a line of a tapered body's cone (commit bd68929,
runs/seventeenth_pass.rst). The slice keeps its frozen core, and with the
present lane it starts at 53.0% of it by the floorplan's measure (cells
with their scan twins and the SRAMs, over the core) and at 51.9% by the
floorplan check's measure of the placed cells (S19's global placement).

The outline follows from the synthesized areas and the partitions' starting
utilization of 52%. A slice has 7,564.5 um² of standard cells and 2,809 um² of
SRAM, which at 52% is a core of 151.416 x 131.760 um and an outline of
155.904 x 136.080 um. The columns stand on a pitch of 832 x 0.192 =
159.744 um, which leaves channels of 3.84 um, and the spine is 47.25 um high.
The die is 647.424 x 323.730 um, a ratio of 2.00 to 1.

The first pass measured the following (runs/runs.rst, runs/third_pass.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice, run S9
     - Top, run T4
   * - Setup slack at SS, signed-off parasitics
     - +5.6 ps
     - -70.0 ps (no repair after routing)
   * - Hold slack at FF
     - +1.9 ps
     - -23.4 ps
   * - Port-register skew (49 ps allowed)
     - 23.7 ps
     - 74.1 ps
   * - Utilization, routed
     - 47.9%
     - spine 21.4% of its free rows
   * - Cells, routed
     - 59,047
     - 46,493 of its own
   * - SLVT share of the whole design
     - 23.5%
     -
   * - DRC, LVS, gate-level simulation
     - pass
     - router clean, gate-level simulation passes


Power and IR drop
=================

Each slice has its own grid up to M6, with its supply pins on M6. The SRAMs'
M4 supply pins join the slice's M5 straps. The top's grid adds M7 straps that
cross the slices and join their M6 through V6, on a pitch that divides the
column pitch, so all eight copies see the same feed points.

The 3% static drop limit is shared as 2% inside a slice and 1% in the top,
with each SRAM taken at 4 mW. The slice's own analysis is fed only at the V6
landing points (power sources on M6), so the M6 between two M7 straps counts in
the slice's share and the two shares add up to the whole drop.


Scan
====

Every flop of both clocks except the synchronizer stages is a scan flop. The
design is synthesized with plain flops, which are swapped for SDFH scan flops
after placement and stitched in placement order. There are nine chains. Chain k
(0 to 7) runs on clk_core from scan_in[k] through slice k and then through a
share of the top's clk_core flops to scan_out[k]. The slice comes first because
its scan_in pin then stays on the port that the RTL connects it to, so the
slices' inputs compare equal to the RTL in functional mode. Chain 8 holds every
clk_cfg flop. Each scan port has a buffer of its own.
Chains never mix the two clocks, so no lockup latch is needed. In shift mode
test_mode opens every clock gate and holds the SRAMs' chip enable low.

The constraints of functional mode hold scan_en and test_mode at 0, since they
change only when a test starts or ends. Shift mode holds test_mode at 1 and
leaves scan_en free, so that its change between shift and capture is timed at
the shift clock. The flow's own constraints (``*_flow.sdc``) add scan_en back
with the whole cycle, so that the shift paths into the scan inputs get hold
repair and the enable gets its buffer tree during placement.


Verification
============

The reference model in model/ gives every result word and register value from
the stream of accepted jobs and fill beats. It computes in numpy float32 in the
lane's operation order and flushes after every operation, because numpy keeps
subnormals, so it matches the lane bit for bit. Lists of different tags are
compared as units matched by tag, and the lists of one tag in order.

The self-checking testbench is written from *Arbutus-RSU interface* and checks
the top level against the model. The sign-off command runs it on the RTL and on
both netlists, with coverage and mutants. Its runs are selected by name and
take under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - At least 64 rays of eight full sphere leaves, each ray's leaves back to
       back, up to four rays in flight, about a quarter of the tests hitting,
       res_ready always 1 and no fill in the measured window. Prints
       ``FIGURE tests_per_kcycle`` and ``FIGURE multipliers`` (read from CONFIG)
       for the throughput goal, and gives the activity of the full-load and
       idle windows for power.
   * - round_robin
     - Four rays sent round robin leaf by leaf. Its figure is reported without
       a goal.
   * - swept
     - Swept leaves, mixed with sphere leaves so that the lane changes program,
       with rays starting outside and inside swept spheres and hand-computed
       distances, including the worked example.
   * - all_hit
     - Rays whose every test hits, at the chosen MULS, with res_ready toggling.
   * - same_list
     - All eight slices return hits for one ray in one cycle, two insertions
       into one list per cycle, equal distances, identical entries and
       overflow.
   * - fill
     - Fill beats and ray broadcasts into fully idle slices, fills against
       jobs on the same records on both sides of the ordering rule, and
       fill_enable = 0.
   * - tags
     - A tag reused while its list is pending, four open rays with a fifth
       waiting, and jobs joining open rays.
   * - special
     - Subnormal, zero, infinite and NaN fields of rays and of sphere and
       swept records, swept pairs that the ray passes by with tmax = +inf,
       rays starting inside spheres with both signs of b, and hand-computed
       distances.
   * - errors
     - A malformed swept job sent as a last leaf, a wrapping job, and ERROR
       read and cleared.
   * - registers
     - Every register, unmapped and unaligned addresses, writes to RO
       registers, CONTROL effects, and reads during a core reset.
   * - resets
     - Each reset alone and both together in mid-traffic, asserted in each
       cycle of a job, fill, result and register crossing transfer, with every
       bank randomized at each core reset and refilled after it, and an access
       in the first cycle after each release.
   * - reset_length
     - Each reset at exactly its minimum length, alone and together, from a
       random start state.

The testbench checks at the ports that its own traffic keeps the traversal
unit's two rules and holds an offered job until it transfers. It also checks
the unit's side of the ports, such as the outputs during a reset, the held
result beat and the register handshake, and it compares every list with the
model, so a list that leaves before its last hit fails the run. In the RTL the
slice asserts that its record queue and token queue never overflow and that
the lane honours hold, and the square-root and divide units assert their issue
spacing.

The sign-off command's bench runs on the current RTL, at MULS = 2, measured:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Tests per thousand cycles
     - Share of the peak
   * - workload
     - 1,333
     - 100%
   * - round_robin
     - 1,153.5
     - 86.5%

Below the top level, each unit has a test of its own:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - Content
   * - tests/test_model.py
     - The model's arithmetic against hand-computed cases, including the
       worked example and the tangent case in which every square flushes.
   * - tests/fp
     - The adder, multiplier, square root and divider against reference
       vectors, with flush-to-zero and special values.
   * - tests/lane
     - The lane against the model at MULS = 2, 3 and 4, with its rate.
   * - tests/slice
     - The slice in eight scenarios (fill, rays, banks, race, credits,
       backpressure, reset, nogate).
   * - tests/top
     - A short smoke run of the top level.

The project's own scripts cover what the sign-off command does not measure.
Only the floorplan check exists so far. The others are planned for the next
milestone.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Script
     - State
     - Checks
   * - Floorplan check (scripts/check_floorplan.py)
     - Runs in CI
     - Utilization of the slice (the top's utilization and the spine's
       height are reported only), aspect ratio, channel widths, column pitch,
       keep-outs, pin sides, macro orientation, scan chains and routing
       layers of the placed design and the flow's settings.
   * - Scan shift simulation
     - Runs (make scan-shift)
     - A pattern shifted through each of the nine chains of the final netlist
       in shift mode.
   * - Four-state simulation
     - Runs (make four-state)
     - Short Icarus runs from an unknown state: power-on with both resets,
       each reset alone after it and in mid-traffic, and each reset alone
       from power-on, every reset at exactly its minimum length, with each
       control output judged against *Arbutus-RSU interface*, section
       *Power-on*.
   * - Flat timing
     - Runs (make flat-timing)
     - The whole hierarchy flattened with sign-off's parasitics of both levels,
       at both corners and in both modes, against the constraints that the
       top's sign-off run wrote out.
   * - Clock measurement
     - Runs (make flat-timing)
     - Insertion delay and skew from the clock port through both levels, at
       every corner, against the clock budget above.
   * - Idle power
     - Runs (make idle-power)
     - Standard-cell power of the routed netlist in the idle window against
       the workload window (at most 15%), and the share of free-running flops.
   * - SLVT share
     - Runs (make vt-share)
     - SLVT cells as a share of all cells (at most 32%), for every revision.
       The 940 ps revision runs this check, idle power and flat timing with
       the clock measurement on its last round of each level
       (make flat-timing-eco, vt-share-eco and idle-power-eco, part of make
       eco-revision), and a failure fails make signoff.


Flat timing and the levels' own runs
------------------------------------

The top's sign-off run times each slice through its Liberty views, and flat
timing times the same netlists and parasitics with the slices' cells in
place. On F18 with S11 the two disagreed on two paths by 12 and 43 ps
(runs/ninth_pass.rst), and each disagreement had its own cause.

* Port budgets count from the register nearest the mean clock arrival. The
  top's run takes the mean over the top's registers, with the parasitics
  read, and that is the reference that the chip's clock is balanced to. Flat
  timing read the same constraints over every register of the hierarchy and
  before the parasitics, and took a register inside a slice 11.7 ps later.
  The top's run is right, and flat timing now reads the constraints that the
  top's sign-off run wrote out for each mode and corner.
* Flat timing is right about paths across a slice's edge. write_timing_model
  leaves the derates out, and gives a check at an input as one number at the
  input transition that its session sets, which was 0 ps. The top's nets
  reach the slices' inputs with 15 to 266 ps at SS. flow/scripts/write_views.tcl
  therefore writes models at 0, 40, 80, 160 and 320 ps, joins their checks
  into tables over the input transition, and adds to each check what the
  derates add inside the slice. With these views the top's run reads within
  2.5 to 4 ps of flat timing on the boundary paths, on the optimistic side.

One master serves eight placements, so the view is the same for all of them
and the top's run times each placement with its own slice pin arrival and its
own input transitions. The slice's port budgets (60% of the cycle to the
spine) stay as they are: they shape the slice's own repair, and the boundary
paths themselves are closed in the top's run through the views.


ECO to 940 ps
=============

The 980 ps revision is frozen first. Its RTL and scripts stay as they are, so
that make rebuilds its database. The 940 ps revision is reached by rounds of a
script on the routed database, with any RTL or test change kept as a patch in
eco/ that is applied to a copy. Every path that closes at 980 ps with less than
40 ps of setup slack must gain the difference.

Each round may resize cells, swap threshold voltage within the SLVT cap, and
add or remove buffers. It changes at most 3% of the instances of a partition
and of the top, and moves no cell by more than 5 um. Clock gates, the upper
clock tree and every flop stay as frozen. Each round is proved combinationally
equal to the frozen netlist, is signed off with the same limits, a [frozen]
table and the 940 ps target, still meets the idle power and SLVT targets, and
reports its change count and slack. The slice is one master for eight
placements, so its rounds are timed against the worst boundary context of the
eight and are done before the top's rounds.

A round is flow/scripts/eco_round.tcl on the routed database. It reads the
parasitics that sign-off extracted from that database, one file for each
corner, and the revision's constraints. Every net is routed globally again,
and the nets that the repair changes are timed on that global route while
every other net keeps sign-off's extraction. It repairs setup without gate
cloning or pin swaps and then hold, with flops and clock gates barred from resizing
and the clock nets untouched. New and resized cells are legalized with every
other cell locked. The script stops if a round changes more than 3% of the
instances, moves a cell by more than 5 um, or changes any cell on a clock net.
Every net is then routed again from its global-route guides, because with the
untouched wires kept the detailed router stopped on pins that found no access
point among them. The result is written as the fill stage of the round's own
flow variant, from which the flow's final report and GDS follow. The
detailed route is flow/scripts/eco_route.tcl, which the round runs after
writing its placed database and its start constraints (5_4_eco_placed.odb,
5_4_eco_start.sdc). With ECO_RESUME=1 it runs alone from those two files, so
that a round stopped in detailed routing need not repeat its repair.

Routing every net again moves the timing of paths that the round did not
touch. On the slice the first round at 940 ps estimated +5.4 ps and came out at
-22.1 ps on a path from the lane's operand register into an adder, so the slice
takes a second round that starts from the first, with sign-off's extraction of
it, and aims 20 ps above zero (make eco-slice). The top's rounds at 940 ps
take the same two steps (make eco-top). A revision's sign-off
configuration names its last round by the variable round, and ``-D
round=NAME`` reads an earlier one.

The top's repair after global routing is a setup repair only. Its hold repair
stalled on T15b, adding one buffer and legalizing the whole design in each of
230 passes at -16.8 ps on one scan input, so hold is repaired at the tree
stage on the placement estimate and after detailed routing on extracted
wires.

The slice is repaired once after detailed routing in the same way (make
repair-slice), at the frozen constraints and on sign-off's extraction of the
routed slice, and the result is the variant final, which sign-off, the views,
the ECO rounds and the hand-off read. Some of the lane's nets route far
slower than the global route's estimate. On S15 one net of 34 loads over a
30 x 35 um area read 144.6 ps of slew at the global route and 330.9 ps on
extracted wires, against the 320 ps limit, so no margin at the global route
would have caught it. The round also splits each clock leaf that reaches more
than 40 um from its buffer into parts, each driven by a buffer of the same
kind at its centre from the net that fed the leaf (flow/scripts/clock_split.tcl).
A clock gate's copy serves its registers by count, and the copies of the bank
hold and fill gates got registers that placement left up to 66 um apart, whose
leaves gave 64.4 ps of clock slew at TT against 60 ps.

The same script closes the frozen revision at the top after detailed routing
(make repair-top). The spine's long nets route 40 to 100% slower than the
global route's estimate, which only extracted wires show, so the routed top is
repaired in three rounds at the frozen constraints, each with sign-off's
extraction of the round before (variants repair_1, repair_2 and final). The
variant final is the 980 ps revision's top, and the top's ECO rounds start
from it.

Before that repair the top's clock leaves are tuned on the same extraction
(flow/scripts/clock_tune.tcl), since the tree was balanced on placement
estimates. A register more than 40 um from its leaf buffer moves to the
nearest leaf of its own gated clock. A leaf whose registers miss setup gets
delay buffers in front of its driver, at most four, and only as many as leave
every path that its registers launch 30 ps above zero and the hold slack of
their D and scan inputs above -20 ps. A leaf whose earliest port register
arrives more than 4.5% of the period before the mean arrival is delayed in the
same way, as long as its latest port register stays within 4.5% after it.
No leaf is delayed past the latest register of the hierarchy, in a slice or
in the top, so that tuning never widens the clock skew.
Arrivals are read as sign-off reads them, midway between early and late at
the slow corner. The first and the third round tune, and the second repairs
the hold and setup left by the first, since a netlist change drops the
extracted wire of each new delay buffer and the round reads those leaves
early. An ECO round never tunes the clock.

The north and south port nets reach the spine through the 3.84 um channels
between the slices, mostly on M3, where a 140 um wire alone gives over 300 ps
of slew. The third round splits each port net whose far end sees more than
280 ps with a BUFx4f repeater at the middle of its longest straight wire,
which lies in the channel (flow/scripts/port_repeaters.tcl). The repair's own
buffering cannot do this, because it places buffers on the straight line to
the pin, over a slice. Since T14 the port nets cross the slices on M7, so
their long runs lie over the slices, where the top has no rows. The script
places a repeater only at the middle of a run that lies outside the slices
and on a row and is at least 20 um long, and on T14-r2 it found none; the
slew at the far end of those nets is left to the repair.
