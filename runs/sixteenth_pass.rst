===================================================================
Sixteenth pass: the top's second and third repair rounds
===================================================================

The fifteenth pass ended with T18-r1, the top's first repair round after
routing, at -23.0 ps of setup and -13.0 ps of hold at sign-off, and with its
second round started again after FLW-0936. That rerun did not reach its end
and left no result. This pass reads T18-r1 whole, finds the causes of its
misses, and runs two further rounds with the fixes, the second written as repair_2
and the third as final. Runs are named as in runs.rst.

T18-r1, the full sign-off run
=============================

``signoff run signoff/arbutus_rsu.toml -D variant=repair_1 -j 6`` (no
--record) took 54 minutes 17 seconds; DRC alone took 3,253 s (on 429 of the
die's 2,145 windows) and mutants 2,014 s, side by side::

    SIGNOFF FAIL arbutus_rsu (not signed off): 25 passed; failed: macros, clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Every check of the layout and the decks passed (placement, grid, routing,
power, ir, drc, lvs), and so did equiv, gatesim, bench, coverage, crossings
and the constraint checks. The misses were:

- macros: ``lef/rsu_slice: 1 differences from the LEF that the layout was
  made with: the obstructions on M6``. The top is laid out with the slice's
  routing abstract, whose obstruction ends at M5, and closes M6 over the
  slices with obstructions of its own; the configuration named the full
  abstract. signoff/arbutus_rsu.toml now names the routing abstract, and
  ``--only macros`` on T18-r1 then passed (7 of 7).
- clocks: slew 76.6 ps at TT (limit 60) on
  u_tokens/g_slice[6].read_ptr[0], a register 39.9 um from its leaf buffer,
  just inside the 40 um reach at which the clock tuning moves strays.
- slack: setup -23.0 ps on 46 endpoints, hold -13.0 ps at FF on 14.
- electrical: 21 pins over 320 ps at SS.
- record: figures recorded from an earlier top (cell area, power, setup
  slack, synthesized cells); a run with --record writes them again.

Causes read on T18-r1
=====================

Setup. Every failing path but one ran from the core reset synchronizer
(u_reset/u_core_sync/rst_sync_n) through its inverter and a chain of seven
placement buffers, each driving the next and 20 to 95 registers besides:
place17636 (286.5, 142.8) back west of the synchronizer, then east along the
spine to place17601 (471.2, 181.7), 0.85 ns in all, to the token entries of
slice 6. The repair resizes and rebuffers one net at a time and kept the
chain. The synchronizer's own leaf hangs behind the five delay buffers that
balance the ungated registers against the gated ones, 61 ps after the
entries' leaves; the clock could move it only about 21 ps earlier (midway
arrival 428.9 ps against the top's earliest register at 407.4 ps) without
widening the spread of the clock over the registers, which the
specification's skew limit bounds (93.0 ps of 100 on T18). The one other
path ran from u_retire/finished[2] to a clock gate's enable (-20.9 ps).

Hold. job_data[212] to u_intake/ray_data[212] (-13.0 ps at FF): the
first round's clock tuning had moved this register to another leaf, and the
round timed that leaf with its start extraction, whose wire did not reach
the register.

Slew. The centre's port nets (cfg_rdata, scan_out, job_ready, res_valid,
job_data) run about 140 um on M3 along the edge of slice 5 or 6, just inside
the slice's box, beside the rows of the 3.8 um channel between the two; the
port repeaters looked for a run outside the slices and found none. Four
job link inputs (input425, input427, input431, input432, up to 420.0 ps)
were driven by the first round's hold buffers, which the round put in after
its last slew repair.

The second round, T18-r2
========================

The round (variant repair_2, 8 threads) started from T18-r1 with sign-off's
extraction of it (build/signoff/arbutus_rsu_repair_1) and these changes,
each tried first on T18-r1 in a scratch session of its own:

