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

The design is **not signed off**. This revision is the trial netlist: full-size RTL, a
self-checking testbench that passes against the reference model, and both levels placed at
980 ps. Routing, GDS and the full sign-off run come next.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core period (base revision) | 980 ps | placed, see runs/runs.rst | runs/runs.rst |
| clk_core period (after ECO) | 940 ps | not started | |
| Lane throughput, workload run | at least 90% of 8000 x MULS / 12 = 1333 tests per kcycle | 1333 (100%) | `signoff run --only bench`, this commit |
| Four rays round robin | reported, no goal | 1153.5 tests per kcycle (86.5%) | same run |
| Slice size | about 26,000 cells with two SRAMs | about 44,000 (yosys, MULS = 2) | runs/rtl_size.rst |
| Top size | about 16,000 cells | 29,990 (yosys, slices as black boxes) | runs/rtl_size.rst |
| SLVT share | at most 32% | not measured yet | |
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
| `make signoff` | the full rebuild and sign-off (not built yet: routing and GDS are the next stage) |

Build results go to `build/`, which may be a link to a cache folder. The documents are in
`doc/`: the interface specification (`doc/interface.rst`), the implementation plan
(`doc/plan.rst`) and the design-review table (`doc/design_review.rst`). Runs that decided
something are recorded in `runs/`.

## Open items

What is not met stands in `signoff/pending` and `tb/pending`. The main ones are listed in
runs/runs.rst with their figures.
