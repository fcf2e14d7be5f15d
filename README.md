# Arbutus-RSU

Arbutus-RSU is the sphere and swept-sphere intersection unit of a GPU ray-tracing core, in
ASAP7. A job from the traversal unit carries one FP32 ray and a leaf of up to 16 primitive
records. The top level, `arbutus_rsu`, broadcasts the ray to eight hardened `rsu_slice`
partitions, sends each record to the slice that holds it, and keeps a sorted list of the eight
nearest hits for each of four rays in flight. Each slice holds 512 records in two
`fakeram_256x128` banks and runs one lane with MULS FP32 multipliers (MULS = 2 in this build),
a square root and a divide. Finished lists leave on the result link, one entry per beat. A
register port on its own clock holds enables, status and counters.

![Routed top level](runs/img/arbutus_rsu_routed.png)

*The top level with the lane of commit 3a39b56 after its third repair round after routing (T18-r3, runs/sixteenth_pass.rst): eight slices in two rows around the spine, the job and result links from
the north edge over the two middle north slices on M7, and the clock and register port from the
south edge up the middle channel.*

**State.** The machines that held the earlier databases were replaced, the
last time with the layouts of the lane of commit 3a39b56, and every result is
being rebuilt from the repository. At this commit:

- The lane's swept test has changed twice since RTL freeze. Commit 3a39b56
  mended rays through thin swept spheres seen from afar
  (runs/thirteenth_pass.rst). Commit bd68929 mended rays close to parallel
  with a line of a tapered body's cone, which lost hits or reported points
  up to 30 radii inside the hull (runs/seventeenth_pass.rst). Against a
  geometric reference in double precision, no ray of 24,000 at the cone's
  angle misses or lies more than 0.005 of the smaller radius from the hull,
  and the thin-strand families stay within 0.05. A swept test now starts
  every 48 / MULS cycles, against the specification's 36 / MULS
  (`signoff/pending`, swept_rate). Sign-off's bench, coverage and mutant
  checks pass at both levels on this RTL.
- The slice from the present lane on the outline fixed at RTL freeze has
  one database that signs off and one that does not. S19 routes with no violations and passes sign-off's
  timing, slew and clock checks before any repair round (setup +2.4 ps,
  hold +7.3 ps at FF), and a full sign-off run on it (`-D variant=base`)
  gives **SIGNOFF PASS** (28 checks). Its repair round after routing, R19 (`make
  repair-slice`, the variant `final`), gives setup +17.7 ps and hold
  +6.2 ps, and SIGNOFF FAIL on slew alone: 5 pins over 320 ps at SS by up
  to 1.9 ps, all loads of one lane net whose wires came out slower when
  every net was routed again (runs/seventeenth_pass.rst, `signoff/pending`).
  R19 is the variant that `make signoff` and `signoff/rsu_slice.toml`
  name, so the slice's revision as the repository builds it is **not
  signed off**.
- The last finished layouts carry the lane of commit 3a39b56. The slice R16
  gave **SIGNOFF PASS** at 980 ps (setup +8.9 ps, hold +10.4 ps) and its two
  ECO rounds E6 **SIGNOFF PASS** at 940 ps (setup +16.0 ps, hold +6.5 ps).
  The top T18-r3, recorded at commit 3b32155 after three repair rounds
  after routing, is not signed off: setup -17.0 ps, hold -22.9 ps at FF,
  4 slew pins, port skew 52.9 ps against 49 and clock skew through the
  hierarchy 122.2 ps against 100. The top's rows of `signoff/pending` and
  the top's figures in the table below are T18-r3's, measured with R16.
- The top with the present lane, T19, is built on R19's views and routes
  with no violations, but before any repair round it misses setup
  (-15.4 ps), hold at FF (-18.2 ps), slew on 48 pins and clock slew on 4
  at sign-off, as T18 did at that stage (runs/seventeenth_pass.rst). Its
  repair rounds have not run, so its 980 ps revision is **not signed
  off**. The 940 ps rounds have not run with the
  present lane at either level, so the whole design's SLVT share, idle
  power and flat timing at 940 ps are **not measured**
  (`signoff/pending`, eco940_checks).
- `make signoff` from a clean checkout has not been completed. Its chain
  (the slice to GDS in about 2 hours 10 minutes on 8 threads (S19), its
  repair round in about 3 hours (R16), the top's flow in about 2 hours,
  three repair rounds of 1 h 45 min to 2 h 20 min each, then both levels'
  ECO rounds) is longer than one working session on this machine, and
  every run ends with the session.

