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

*The top level after detailed routing (run T4 in runs/runs.rst): eight slices in two rows
around the spine, the job and result links on M7 over the middle north slices, the clock and
register port up the middle channel from the south edge.*

The design is **not signed off**. The slice has been taken to GDS four times; its last full
`signoff` run (S9) passes 24 checks, among them setup, hold, port-register skew, DRC, LVS,
gate-level simulation, the RTL check and mutants. It fails on the supply connection of one
scan buffer, which also stops the IR check, and 27 pins are up to 2% over the slew limit; the
flow has fixes for both, and the slice rebuild S10 carries them (`signoff/pending`). The top
has been routed to GDS once (T4, no violations from the router). Its sign-off misses are
listed, and the flow now keeps its port nets on M7 over the slices and stitches its scan
chains so that the slices' inputs match the RTL; run T6 carries these changes.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slice | 980 ps, slack at least 0 | +5.6 ps, sign-off, routed | S9 in runs/runs.rst |
| clk_core hold, slice | slack at least 0 at the fast corner | +1.9 ps, sign-off, routed | S9 |
| clk_core setup, top | 980 ps, slack at least 0 | -70.0 ps at sign-off, routed, no repair after routing; +0.05 ps after global routing (T5, estimated) | T4 |
| clk_core period (after ECO) | 940 ps | not started | |
| Lane throughput, workload run | at least 90% of 8000 x MULS / 12 = 1333 tests per kcycle | 1333 (100%) | `signoff run --only bench`, commit 4bb1ce1 |
| Four rays round robin | reported, no goal | 1153.5 tests per kcycle (86.5%) | same run |
| Mutants, top | 26 of 30, 14 of 20 in control logic | 26 of 30, 15 of 20 | same commit |
| Mutants, slice | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | same commit |
| Coverage, top bench | 90% of lines and branches | 99.5% lines, 99.2% branches | same commit |
| Slice size | about 26,000 cells with two SRAMs | 54,300 (synthesis, MULS = 2) | S8, runs/rtl_size.rst |
| Top size | about 16,000 cells | 29,990 (yosys, slices as black boxes) | runs/rtl_size.rst |
| Slice DRC, LVS | no class of error beyond a stock block's | both pass | S9 |
| Slice static IR drop | 2% of the 3% | passed on S8; S9's check stopped on a buffer without supplies | S8, S9 |
| Clock skew and insertion | 100 ps, 595 ps through the hierarchy | skew 175 ps, insertion 466 to 640 ps at SS, estimates | T5 with S8, `scripts/flat_timing.py --checks clock` |
| Slice port-register skew | 5% of the period | 23.7 ps at SS (49 allowed) | S9 |
| SLVT share | at most 32% | 23.5% of the whole routed design (slice S9, top T4) | `scripts/vt_share.py` |
| Partition utilization | 52% at the start | slice 47.9% routed, spine 21.4% of its free rows | `scripts/utilization.py` on S9 and T4 |
| Idle standard-cell power | at most 15% of full load | 3.3% (slice final netlist, top placed, TT, zero-delay activity) | `scripts/idle_power.py` on S5 and T2 |
| Scan shift, every chain | flush and pattern out of every scan_out | slice 8,149 flops pass on the routed netlist; top 9 chains pass on its clock-tree database | `make scan-shift`, runs/first_pass.rst |

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout, ImageMagick (`convert`, for the
pictures), Python 3 with numpy and pytest, and the machine's sign-off command `signoff`. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model and unit tests, `signoff run --only lock,design,bench,mutants` at both levels, the slice flow through global placement with its checks, and `signoff run --early` at both levels |
| `make place-slice` | slice synthesis, floorplan and global placement, then the placement and floorplan checks |
| `make place-top` | the slice's views, then the top through placement |
| `make signoff` | both levels to GDS, the slice's views between them, then `signoff run` at each level and the project's own checks; every check runs, and the target fails if one did |
| `make scan-shift`, `make four-state` | the scan shift simulation of every chain on the final netlists, and the four-state simulation of the control outputs after reset |
| `make pictures` | the layout pictures in runs/img |

Build results go to `build/`, which may be a link to a cache folder. A flow stage is redone
when the content of its inputs changes: unchanged files keep the dates they had when first
checked out (`scripts/keep_dates.py`). The documents are in `doc/`: the interface
specification (`doc/interface.rst`), the implementation plan (`doc/plan.rst`) and the
design-review table (`doc/design_review.rst`). Runs that decided something are recorded in
`runs/`.

## Open items

What is not met stands in `signoff/pending`. Beyond those rows, these are known and open:

- The flow has no timing repair after detailed routing. A first try re-routed the whole
  slice instead of the changed nets and was stopped (runs/third_pass.rst).
- Behind the top's clock gate u_dispatch/g_bus[7] the clock pins reached 253 ps of slew at TT
  on T4, against 60 ps. The gate's output net carries buffers from the placement repair
  (wire19900, wire19901), not clock buffers.
- The top's own registers spread over about 140 ps on T5's global route: the clock gates
  agree within 24 ps, the ungated registers do not (runs/second_pass.rst).
- The idle-power script has not run on a routed top.
- Both levels are well above their cell estimates (runs/rtl_size.rst).
- The top's mutant check passes at exactly its bar (26 of 30); the four survivors change no
  port. Of the slice's draw, three survive: a token-queue bit in a hold path that the top
  never samples, the slice's clock-gating enable, which changes only power, and the square
  root's sign register, whose sign of a zero root never reaches a result.
- A change between the sphere and swept programs waits for the lane to drain, so mixed
  leaves run below peak.

`make ci` took 47 minutes on the CI machine at the last landing (commit d25ae2a), against an
aim of 20, most of it in the mutant runs and the slice's synthesis and placement.
