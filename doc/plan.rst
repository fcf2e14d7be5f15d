===============================
Arbutus-RSU implementation plan
===============================

Arbutus-RSU is built as a top level, arbutus_rsu, around eight copies of one
hardened partition, rsu_slice. The top's logic lies in a horizontal spine
between two rows of four slices. Jobs enter at the north edge into the job
stage, which matches their tags against the four contexts, corrects and checks
the leaf and splits it into records. The broadcast register sends each new ray
to all eight slices, and the dispatcher sends each record to the slice that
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
     - rsu_pkg, with MULS = 3 (2 to 4 accepted)
   * - Clocks
     - clk_core at 980 ps (940 ps after the ECO), clk_cfg at 4 ns
   * - Modes
     - func, and shift with both clocks at 10 ns, scan_en = 1 and
       test_mode = 1


Top
===

The top is pipelined as follows, in the order of the data flow:

* The job register in the spine takes job_data from the north pins. The job
  stage compares the tag with the four contexts and with the tags of closing
  rays and of the list in the output buffer, applies the swept correction and
  the wrap check (which raise the ERROR events), and allocates the lowest free
  context to a new tag.
* The context table holds, for each context, the tag, the state (free, open,
  closing), the overflow flag and the count of outstanding tests.
* The broadcast register drives ray_pre and ray_pre_ctx, then ray_data, to all
  eight slices. A ray is broadcast before the first record of its context and
  is not replaced until the context is free.
* The dispatcher sends record index i to slice i[3:1] as bank i[0] and row
  i[11:4], at most one record to each slice a cycle and only with a record
  credit. A leaf of 16 contiguous sphere records puts exactly two records in
  each slice, so it is dispatched in two cycles. A swept leaf of 8 pairs puts
  one pair in each slice.
* The fill path has an input register at the west pins and a second register
  in the middle of the spine, because the path crosses the whole die. The
  second register drives fill_pre of slice p[2:0] and the shared fill_row and
  fill_data.
* Each slice has a token buffer of TOK_CREDITS = 4 entries. A miss retires as
  it enters the buffer. A selector with rotating priority takes up to two hits
  a cycle from the eight buffers and registers them. Every retirement returns
  a tok_credit pulse to the slice.
* In the next cycle each registered hit is inserted into its list. An
  insertion compares the hit with all eight entries and with the other new
  hit, selects a position and shifts, in one cycle for the list, so two hits
  into one list land together. The four lists hold 4 x 8 x 44 = 1,408 bits.
* The count of outstanding tests of a ray rises when its tests are dispatched
  and falls only at retirement. When a closing ray's count reaches zero and the
  output buffer is free, the list is copied into the buffer and the context is
  freed in the same cycle.
* The output buffer holds one list and drives res_valid and res_data from
  registers.
* The counters and ERROR are kept in clk_core next to the register crossings.

