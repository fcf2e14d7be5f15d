# Arbutus-RSU

Arbutus-RSU is the sphere and swept-sphere intersection unit of a GPU ray-tracing core, in
ASAP7. A job from the traversal unit carries one FP32 ray and a leaf of up to 16 primitive
records. The top level, `arbutus_rsu`, broadcasts the ray to eight hardened `rsu_slice`
partitions, sends each record to the slice that holds it, and keeps a sorted list of the eight
nearest hits for each of four rays in flight. Each slice holds 512 records in two
`fakeram_256x128` banks and runs one lane with MULS FP32 multipliers (MULS = 2 in this build),
a square root and a divide. Finished lists leave on the result link, one entry per beat. A
register port on its own clock holds enables, status and counters.

![Placed top level](runs/img/arbutus_rsu_placed.png)

*The top level after detailed placement (run T1 in runs/runs.rst, RTL at MULS = 3): eight
slices in two rows around the spine, the spine's cells in dark blue.*

The design is **not signed off**. This revision is the trial netlist: full-size RTL, a
self-checking testbench that passes against the reference model, and both levels placed at
980 ps from RTL at MULS = 3. Slow-corner timing is not yet within 5% of the period at the top,
and routing, GDS and the full sign-off run are still to come.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup, slice after global placement | 980 ps, slack at least 0 | -79.5 ps (MULS = 2) | S4 in runs/runs.rst |
| clk_core setup, slice after its clock tree | 980 ps, slack at least 0 | -51.5 ps (MULS = 3) | S3 in runs/runs.rst |
| clk_core setup, top after placement | 980 ps, slack at least 0 | -337.9 ps, ideal clocks (MULS = 3) | T1 in runs/runs.rst |
| clk_core period (after ECO) | 940 ps | not started | |
| Lane throughput, workload run | at least 90% of 8000 x MULS / 12 = 1333 tests per kcycle | 1333 (100%) | `signoff run --only bench` at commit 736f974 |
| Four rays round robin | reported, no goal | 1153.5 tests per kcycle (86.5%) | same run |
| Slice size | about 26,000 cells with two SRAMs | 54,094 (ORFS synthesis, MULS = 2) | S4, runs/rtl_size.rst |
| Top size | about 16,000 cells | 29,990 (yosys, slices as black boxes) | runs/rtl_size.rst |
| SLVT share | at most 32% | 20.6% of the slice after its clock tree (MULS = 3) | S3 |
| Idle standard-cell power | at most 15% of full load | not measured yet | |
| Static IR drop | 2% slice, 1% top | not measured yet | |
| Clock skew and insertion | 100 ps, 595 ps through the hierarchy | not measured yet | |

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD, Python 3 with numpy and pytest, and the
machine's sign-off command `signoff`. Only a `signoff` verdict of SIGNOFF PASS counts as signed
off.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model and unit tests, `signoff run --only lock,design,bench,mutants` at both levels, the slice flow through global placement with its checks, and `signoff run --early` at both levels |
| `make place-slice` | slice synthesis, floorplan and global placement, then the placement and floorplan checks |
| `make place-top` | the slice's views, then the top through placement |
| `make signoff` | the full rebuild and sign-off (not built yet: it stops with a message, because routing and GDS are the next stage) |
| `make pictures` | the layout pictures in runs/img from the placed databases |

Build results go to `build/`, which may be a link to a cache folder. The documents are in
`doc/`: the interface specification (`doc/interface.rst`), the implementation plan
(`doc/plan.rst`) and the design-review table (`doc/design_review.rst`). Runs that decided
something are recorded in `runs/`.

## Open items

What is not met stands in `signoff/pending`. Beyond those rows, these are known and open:

- The bench catches 25 of 30 mutants drawn over all modules (83%, bar 85%).
- The slice misses 980 ps by 51.5 ps after its clock tree, mostly on the scan-enable and
  test-mode fan-out, and its clock skew is 312 ps against a 35 ps share.
- The top's placement estimate shows 36.6% of tiles overflowed; global routing has not run.
- Both levels are well above their cell estimates (runs/rtl_size.rst).
- A change between the sphere and swept programs waits for the lane to drain, so mixed
  leaves run below peak.
- Not built yet: routing, GDS, the slice's routed views, `make signoff`, the scan shift
  simulation, the four-state simulation, flat timing, the hierarchy clock measurement and the
  idle-power measurement.

`make ci` took 23 minutes on 15 cores from a fresh clone (commit 14112b9), most of it in the
mutant run of the top and the slice's synthesis and placement.
