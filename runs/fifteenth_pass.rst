=================================================================
Fifteenth pass: T18 routed, and the slice's 940 ps rounds on R16
=================================================================

T18, the top with the spine distribution on R16's views, was in detailed
routing when the fourteenth pass ended. The run was lost with the session,
and its detailed route was run again from its saved global route. This pass
reads it on extracted wires, starts the top's repair rounds after routing on
it, and runs the slice's two ECO rounds at 940 ps on R16. Runs are named as
in runs.rst.

T18 routed
==========

Detailed routing ran from T18's 5_1_grt.odb (``make top-finish``, 8
threads) in 1 hour 39 minutes, with 21,712, 4,025, 3,404, 143, 3 and 0
violations after its six iterations. Sign-off's timing, slew and clock checks
on it (``signoff run signoff/arbutus_rsu.toml -D variant=base --only
parasitics,slack,electrical,clocks``)::

    fail setup/func/SS: -0.014918 ns (at least 0), u_reset/u_core_sync/rst_sync_n$_DFF_PN0_/QN to u_tokens/g_slice[7].g_entry[3].stored[25]$_SDFFE_PN0P_/D; 77 of 14108 endpoints miss, by 0.4989 ns in all
    fail hold/func/FF: -0.005704 ns (at least 0), job_data[48] to u_intake/ray_data[48]$_SDFFE_PN0P_/D; 26 of 14108 endpoints miss, by 0.06931 ns in all
    fail slew/func/SS: 50 pins over; worst g_slice[7].u_slice/fill_data[71] 0.5407 ns (at most 0.32), g_slice[3].u_slice/fill_data[71] 0.5327 ns (at most 0.32)
    pass port_skew/func/SS/clk_core: 0.026974 ns (at most 0.049), u_output/beat[2]$_SDFFE_PP0P_/CLK at 0.4762, mean 0.4492; 0 of 683 port registers over
    pass slew/func/TT: 49.808 ps (at most 60), u_list/ins_a_before[6]$_SDFF_PN0_/CLK; 0 of 4994 pins over

Flat timing and the clock through the hierarchy (``python3
scripts/flat_timing.py --top-signoff build/signoff/t18_check --slice-signoff
build/signoff/rsu_slice --out build/flat/t18``), slow corner::

    FAIL func slow: setup WNS -14.92 ps, TNS -501.84 ps (top -14.92, crossing -8.76, slice 8.88)
    pass func slow: hold WNS 7.94 ps, TNS 0.00 ps (top 7.94, slice 36.13)
    pass clock slow: insertion 381.8 to 509.7 ps over 79178 clk_core pins, port driver 53.6 ps (target 595)
    pass clock slow: skew 93.0 ps over every clk_core pin, 34.8 ps of common pessimism removed (target 100)
    FAIL clock slow: nominal skew 67.1 ps between registers on a path, worst hold path into 160020 registers (target 60 without the derate)
    FAIL clock slow: slice0 nominal 153.5 ps to its pin (target 230), 252.4 ps inside (target 285), skew inside 52.2 ps (target 35); derated pin 214.8, sinks 384.4 to 479.8 ps

.. list-table::
   :header-rows: 1

   * - Sign-off before any repair round
     - T17
     - T18
   * - Setup at SS
     - -36.8 ps, 44 endpoints
     - -14.9 ps, 77 endpoints
   * - Hold at FF
     - -59.2 ps, 279 endpoints
     - -5.7 ps, 26 endpoints
   * - Slew pins over 320 ps at SS
     - 48, worst 631.5 ps
     - 50, worst 540.7 ps
   * - Port register skew at SS
     - 60.8 ps (limit 49)
     - 27.0 ps
   * - Clock slew at TT
     - 196.6 ps on 4 pins (limit 60)
     - 49.8 ps
   * - Skew through the hierarchy at SS
     - 215.9 ps (limit 100)
     - 93.0 ps
   * - Insertion through the hierarchy at SS
     - 382.3 to 631.3 ps (limit 595)
     - 381.8 to 509.7 ps

The spine distribution meets the specification's skew and insertion
through the hierarchy at every corner (FF: 79.9 ps, up to 347.1 ps), and
sign-off's port skew and clock slew now pass. The plan's shares of the
skew do not: the slices' own skew reads 52.2 to 52.6 ps at SS against the
plan's 35 ps (39.6 to 39.9 ps at TT, 32.9 to 33.2 ps at FF), and the
nominal skew between registers on a hold path 67.1 ps at SS against 60 ps.
The slice's share was set from the tree stage and has not been met by a
routed slice at SS; the top's share is well inside its part.

The worst setup paths run from the core reset synchronizer to the token
entries of slice 7 at the spine's east end. The hold misses are job link
inputs into the ray register, where the port's input delay leaves the
least room at FF. The slew misses are fill bus nets to the east slices (3
and 7), the job_ready and cfg_rdata port nets, and placement buffers on
the spine.