- An express trunk for each long buffer chain on a failing path
  (flow/scripts/express_chains.tcl, ECO_EXPRESS): a trunk buffer
  (BUFx12f) at every second buffer of the chain, fed by the trunk buffer
  before it, with that chain buffer and the next hung on it. It found the
  reset's chain and gave it three trunk buffers; on T18-r1, with the changed
  nets unwired, the reset's worst path went from -23.0 ps to +39.2 ps.
- The clock tuning renames every clock net whose pins it changes, so that
  sign-off's extraction, read again after the global route, leaves them to
  the global route's estimate. A register whose launched paths miss setup
  is hung further up its branch of the tree where that stays within the
  clock's spread (none qualified on T18-r1). Strays are moved from 39 um
  (CLOCK_STRAY_UM): read_ptr[0] and ray_data[220].
- Port nets whose far end passes 280 ps are split at the nearest row point
  within 8 um across their longest run (PORT_REPEATER_REACH), which takes
  the centre channel's rows beside the slice edges: 17 nets. An output that
  still cannot be split gets a BUFx12f driver (PORT_DRIVER): 2.
- The slews are repaired again after the hold repair, and then hold again.
- Hold aims 10 ps above zero (ECO_HOLD_MARGIN).

Its log (build/flow/logs/asap7/arbutus_rsu/repair_2/5_4_eco.log)::

    start: 6_final.odb, setup -22.99 ps (TNS -449.24), hold -13.24 ps
    express: 1 chains given 3 trunk buffers
    clock tune: 0 registers advanced, 2 strays moved, 0 of 520 leaves delayed with 0 buffers of about 23.7 ps, 0 buffers at slice pins
    port repeaters: 17 port nets split by BUFx4f_ASAP7_75t_L, 2 output drivers resized to BUFx12f_ASAP7_75t_L
    parasitics: changed nets from the global route, the others from sign-off's extraction, setup -20.88 ps (TNS -20.88), hold -12.82 ps
    after repair (changed nets estimated): setup 10.37 ps (TNS 0.00), hold 10.01 ps
    changes: 267 added, 0 removed, 16 resized, 188 moved, 471 of 44497 instances (1.06%), largest move 1.08 um
    routing: 1021 nets changed, every net routed again from its guides

The repair took 38 minutes and detailed routing 58 minutes 45 seconds, ending
with no violation (22,027, 4,123, 3,485, 148, 3, 1, 1 and 0 after its eight
iterations). Sign-off's timing, slew and clock checks (``--only
parasitics,slack,electrical,clocks``, build/signoff/t18r2_check)::

    setup/func/SS: +0.001199 ns, met
    fail hold/func/FF: -0.014645 ns (at least 0), job_data[213] to u_intake/ray_data[213]$_SDFFE_PN0P_/D; 29 of 14108 endpoints miss, by 0.108 ns in all
    fail hold/func/TT: -0.007348 ns (at least 0), job_data[213] to u_intake/ray_data[213]$_SDFFE_PN0P_/D; 2 of 14108 endpoints miss, by 0.007993 ns in all
    fail slew/func/SS: 36 pins over; worst input424/A 0.4632 ns (at most 0.32), cfg_rdata[30] 0.4494 ns (at most 0.32)
    fail slew/func/TT: 72.377 ps (at most 60), u_intake/ray_data[213]$_SDFFE_PN0P_/CLK; 1 of 4994 pins over

Setup is met: the reset's paths no longer bind. The misses read on its
extraction:

- ray_data[213] sits 28.4 um from its leaf buffer, whose other far registers
  the first two rounds had moved to a nearer leaf; its clock pin saw 78.0 ps
  of slew at SS and 72.4 ps at TT, and its capture was late enough to miss
  hold from job_data[213].
- The other hold misses (-10.3 ps and less) are on paths inside the top
  (hit_a_select to the output key, list_key to list_key, the status
  counters to the output key). The 108 cells of the five paths that
  sign-off reports, clock paths included, have the same master and place in
  T18-r1 and T18-r2, so their change is in the wires, every net having been
  routed again.
