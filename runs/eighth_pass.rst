=====================================
Eighth pass: port nets and port skew
=====================================

These runs read the three misses that F17 left at the top, added a third
repair round for them, and routed and signed off its result (F18).

F17's misses
============

All the figures below come from F17's sign-off extraction at SS, read in
OpenSTA with the sign-off constraints.

Slew on port nets. The 15 pins over the 320 ps limit are the far ends of port
nets on the north and south edges (res_data, scan_out, cfg_rdata) and one
input buffer (scan_in_8__buffer/A). Each net runs from a BUFx2 port buffer
in the spine to a pin about 140 um away, and its wire lies almost wholly on
M3 in the 3.84 um channel between two slices::

    net             M2      M3      M4      M5    (um)
    res_data[11]    1.4   137.8     6.1      -
    res_data[5]     3.0   140.5     2.9      -
    scan_out[6]     6.8   138.8     5.1      -
    job_ready       0.5     8.4     6.8      -

On M3 the wire alone takes 148 ps of delay on res_data[11], and the pin sees
471 ps of slew. A larger port buffer does not help enough, since the wire's
resistance dominates::

    res_data[11] driver   BUFx2   BUFx4f   BUFx8   BUFx12f   BUFx16f
    slew at the pin, ps     471      404     372       361       356

The repair after routing does not buffer these nets because its buffering
places the new buffer on the straight line to the pin, which crosses a slice
and has no row. The channels do have rows.

Port skew. Eleven port registers lie more than 49 ps before the mean arrival
of 506.3 ps (midway between early and late, SS). All are ungated registers on
four leaves of the core clock::

    leaf                          registers                            earliest, ps
    clknet_leaf_45_clk_core_regs  u_fill/ready, slice_fill_pre[2,3,5,7]   -63.9
    clknet_leaf_33_clk_core_regs  u_output/beat[0..2]                     -63.6
    clknet_leaf_2_clk_core_regs   u_dispatch/credit[1]                    -56.3
    clknet_leaf_32_clk_core_regs  u_output/busy, list_sent                -55.7

The latest port registers (u_output/res_data, word_gclk) lie 46.9 ps after the
mean, so the early ones can move about 90 ps before the window closes on the
late side.

The ready path. job_data[233] to u_intake/ready misses by 18.9 ps. The path
passes a hold buffer (hold25257, 48.5 ps) that a hold repair put on the port
net for the job register, and u_intake/ready captures at 463.7 ps
(early), 76 ps before the late mean arrival from which the input delay
counts::

    job_data[233] (in)                          899.6
    hold25257/Y (BUFx2)          48.5           948.0
    u_intake/wire25145/Y (BUFx3) 32.6          1010.8
    u_intake/_1603_/B (wire)     64.6          1075.4
    ... tag compare, five levels               1282.4
    u_intake/ready/D                           1395.4
    data required time                         1376.5
    slack                                       -18.9

Third repair round (F18)
========================

The third round starts from F17 (now the variant repair_2) with sign-off's
extraction of it. Two changes were made to the round's scripts:

* Clock tuning (flow/scripts/clock_tune.tcl) reads each register's arrival as
  sign-off does, midway between early and late at the slow corner, and also
  delays a leaf whose earliest port register lies more than 44.1 ps (4.5% of
  the period) before the mean, as long as its latest port register stays
  inside the window. Its hold guard now covers scan inputs as well as D pins,
  after F16's hold misses on scan inputs.
* Port nets whose far end sees more than 280 ps of slew get a BUFx4f repeater
  in the middle of their longest straight wire, which lies in the channel
  (flow/scripts/port_repeaters.tcl).

make repair-top now runs three rounds (repair_1, repair_2, final). The third
round's log::

    start: 6_final.odb, setup -20.29 ps (TNS -20.29), hold 3.36 ps
    Clock tune: 741 port registers, mean arrival 506.3 ps, window 44.1 ps, stage 23.7 ps (25.2 ps late)
    Clock tune: clknet_leaf_28_clk_core_regs by 1 of 1 stages, setup -20.3 ps into its registers, 203.0 ps out, hold 12.1 ps
    Clock tune: 0 strays moved, 5 of 499 leaves delayed with 5 buffers of about 25.2 ps
    Port repeater: 23 port nets split by BUFx4f_ASAP7_75t_L
    after repair (changed nets estimated): setup 20.92 ps (TNS 0.00), hold 5.24 ps
    changes: 48 added, 0 removed, 6 resized, 2 moved, 56 of 47229 instances (0.12%), largest move 0.27 um

The tuning delayed the ready register's leaf for setup and the four leaves of
early port registers above for port skew. Before the run, the same decisions
were tried on F17's database without routing: the ready path then read
-0.2 ps before repair and the worst hold -2.3 ps on scan inputs.

F18 routed in 1 h 5 min of detailed routing (12 threads, alone) with no
violation, and became the variant final; F17 is now the variant repair_2.
Sign-off's timing checks on F18 (``--only parasitics,slack,electrical,clocks``)
passed at once, and the full run then gave the top's first SIGNOFF PASS::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 4874 s
          note: the deck ran on 429 of the die's 2145 windows; --seed draws others
    SIGNOFF PASS arbutus_rsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - F17
     - F18
   * - setup, func, SS
     - -18.9 ps (u_intake/ready)
     - +13.0 ps
   * - hold, func, FF
     - +3.4 ps
     - +3.4 ps
   * - slew pins over 320 ps, SS
     - 15 (worst res_data[11], 471 ps)
     - 0 (worst res_data[6], 301 ps)
   * - port skew, clk_core, SS
     - 63.9 ps (11 of 681 over)
     - 47.2 ps (u_fill/ready, 0 over)
   * - port skew, clk_core, TT
     - 50.8 ps
     - 37.8 ps
   * - clock slew, TT
     - passes
     - 58.6 ps against 60
   * - mean clock arrival, SS
     - 506.3 ps
     - 509.8 ps