On T18's netlist the whole design's idle standard-cell power is 9.4% of
full load (``scripts/idle_power.py`` with the top's routed netlist over the
RTL slices, and the slices' over the RTL top). The top alone idles at
3.176 mW of 6.225 mW (51%), since its clock distribution, with the gate
balance's 276 delay buffers, runs free. Scan shift passes through all nine
chains of the top's netlist with R16's, and SLVT cells are 25.1% of the
whole design (21.4% of the top's own cells).

The top's first repair round (T18-r1)
=====================================

``make repair-top`` started on T18 right after these checks, on 8 threads.
Its first round (variant repair_1, with clock tuning) reported::

    start: 6_final.odb, setup -14.92 ps (TNS -498.94), hold -6.60 ps
    clock tune: 5 strays moved, 15 of 520 leaves delayed with 15 buffers of about 23.7 ps, 0 buffers at slice pins
    parasitics: changed nets from the global route, the others from sign-off's extraction, setup -13.64 ps (TNS -270.25), hold -6.60 ps
    after repair (changed nets estimated): setup 20.15 ps (TNS 0.00), hold 5.02 ps
    changes: 213 added, 1 removed, 17 resized, 0 moved, 231 of 44285 instances (0.52%), largest move 0.65 um

The repair took 1 hour 14 minutes, most of it in the hold repair, which
ran a detailed placement after each of its passes. Every net was then routed
again in 1 hour 7 minutes (22,406, 4,198, 3,304, 144, 3 and 0 violations).
Sign-off's checks on the round (``--out build/signoff/t18r1_check``)::

    fail setup/func/SS: -0.022995 ns (at least 0), u_reset/u_core_sync/rst_sync_n$_DFF_PN0_/QN to u_tokens/g_slice[6].g_entry[2].stored[34]$_SDFFE_PN0P_/D; 46 of 14108 endpoints miss, by 0.4492 ns in all
    fail hold/func/FF: -0.012993 ns (at least 0), job_data[212] to u_intake/ray_data[212]$_SDFFE_PN0P_/D; 14 of 14108 endpoints miss, by 0.04522 ns in all
    fail slew/func/SS: 21 pins over; worst job_ready 0.4658 ns (at most 0.32), cfg_rdata[28] 0.4408 ns (at most 0.32)
    fail slew/func/TT: 76.559 ps (at most 60), u_tokens/g_slice[6].read_ptr[0]$_SDFF_PN0_/CLK; 1 of 4994 pins over

The round's estimate of +20.15 ps came out at -23.0 ps, and its hold at
+5.02 ps at -13.0 ps, because routing every net again moves the paths that
the repair did not touch. The fill bus misses are gone; the slew misses left
are port nets (job_ready, cfg_rdata, scan_out[8]), which the third round's
port repeaters are for. One of the five registers that the clock tuning
moved to a nearer leaf of its own gate now sees 76.6 ps of clock slew at TT.

The worst setup paths are the core reset synchronizer's output to the token
entries of slices 6 and 7. The synchronous reset reaches them through a
chain of seven placement buffers, each driving 20 to 95 loads and the next
buffer (0.85 ns from the synchronizer to the entry), and the synchronizer's
own clock comes 61 ps after the entries' (0.456 ns against 0.395 ns at SS),
because the gate balance puts five delay buffers ahead of the ungated leaf
that it sits on. The second round started from -22.99 ps and -13.24 ps
and was running when this pass landed.

E6: the slice's ECO rounds at 940 ps on R16
===========================================

``make eco-slice`` ran the slice's two rounds from R16 (variant final) with
the 940 ps constraints, on 7 threads beside T18::

    eco940_1  start: 6_final.odb, setup -31.12 ps (TNS -102.37), hold 10.40 ps
    eco940_1  after repair (changed nets estimated): setup 5.17 ps (TNS 0.00), hold 10.40 ps
    eco940_1  changes: 78 added, 0 removed, 76 resized, 0 moved, 154 of 62485 instances (0.25%), largest move 0.92 um
    eco940    start: 6_final.odb, setup 2.22 ps (TNS 0.00), hold 7.17 ps
    eco940    after repair (changed nets estimated): setup 17.50 ps (TNS 0.00), hold 7.17 ps
    eco940    changes: 30 added, 0 removed, 85 resized, 0 moved, 115 of 62563 instances (0.18%), largest move 1.30 um

The first round's detailed route took 2 hours 19 minutes (20,037 violations
after the first iteration, 0 after the seventh), the second's 1 hour 44
minutes. The full sign-off run at 940 ps (``signoff run
signoff/rsu_slice_eco940.toml --record``)::

    SIGNOFF PASS rsu_slice_eco940: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Slice
     - R16 at 980 ps
     - E6 at 940 ps
   * - Setup at SS, hold at FF
     - +8.9 ps, +10.4 ps
     - +16.0 ps, +6.5 ps
   * - Worst slew at SS
     - 277.7 ps
     - 252.1 ps
   * - Clock slew at TT, port register skew at SS
     - 27.6 ps, 12.3 ps
     - 26.8 ps, 11.7 ps
   * - Static IR drop (VSS)
     - 0.43%
     - 0.45%
   * - Power (sign-off, workload)
     - 37.92 mW
     - 39.17 mW
   * - Changes against the frozen netlist
     -
     - 108 added, 144 resized, 29 moved, no flop, gate, port or pin changed

SLVT cells are 25.6% of the revised slice (``scripts/vt_share.py``), and
the eight revised slices under the RTL top idle at 8.5% of their full load
(``scripts/idle_power.py --top rtl``, as R16). The
revised slice's views at 940 ps were written (``make eco-views-slice``). The
top's 940 ps rounds wait for a top that closes at 980 ps.