- input424/A and input429/A are driven by this round's hold buffers
  (hold24060, hold24056, BUFx2), which the hold repair put at the port
  repeaters in the centre channel, 129 um from their loads. A group of
  about twenty u_list pins (up to 361 ps) hang on one placement buffer
  driving 25 loads. The other ports over the limit are nets that stood just
  under 280 ps at the round's start (cfg_rdata[30], scan_out[0],
  res_data[52], scan_in[0], job_data[123], cfg_rdata[22]).

The third round, T18-r3
=======================

The third round started from T18-r2 with sign-off's extraction of it
(build/signoff/t18r2_check, linked as build/signoff/arbutus_rsu_repair_2) and
the second round's settings, and:

- moves a register whose clock pin sees more than 55 ps of slew at SS to a
  nearer leaf of its own gated clock (CLOCK_STRAY_SLEW): ray_data[213],
  28.4 um and 78.0 ps, moved to a leaf 11.0 um away;
- aims 15 ps above zero for hold.

Two runs of it went side by side from 05:33. The one that kept the wires of
the 1,039 clock nets whose pins the round left as they were
(ECO_KEEP_CLOCK_WIRES, 8 threads) legalized three times more slowly in its
hold repair (11 legalizations in 1 hour 40 minutes, against 34 in about an
hour) and was stopped before routing; it has no result, and the option
stays in flow/scripts/eco_round.tcl untried to the end. The other (7
threads, every net routed again) is T18-r3. Its log::

    start: 6_final.odb, setup 1.20 ps (TNS 0.00), hold -15.67 ps
    express: 0 chains given 0 trunk buffers
    clock tune: 0 registers advanced, 1 strays moved, 0 of 520 leaves delayed with 0 buffers of about 23.6 ps, 0 buffers at slice pins
    port repeaters: 7 port nets split by BUFx4f_ASAP7_75t_L, 2 output drivers resized to BUFx12f_ASAP7_75t_L
    after repair (changed nets estimated): setup 21.47 ps (TNS 0.00), hold 15.00 ps
    changes: 489 added, 0 removed, 14 resized, 162 moved, 665 of 44764 instances (1.49%), largest move 1.03 um
    routing: 1365 nets changed, every net routed again from its guides

The repair took about an hour (most of it in the hold repair, 414 endpoints
at the 15 ps margin, 175 hold buffers) and detailed routing about 1 hour 20
minutes on 7 threads beside the stopped run, ending with no violation.
Sign-off's timing, slew and clock checks (``-D variant=final_b``,
build/signoff/t18r3b_check; the variant was then renamed final)::

    fail setup/func/SS: -0.016951 ns (at least 0), u_retire/finished[2]$_SDFFE_PN0P_/QN to u_output/key[263]$_SDFFE_PN0P_/D; 22 of 14108 endpoints miss, by 0.1442 ns in all
    fail hold/func/FF: -0.022938 ns (at least 0), job_data[223] to u_intake/ray_data[223]$_SDFFE_PN0P_/D; 13 of 14108 endpoints miss, by 0.1267 ns in all
    fail hold/func/TT: -0.011573 ns (at least 0), job_data[223] to u_intake/ray_data[223]$_SDFFE_PN0P_/D; 4 of 14108 endpoints miss, by 0.03163 ns in all
    fail hold/func/SS: -0.001514 ns (at least 0), u_output/beat[2]$_SDFFE_PP0P_/QN to u_intake/ray_data[217]$_SDFFE_PN0P_/SI; 1 of 14108 endpoints miss
    fail slew/func/SS: 4 pins over; worst wire18551/A 0.3622 ns (at most 0.32), place15299/A 0.3416 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.052936 ns (at most 0.049), u_intake/ray_data[213]$_SDFFE_PN0P_/CLK at 0.5002, mean 0.4473; 12 of 683 port registers over