No ready signal crosses the boundary to a slice. Records go on credits (the
top starts with REC_CREDITS = 8 for each slice, the depth of the slice's record
queue), and tokens go on credits (the slice starts with TOK_CREDITS = 4, the
depth of the top's token buffer for that slice).


Slice
=====

The slice registers every input and every output at its boundary. Every bus
from the spine carries its early valid (``*_pre``) one cycle ahead of its data,
so the gate of the input register is open in the cycle in which the data
arrives. Behind the input registers the slice holds:

* four ray registers, one for each context, loaded from the ray input register
  by ray_pre_ctx,
* the record queue of REC_CREDITS entries, which returns one rec_credit pulse
  for each entry freed,
* the bank interface, which writes a fill beat into both banks at fill_row in
  one cycle, reads one bank for a sphere and both banks at one row for a swept
  pair, gives fills priority over reads and registers the read data in the
  cycle after the read, because the macro's output is undefined once its
  enable falls,
* the lane,
* the token queue, which sends a token only while it holds a token credit and
  raises the lane's hold while it is full.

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


Lane
====

A lane consists of MULS scalar sub-lanes. Each sub-lane has one pipelined FP32
multiplier and its own adders and runs a static modulo schedule, with an
interval of 12 cycles for a sphere test (11 multiplies) and 36 cycles for a
swept test (36 multiplies). The sub-lanes are staggered by 12 / MULS cycles, so
the lane starts tests at the rates given in *Arbutus-RSU interface*, section
*Throughput*.

The lane has one square-root unit and one divide unit, each iterative and
accepting one operation every 12 / MULS cycles. Each sub-lane owns one issue
slot on each unit in every 12 cycles, and both programs place their square
roots and divides in that slot (one each per sphere test, three each per swept
test), so the sub-lanes never collide on the shared units. A sub-lane that
changes program drains its previous test before it starts the next one,
because the two schedules use its multiplier and adders in different cycles.

The lane accepts a test on test_valid and test_ready and gives at most one
token a cycle. While the slice holds hold at 1, no lane register changes and
the lane neither accepts a test nor gives a token. Hold freezes all sub-lanes
together, which keeps their static schedules aligned.


Clock gating
============

Every group of data registers sits behind its own rsu_icg, enabled by the
group's load condition. In a slice the groups are the input register of each
bus, each ray register, the record queue, the bank interface, the lane and the
token queue. In the top they are each list, the output buffer, each fill
stage, the job register, the broadcast register and the token buffers. A gate
stays open while its group holds a valid entry or credit.

The enable of every gate is load condition, or reset active, or not
cg_enable, so that reset reaches gated flops from any start state and
CONTROL[2] = 0 opens every gate. test_mode drives the SE pin and opens every
gate in shift mode. Only valid, handshake, count and synchronizer flops run
free, about 3% of all flops. The project measures that share and the idle
power (see Verification).


Clocks
======

clk_core enters at the south centre and runs north through the middle channel
to the centre of the spine. A balanced tree along the spine drives the eight
slice clock pins and the top's own registers. The top's registers are balanced
to the slices' internal arrival, so a path from a spine register to a slice
register sees no skew from the hierarchy.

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

clk_cfg enters at the south centre and drives only the register block and the
clk_cfg halves of the crossings, which sit next to its pin. The two clocks are
asynchronous, and every path between them goes through a synchronizer or a
held value of a handshake.


Resets and register crossings
=============================

Each domain has an rsu_reset_sync. The synchronized core reset is passed to
the slices' rst_n through a reset pipeline in the spine. job_ready, fill_ready
and res_valid are gated combinationally by the synchronized core reset, and
job_ready and fill_ready stay 0 after the release until the slices have left
reset. cfg_ack is gated likewise by the synchronized register-port reset.
Every flop has a synchronous reset except the synchronizer stages and the
holding registers of the crossings.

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
synchronized acknowledge is 0.

The minimum reset lengths follow from these structures. 16 clk_core cycles give
every flop of both levels several edges in reset, including the flops behind
forced-open gates and at the end of the reset pipeline. 6 clk_cfg cycles let
the clk_cfg side see the core-reset flag through its synchronizer and abandon a
crossing in progress, and let the other side of every crossing return to idle
before the release.


Floorplan
=========

The sizes below are first estimates, to be replaced by those of the first
synthesis.

The slice is sized from its area at the starting utilization.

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

A slice has 560 pins, all on its spine-facing edge on M5. At a pitch of three
M5 tracks (0.144 um) they take about 81 um of the 114 um edge. Partitions route
on M1 to M6. The top routes on M1 to M7 and crosses the slices only on M7,
which runs vertically.

The job and result pins (324) sit on the north edge above the middle of the
die and reach the spine on M7 over the two middle north slices. The fill pins
(269) sit on the west edge at the spine's height, on M4 and M6. The register,
test, clock and reset pins sit on the south edge near the centre and reach the
spine through the middle channel.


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
(0 to 7) runs on clk_core from scan_in[k] through a share of the top's clk_core
flops and then through slice k to scan_out[k]. Chain 8 holds every clk_cfg flop.
Chains never mix the two clocks, so no lockup latch is needed. In shift mode
test_mode opens every clock gate and holds the SRAMs' chip enable low.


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
     - Swept leaves, mixed with sphere leaves so that sub-lanes change program,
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
     - Subnormal, zero, infinite and NaN fields, and rays starting inside
       spheres with both signs of b, against hand-computed distances.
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

The testbench asserts the traversal unit's two rules at the ports. The RTL
asserts that no list leaves while a test of its ray is unretired and that no
token buffer or token queue overflows.

The project's own scripts cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - Checks
   * - Floorplan check
     - Utilization, aspect ratio, channel widths, column pitch, keep-outs, pin
       sides, macro orientation, scan chains and routing layers of the placed
       design and the flow's settings. Runs in CI.
   * - Scan shift simulation
     - A pattern shifted through each of the nine chains of the final netlist
       in shift mode.
   * - Four-state simulation
     - A short Icarus run from an unknown state, in which no control output is
       unknown after reset.
   * - Flat timing
     - The whole hierarchy flattened with its parasitics, at both corners.
   * - Clock measurement
     - Insertion delay and skew from the clock port through both levels, at
       every corner, against the clock budget above.
   * - Idle power
     - Standard-cell power of the routed netlist in the idle window against
       the workload window (at most 15%), and the share of free-running flops.
   * - SLVT share
     - SLVT cells as a share of all cells (at most 32%), for every revision.
   * - Utilization
     - Utilization of each partition and of the spine.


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