The port skew passes with 1.8 ps to spare: u_fill/ready moved from 442.4 to
462.6 ps, and the mean rose 3.5 ps. res_data[6] was under the 280 ps threshold
on F17 (so it got no repeater) and reads 301 ps after the nets around it were
routed again. The 980 ps revision is signed off at both levels with S11 and
F18.

Idle power on F18 and S11 (make idle-power, build/h3/power_f18) is 4.7% of
full load (10.86 mW idle against 229.0 mW, TT, zero-delay activity), as on
T13.

Flat timing and the clock through the hierarchy (scripts/flat_timing.py, F18
with S11, sign-off's parasitics of both, build/flat_f18) still miss::

    FAIL func slow: setup WNS -25.66 ps, TNS -59.70 ps (top 13.03, crossing -25.66, slice 10.20)
    FAIL func fast: hold WNS -8.34 ps, TNS -44.74 ps (top -8.34, crossing 5.86, slice 8.58)
    FAIL clock slow: insertion 420.0 to 600.1 ps over 70170 clk_core pins, port driver 44.9 ps (target 595)
    FAIL clock slow: skew 167.7 ps over every clk_core pin, 12.4 ps of common pessimism removed (target 100)
    FAIL clock slow: nominal skew among the slice clock pins 43.6 ps (target 25)

The worst setup path runs from u_fill/slice_fill_data[91] into the fill
register of slice 7's banks, which the top's run times through the slice's
Liberty view and passes. The worst hold path is the job link's
job_data[50] into u_intake/ray_data[50]. Against T10 (setup -82.96 ps, skew
184.7 ps) both figures improved, while the upper end of the insertion rose
from 559 to 600 ps. Scan shift passes on F18 with S11 (``scan shift
arbutus_rsu: PASS in 316 s``).

First ECO round at 940 ps on the top (G1)
=========================================

make eco-top took F18 to 940 ps with the 940 ps slice's views (E3), in one
round aiming 5 ps above zero::

    start: 6_final.odb, setup -26.97 ps (TNS -2173.31), hold 3.18 ps
    after repair (changed nets estimated): setup 5.23 ps (TNS 0.00), hold 5.02 ps
    changes: 26 added, 0 removed, 63 resized, 0 moved, 89 of 47277 instances (0.19%), largest move 0.65 um
    routing: 195 nets changed, all 47632 routed nets routed again from their guides

It routed with no violation (8 threads, beside F18's DRC). Its sign-off run
(signoff/arbutus_rsu_eco940.toml) passed the frozen check (6 of 6), the
electrical check and hold (+4.7 ps at FF), and missed setup::

    FAIL  slack        35 of 36 items passed
      fail setup/func/SS: -0.048213 ns (at least 0), job_data[238] to u_dispatch/pend_even[2]$_SDFF_PN0_/D;
        17 of 13978 endpoints miss, by 0.4386 ns in all

The worst path carries the job word's swept bit from the north edge through a
channel to the dispatch, and two of its buffers drive long wires (102 and
133 ps of delay) that the round's estimate read far shorter. The run was
stopped after the timing checks, and as on the slice (E2 to E3) a second round
now starts from the first with sign-off's extraction of it and aims 20 ps
above zero (make eco-top, variants eco940_1 and eco940).

The second round (G2, from G1 with G1's sign-off extraction) stopped in the
repair, at its first moves::

    start: 6_final.odb, setup -49.80 ps (TNS -465.55), hold 4.75 ps
    [WARNING RSZ-0075] makeBufferedNet failed for driver place18777/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18776/Y' and net 'net18775'
      at grid (333165, 175845): found route to 1 pins, expected 8

net18775 lies on the worst path (place18777 to place18776 carry the swept bit
to the dispatch). The repair builds a net's tree from the global route that
the database keeps, and G1's database keeps a route of that net that reaches
one of its eight pins. The round's own check (FLW-0938) finds only nets with
no guides at all. G2 was not run again: a fresh global route of the whole top
took 23 minutes in the flow, and the round with it would not have been routed
and signed off in this pass. The 940 ps revision of the top is therefore open,
with G1 as its best routed database.

One more try of G2 marked for the incremental global route every signal
net with a pin outside its kept guides (10,573 nets flagged, far more than
are broken, so the test was too coarse) and stopped the same way on another
net::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_fill/slice_fill_data\[104\]$_SDFF_PN0_/QN
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_intake/place14592/Y' and net
      'u_intake/net14591' at grid (489345, 174135): found route to 1 pins, expected 8

A third try left the buffer moves out of the setup repair (repair_timing
-skip_buffering) and stopped on net18775 again, with no rebuffering before
it. The kept global route of G1 is therefore itself stale on some nets, and
marking only the nets found by the coarse test does not catch all of them.
Neither change was kept. The next step is a fresh global route of the whole
top at the start of a round (about 23 minutes), which replaces every kept
route while the extraction still times the untouched nets.
