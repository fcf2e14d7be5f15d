===========================================
Third pass: repair after routing, top ports
===========================================

These runs rebuilt the slice with the second pass's fixes, read why the top's
port nets missed on T4, and tried a repair stage after detailed routing. The
slice runs used 8 threads (S9), 4 (S9R) and 5 (S10), and the top 10.

Slice with the second pass's fixes (S9)
=======================================

S9 is the slice from synthesis to GDS with the trim that takes every port
register as its reference, a clock buffer of its own at each SRAM, and the
stitcher's port test fixed. It took 105 minutes from global routing to GDS,
and detailed routing ended with no violations (18,910 after the first
iteration). Its full sign-off run (``signoff run signoff/rsu_slice.toml``)
gave::

    PASS  slack        36 of 36 items passed
    FAIL  clocks       10 of 11 items passed
      fail pending/*: nothing fails under the pending row rsu_slice:clocks: remove the row
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 27 pins over; worst u_banks/_5215_/A 0.3257 ns (at most 0.32)
      fail slew/func/FF: 29 pins over; worst u_banks/_5215_/A 0.3352 ns (at most 0.32)
    FAIL  grid         6 of 7 items passed
      fail pins: 2 supply pins are on no net of their kind (global_connect ties
        cells that were added late): scan_out_buffer/VDD, scan_out_buffer/VSS
    ERROR ir           the current of scan_out_buffer cannot be counted, since
                       their supply pins are on no supply net
    PASS  drc, lvs, gatesim, rtl, equiv, mutants, coverage, bench, crossings
    SIGNOFF FAIL rsu_slice (not signed off): 24 passed; failed: grid, ir, clocks; open: electrical

The clock fixes worked. Port-register skew fell to 23.7 ps (49 ps allowed),
so the pending row for it was removed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, SS unless noted)
     - S8
     - S9
   * - Setup slack
     - +7.8 ps
     - +5.6 ps
   * - Hold slack (FF)
     - +8.4 ps
     - +1.9 ps
   * - Port-register skew
     - 57.4 ps
     - 23.7 ps
   * - Clock latency, skew
     - 
     - 285 ps, 43.3 ps
   * - Slew over 320 ps (SS)
     - 0
     - 27 pins
   * - Cell area
     - 8,074 um2
     - 7,999 um2

S9 was placed before the stitcher tied the cells that it adds to the
supplies (commit d25ae2a), so its scan_out buffer has no supply net, which
fails the grid check and stops the IR check. The next slice build has that
fix. The slews are 2% over the
limit on the SRAMs' write-data drivers: the repair after global routing aims
10% inside the limit, but the routed wires are longer than its estimate, and
the flow had no repair after detailed routing.

A repair after detailed routing (S9R, stopped)
==============================================

A stage after detailed routing was tried on S9's routed database (S9R): it
extracted the parasitics, repaired slew, setup and hold, legalized, took the
wires off the nets whose cells had changed, and ran an incremental global
route and the detailed router again. The repair itself was small::

    Route repair, as routed:
    worst slack max 5.6
    worst slack min 1.9
    Route repair, as routed: 29 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 1 hold buffers.
    Route repair: 0 cells removed, 153 nets changed, 147 wires taken off

The detailed router, however, did not keep the other 59,000 routed nets. It
loaded no wires of theirs into its region query (70,588 M2 shapes, exactly
as many as S9's own router had before any net was routed), started over on
every net, and stood at
720,830 violations at half of its first iteration after 16 minutes on 4
threads with 22 GB. The run was stopped and the stage was left out of the
flow. A repair on the routed database needs the router's incremental mode
worked out first, and this is open.

For the slice's slews the repair after global routing now aims 20% inside
the limit instead of 10% (SLEW_MARGIN), since S9's routed slews came out 13%
above the estimate that the repair aimed at. Run S10 rebuilds the slice with
that margin and the stitcher's changes below.

Top port nets on T4
===================

T4's sign-off run failed the output budget of the result link by 151.8 ps
and had 282 pins over the slew limit, nearly all on the north and south
port nets. The worst, res_data[20], has 63.3 fF and 9.5 kohm in the
extracted parasitics, driven by a BUFx3 in the spine::

     1   67.3031    0.0721    0.0363    0.9255 v output614/Y (BUFx3_ASAP7_75t_SL)
                    0.9598    0.3198    1.2453 v res_data[20] (out)

Its wire runs 128 um down the channel between the two middle north slices
on M3 (x = 325.2 um) and 21 um along the die's north edge on M2, on layers
with about three times the resistance of M7. The slices' abstracts block M1
to M6 only from 2.16 um inside their outline, so the 2 um channels and those
margins leave a corridor of about 6 um that the global router used. The
plan routes these nets on M7 over the slices.

flow/arbutus_rsu/route_layers.tcl now takes all M2 to M6 capacity out of the
channels and margins of both rows of slices in global routing, from 4 um
inside the slices' spine edge to 3 um short of the die's edge, where the M5
pins are reached. The port nets then have to cross the rows on M7.

Scan chains and the slices' scan inputs
=======================================

Chain k ran from scan_in[k] through spine flops into slice k, so each
slice's scan_in pin was driven by a spine flop. The equiv and rtl checks
compare macro inputs in functional mode, and failed on those 8 pins. The
stitcher now starts chain k with slice k, whose scan_in stays on the port as
the RTL connects it, and continues with the spine flops to scan_out[k]. It
also gives every scan_in port a buffer (scan_in[2] had none in T4). A first T6 stopped at global placement on the
stitcher's own check that slice k's scan_in reaches scan_in[k], because
timing-driven placement had put a buffer on that net. The check now traces
through buffers. The second T6 stopped in the repair after placement::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_7__buffer/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_tokens/_00355_

The chain now ends on a spine flop, whose output also drives logic, and the
kept scan_out buffer was one of that net's loads. The third T6, with that
buffer driven through a plain buffer of its own, stopped at the same step on
scan_in[5], whose only load, a buffer from timing-driven placement, the
stitcher had kept as the port buffer. The first S10 stopped in the hold
repair after its clock tree in the same way::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in'.

A kept buffer blocks every repair of the port's long wire, so the stitcher
no longer keeps port buffers from the repairs. S10 was started again from
global placement with that stitcher.

Gate-level runs of the top
==========================

Every gate-level run of T4 stopped at its first edge on an assertion inside
the slices' RTL, which the top's netlist instantiates. The assertions were
guarded by the slice's registered reset, which a random start state sets to
1 before the reset arrives. The assertions in the slice's RTL now also wait
until their reset has been seen low once, in code that synthesis does not
read. Yosys elaborates the same flops and logic as before, apart from the
assertion cells. The gatesim check alone on T4's netlist with the new RTL
(``signoff run signoff/arbutus_rsu.toml --only gatesim``) then passed all 24
runs, and the unit benches of the slice, top, lane and FP units passed.

State at the end of this pass
=============================

The fourth T6, with S9's views, was started before the last stitcher change,
so its scan_out buffers are still kept and driven through plain buffers. It
passed the placement repairs and built its clock tree in 13 minutes::

    Clock trim: 451 ungated registers at 499.0 ps behind a chain of 2, 939 gated port registers at 474.2 ps
    Slice clock: 8 slice pins at 288.3 to 289.9 ps, internal 237.9 to 294.7 ps, top registers at 532.4 ps, target 555.4 ps
    worst slack max -0.17
    worst slack min 14.58

Its global route closed M2 to M6 over y = 3.00 to 133.97 um and 189.76 to
320.73 um and was in its extra iterations against overflow when the pass
ended, as T5's had been at the same point. S10 had been started again from
global placement. Neither run was finished, so no figure of the new routing
layers or of S10 is known yet.