The RTL is frozen at commit 4a5f812, with a die of 647.424 x 323.730 um (2.00:1); the outline
and the figures of the first full pass are in `doc/plan.rst` (RTL freeze). Four changes have been
made since, each with its reason: the registered result word (commit 8549dc7), the list's
context select registered decoded, one copy for each list slot (commit a8b0ced), the swept
test rewritten for thin swept spheres (commit 3a39b56), and its body roots and discriminant
changed for rays along a line of the cone (commit bd68929).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slice | 980 ps, slack at least 0 | +2.4 ps at sign-off before the repair round, present lane on the frozen outline, SIGNOFF PASS (S19, variant base); +17.7 ps after it, SIGNOFF FAIL on 5 slew pins (R19, variant final); with the lane of 3a39b56, +8.9 ps and SIGNOFF PASS (R16) | R19, S19 and R16 in runs/runs.rst, runs/seventeenth_pass.rst, runs/fourteenth_pass.rst |
| clk_core hold, slice | slack at least 0 at the fast corner | +6.2 ps at sign-off (R19; S19 +7.3 ps); +10.4 ps with the lane of 3a39b56 (R16) | R19, S19, R16 |
| clk_core setup, top | 980 ps, slack at least 0 | not signed off: -15.4 ps at sign-off before any repair round with the present lane (T19); with the lane of 3a39b56: -14.9 ps at sign-off before any repair round (T18), -23.0 ps after the first (T18-r1), +1.2 ps after the second (T18-r2), -17.0 ps on 22 endpoints after the third (T18-r3) | T18 to T18-r3 in runs/runs.rst, runs/fifteenth_pass.rst, runs/sixteenth_pass.rst |
| clk_core hold, top | slack at least 0 at the fast corner | -18.2 ps before any repair round with the present lane (T19); with the lane of 3a39b56: -5.7 ps at sign-off before any repair round (T18), -13.0 ps after the first (T18-r1), -14.6 ps after the second (T18-r2), -22.9 ps on 13 endpoints after the third (T18-r3) | T18 to T18-r3 |
| clk_core period (after ECO), slice | 940 ps | not run with the present lane; with the lane of 3a39b56, +16.0 ps setup, +6.5 ps hold at sign-off, SIGNOFF PASS (28 checks); two rounds on R16 changed 154 and 115 instances (0.25%, 0.18%), largest move 1.30 um (E5 on S13 with the earlier lane: +17.4 ps, +9.3 ps) | E6 in runs/runs.rst, runs/fifteenth_pass.rst |
| clk_core period (after ECO), top | 940 ps | not run with the present lane nor with the lane of 3a39b56, so the whole design's SLVT share, idle power and flat timing at 940 ps are not measured; with an earlier lane, G1 (earlier machine) -48.2 ps setup at sign-off (17 endpoints); G2 with a fresh global route passed its repair (+29.84 ps estimated) and was cut off in detailed routing | G1 and G2 in runs/runs.rst |
| Lane throughput, workload run | at least 90% of 8000 x MULS / 12 = 1333 tests per kcycle | 1333 (100%) | `signoff run --only bench`, commit 158fee8 |
| Swept test rate | one every 36 / MULS cycles (12 at MULS = 3) | one every 48 / MULS cycles (24 at MULS = 2, 16 at MULS = 3), missed (`signoff/pending`, swept_rate) | tests/lane/run_lane.py, runs/seventeenth_pass.rst |
| Four rays round robin | reported, no goal | 1153.5 tests per kcycle (86.5%) | same run |
| Mutants, top | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 | `signoff run --only mutants`, commit 4bcec46 |
| Mutants, slice | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | same, and R19's sign-off run |
| Coverage, top bench | 90% of lines and branches | 99.5% lines, 99.3% branches | `signoff run --only coverage`, commit 158fee8 |
| Slice size | about 26,000 cells with two SRAMs | 55,480 (synthesis, MULS = 2, present lane; 57,656 with the lane of 3a39b56, 54,430 before it) | S19, runs/seventeenth_pass.rst |
| Top size | about 16,000 cells | 29,990 (yosys, slices as black boxes) | runs/rtl_size.rst |
| Slice DRC, LVS | no class of error beyond a stock block's | both pass (R19) | R19 |
| Top DRC, LVS | no class of error beyond a stock block's | both pass (earlier machine) | F18 |
| Slice static IR drop | 2% of the 3% | 0.49% (VSS), 0.43% (VDD) (R16 0.43%) | R19 |
| Top static IR drop | 1% of the 3% | 0.69% (VSS), 0.40% (VDD) (earlier machine) | F18, sign-off |
| Clock skew and insertion | 100 ps, 595 ps through the hierarchy | with the lane of 3a39b56, skew missed on T18-r3: 122.2 ps at SS, insertion 380.5 to 534.0 ps (met); T18 before any repair round met both (93.0 ps, up to 509.7 ps); the latest pin is under the job gate's leaf that took the clock tuning's strays; the plan's share inside a slice (35 ps) is missed at SS with 52.1 to 52.9 ps | `scripts/flat_timing.py`, runs/sixteenth_pass.rst |
| Flat timing of the hierarchy | slack at least 0 | with the lane of 3a39b56, setup -16.95 ps at SS (inside the top; crossings +10.25 ps), hold -1.51 ps at SS and -22.94 ps at FF; T18-r3 with R16 | `scripts/flat_timing.py`, runs/sixteenth_pass.rst |
| Slice port-register skew | 5% of the period | 23.4 ps at SS, functional mode (49 allowed; S19 21.9 ps, R16 12.3 ps) | R19 |
| SLVT share | at most 32% | 29.1% of the slice alone with the present lane (S19); with the lane of 3a39b56, 25.4% of the slice alone (R16), 25.6% after the ECO rounds (E6) and 25.1% of the whole design with T18-r3 | `scripts/vt_share.py` |
| Partition utilization | 52% at the start | slice 51.9% at global placement on the frozen core with the present lane (S19; the floorplan check allows 49 to 55%; S15 53.9%); S11 48.1% routed, spine 21.4% of its free area (earlier machine) | `scripts/check_floorplan.py` on S19, `scripts/utilization.py` on S11 and F18 |
| Idle standard-cell power | at most 15% of full load | with the lane of 3a39b56 (not measured with the present lane): 9.4% of the whole design, T18 before any repair round with R16 (the top alone 51% of its own 6.2 mW); 8.5% of the eight slices alone (R16, and E6 at 940 ps) | `scripts/idle_power.py` on T18 and R16 |
| Scan shift, every chain | flush and pattern out of every scan_out | pass on the routed netlists: slice one chain of 8,643 flops (S19; R16 9,277); top 9 chains, each of the eight through its slice (T18-r3 with R16) | `scripts/scan_shift.py`, runs/fourteenth_pass.rst and runs/sixteenth_pass.rst |

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout, ImageMagick (`convert`, for the
pictures), Python 3 with numpy and pytest, and the machine's sign-off command `signoff`. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model and unit tests, then side by side `signoff run --only lock,design,bench,mutants,coverage` at each level and the slice flow through global placement with its checks and `signoff run --early` at both levels |
| `make place-slice` | slice synthesis, floorplan and global placement, then the placement and floorplan checks |
| `make place-top` | the slice's views, then the top through placement |
| `make handoff` | the hand-off views of both revisions and levels into build/handoff/980 and build/handoff/940 (doc/integration.rst) |
| `make signoff` | both levels to GDS with their repairs after routing, the slice's views between them, then `signoff run` at each level and the project's own checks, then the ECO revision; every check runs, and the target fails if one did |
| `make scan-shift`, `make four-state` | the scan shift simulation of every chain on the final netlists, and the four-state simulation of the control outputs after reset |
| `make pictures` | the layout pictures in runs/img |
| `make repair-slice` | the slice's repair round after detailed routing at 980 ps, on sign-off's extraction, with the wide clock leaves split, written as the flow variant `final` (the frozen revision's slice) |
| `make repair-top` | the top's three repair rounds after detailed routing at 980 ps, each on sign-off's extraction of the round before (express trunks on long buffer chains, clock tuning, port repeaters, see the Makefile), the last written as the flow variant `final` (the frozen revision's top) |
| `make eco-slice`, `make eco-views-slice`, `make eco-top` | the slice's two timing ECO rounds, its views at the new period, and the top's two rounds; the constraints are `eco/940/constraints.patch` applied to a copy in `build/eco/940` |
| `python3 scripts/eco_config.py` | writes the ECO revision's sign-off configurations (`signoff/*_eco940.toml`) from the frozen ones |

Build results go to `build/`, which may be a link to a cache folder. A flow stage is redone
when the content of its inputs changes: unchanged files keep the dates they had when first
checked out (`scripts/keep_dates.py`). The documents are in `doc/`: the interface
specification (`doc/interface.rst`), the implementation plan (`doc/plan.rst`) and the
design-review table (`doc/design_review.rst`). Runs that decided something are recorded in
`runs/`.

## Open items

What is not met stands in `signoff/pending`. Beyond those rows, these are known and open:

- With the spine distribution the top's ungated leaves sit about seven stages ahead of the
  gates' registers, and the gate balance adds 276 delay buffers to bring them level (T17's
  tree added 81 beside the tree builder's 38). Those buffers run free in idle: the top alone
  idles at 51% of its full load on T18, and the whole design at 9.4%, inside the 15% target.
- A repair round at the top moves the paths that it does not touch, since every net is routed
  again: the three rounds came out 9 to 43 ps below their estimates, and the five worst hold
  paths of T18-r2 kept every cell of T18-r1. A round that keeps the clock nets' wires
  (`ECO_KEEP_CLOCK_WIRES`) was tried on T18-r2 and stopped before routing, its hold repair three
  times slower; it has no result (runs/sixteenth_pass.rst).
- The clock tuning moves a stray register to the nearest leaf of its gate without weighing that
  leaf's load or arrival: over three rounds four job link registers went to one leaf of the job
  gate, which now arrives 52.9 ps after the mean and sets T18-r3's hold and port skew misses and
  its skew through the hierarchy (122.2 ps against 100).
- u_retire/finished[2] to the result link's key and data registers failed setup in two of the
  three rounds (T18-r1 -20.9 ps, T18-r3 -17.0 ps).

- A repair round after detailed routing routes every net again from its guides, which takes
  about an hour at the top on 8 threads (T18-r1: 1 hour 14 minutes of repair, most of it in
  the hold repair, and 1 hour 7 minutes of routing; T18-r2: 38 minutes and 59 minutes), because with the untouched nets' wires kept the
  router stopped on pins without access point (DRT-1231) of nets that the round did not
  change (runs/fourth_pass.rst).
- The global router closes every layer of a block's obstruction and most of the layer above
  it, so the slice's M6 obstruction closed M7 over every slice and F18's port nets ran down
  the 3.84 um channels on M3 (worst port slew 301 ps of 320). The top now reads the slice's
  abstract with its obstruction up to M5, closes M6 over the slices itself, and puts two of
  the three north pin groups over slices 5 and 6. Of the 11 pins over the slew limit on T14-r2, two
  are result-link ports on the north edge (res_data[27] at 374 ps, res_data[39] at 342 ps),
  and the worst are cfg_rdata[28] and three scan_out ports on the south edge; port skew
  (63.9 ps against 49) and clock slew (one pin) miss too (runs/ninth_pass.rst,
  runs/eleventh_pass.rst).
- The tree builder gives the top's ungated registers, spread along the whole spine, a tree
  whose far branch to the token and credit registers of slices 3 and 7 is 137 ps later than
  its near end (T15b, tree stage). That spread sets the clock skew through the hierarchy
  and, since the gate balance moved that tree to the gates' mean, the insertion past 595 ps;
  two trials of the tree builder's own settings did not narrow it (runs/twelfth_pass.rst).
- Both levels are well above their cell estimates (runs/rtl_size.rst).
- Mutants that no port shows, in the last draws (signoff 1.6d, default seed, RTL of commit
  bd68929 with the bench of commit 4bcec46). At the top, 26 of 30 are caught (17 of 20 in
  control logic); at the slice, 27 of 30 (20 of 20).
  - A reset bit of a record bus register (top 1): the slice's queue loads it only after a
    send, so the reset value is never read.
  - The token credit count (top 20): it delays a token by at most a cycle, which the
    interface leaves to internal timing.
  - The divider's sticky remainder bit (top 28): a quotient of two 24-bit significands is
    never exactly halfway between two FP32 values.
  - The sign of a square root of zero (top 32): the sphere's q and the body's rt take the
    magnitude only (copysign), and the caps' roots compare -0 and +0 as equal, so the sign
    reaches a candidate only as a distance of zero, which is never a hit.
  - Token buffer and token queue entries written by every token, and a hold-path bit of the
    queue's output (top 94 and 108, slice 5): a lane sends at most one token every six
    cycles, so no entry is overwritten while it waits.
  - The slice's clock-gating enable stuck open (top 96, slice 11): it changes only power.
  - The divider taking an infinite dividend as NaN (slice 8): no quotient of either program
    with an infinite dividend and a finite divisor reaches a candidate (al takes its finite
    form, and y_q and y_c infinite or NaN leave u outside its bounds either way). The
    divider's own unit test catches it, but the mutants check counts only the bench.

  These reasons are read from the RTL, not proved, except that, on the lane of commit 3a39b56, a search of the
  model over 2.4 million random tests found no output changed by the divider mutant; it has
  not been repeated on the present lane. Only the token occupancy was measured, on an earlier
  bench, with a probe that is not part of the repository: at most one token waited in any
  queue or buffer in the twelve runs. The bench's hand-computed swept cases sit
  in slices 4 to 6, so the slice-level mutants, drawn in slice 0, see them only through the
  random and family cases.
- A change between the sphere and swept programs waits for the lane to drain, so mixed
  leaves run below peak.

`make ci` took 45 minutes at commit 7c54031 on this machine's predecessor, with 14 of its 15
cores taken by two routing runs. Since then the unit tests, both levels' sign-off checks and the
slice flow run side by side (`make ci`, -j4), and CI's own run at the landing of commit 955e1f4
took 1,039 s (17.3 minutes) from an empty checkout, against an aim of 20 minutes. `make ci`
from an empty clone at commit 6067b3a took 23.7 minutes with a repair round routing on 8 threads
beside it. It has not been timed on an idle machine here.