Clock slew now passes (43.6 ps at TT), and the slew misses fell from 36 pins
to 4 (spine nets, none on a port). The round moved setup by 38.4 ps and hold
by 37.9 ps from its estimates (+21.47 ps and +15.00 ps).

- Setup: every failing path starts at u_retire/finished[2] and ends at the
  result link's key and data registers, the same start as T18-r1's one
  non-reset miss (-20.9 ps); it was met in T18-r2.
- Hold and port skew have one cause. ray_data[212], [215], [220] and [213]
  were moved to the same leaf, clknet_leaf_11 of the job gate, by the
  clock tuning of rounds one, two and three, each time as the nearest leaf.
  That leaf now arrives 52.9 ps after the mean (port window 49 ps), and the
  job link's inputs into ray_data[213] to [223] miss hold. The stray rule
  looks at distance and slew only, not at the load and arrival of the leaf
  that takes the register.

Reading
=======

Three rounds after routing, each on sign-off's extraction of the one
before, have come out 9 to 43 ps below their estimates in the top's worst
setup and hold (T18-r1: +20.2 and +5.0 ps estimated, -23.0
and -13.0 ps at sign-off; T18-r2: +10.4 and +10.0, +1.2 and -14.6; T18-r3:
+21.5 and +15.0, -17.0 and -22.9). The cause shown on T18-r2 is the full
detailed route of each round: the five worst hold paths kept every cell.
The rounds did remove what had a cause of its own (the reset chain, the
port nets along the centre channel, the stray clock pins), but a round that
routes every net again cannot converge below that noise. What is open:

- a round that keeps the wires of the nets it does not change, at least
  the clock nets' (ECO_KEEP_CLOCK_WIRES was tried and stopped here before
  routing, in a hold repair three times slower), so that its estimate
  holds at sign-off;
- the stray rule of the clock tuning, which should weigh the load and the
  arrival of the leaf that takes a register;
- u_retire/finished[2] to the result link's registers, which failed in two
  of the three rounds.

T18-r3 is the variant final; T18-r2 (repair_2) stays beside it, with setup
met. Neither is signed off.

Whole-design checks on T18-r3
=============================

Flat timing and the clock through the hierarchy (``python3
scripts/flat_timing.py --top-signoff build/signoff/t18r3b_check
--slice-signoff build/signoff/rsu_slice --out build/flat/t18r3``), slow
corner unless named::

    FAIL func slow: setup WNS -16.95 ps, TNS -144.22 ps (top -16.95, crossing 10.25, slice 8.88)
    FAIL func slow: hold WNS -1.51 ps, TNS -1.51 ps (top -1.51, slice 36.13)
    FAIL func fast: hold WNS -22.94 ps, TNS -126.71 ps (top -22.94, slice 9.53)
    pass clock slow: insertion 380.5 to 534.0 ps over 79178 clk_core pins, port driver 52.9 ps (target 595)
    FAIL clock slow: skew 122.2 ps over every clk_core pin, 31.3 ps of common pessimism removed (target 100)
    pass clock slow: nominal skew 49.0 ps between registers on a path, worst hold path into 160069 registers (target 60 without the derate)
    FAIL clock slow: slice0 nominal 151.2 ps to its pin (target 230), 252.4 ps inside (target 285), skew inside 52.1 ps (target 35); derated pin 211.7, sinks 381.8 to 476.7 ps

The specification's skew through the hierarchy, met on T18 before any
repair round (93.0 ps), now misses: the latest pin (534.0 ps, against
509.7 ps on T18) is under the job gate, on the leaf that took the strays of
three rounds. The plan's share of nominal skew between registers on a path
now passes (49.0 ps against 60; 67.1 ps on T18).

Scan shift (``scripts/scan_shift.py --level arbutus_rsu`` on T18-r3's and
R16's netlists): PASS through all nine chains in 187 s. SLVT share
(``scripts/vt_share.py``, T18-r3 with R16): 25.1% of the whole design,
limit 32%. Idle power was not run again on T18-r3 (T18: 9.4%).
