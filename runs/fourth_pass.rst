==========================================
Fourth pass: slice rebuild, top port routes
==========================================

These runs rebuilt the slice with the third pass's fixes, found why the top's
port nets could not follow the plan's route over the slices, and moved them
into the channels. The slice runs used 8 threads (S10) and 5 (S11), the top 6
to 10.

Slice rebuild (S10)
===================

S10 is the slice with slew repair aiming 20% inside the limit and the scan
buffer tied to the supplies. Detailed routing took 85 minutes on 8 threads and
ended clean. Its full sign-off run (``signoff run signoff/rsu_slice.toml``)
cleared the three rows that S9 left::

    FAIL  structure    4 of 6 items passed
      fail undriven: 1 undriven nets and pins not listed under [[allow]]
        what = "undriven": hold12976.A
      fail drivers: 1 nets with drivers that can fight not listed under
        [[allow]] what = "drivers": scan_in
    FAIL  grid         fail pending/*: nothing fails under the pending row
                       rsu_slice:grid: remove the row
    FAIL  electrical   fail pending/*: ... rsu_slice:electrical: remove the row
    FAIL  ir           fail pending/*: ... rsu_slice:ir: remove the row
    SIGNOFF FAIL rsu_slice (not signed off): 24 passed; failed: structure,
      grid, ir, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - S9
     - S10
   * - Setup slack at SS
     - +5.6 ps
     - +12.3 ps
   * - Hold slack at FF
     - +1.9 ps
     - +8.1 ps
   * - Pins over the slew limit at SS
     - 27
     - 0
   * - Port-register skew
     - 23.7 ps
     - 24.5 ps
   * - Static IR drop
     - not run
     - 0.42%
   * - Cell area
     - 7,999 um²
     - 8,045 um²

The new miss is the stitcher's. Where scan_in had more than one load it put a
buffer at the port and moved the port onto a new net, scan_in_port, while the
net named scan_in stayed on the buffer's output. A netlist writes a port under
its own name, so in 6_final.v the port drives the buffer's output net and the
hold buffers in front of the scan buffer have no driver. The stitcher now leaves the
port on its own net and moves the loads to a new net behind the buffer
(scan_in_buffered). S11 rebuilds the slice from global placement with it, and
was in detailed routing at landing.

Top over the slices (T7)
========================

T7 is the top from global placement with S9's views, the committed stitcher
and the routing layers of the third pass (M2 to M6 closed around the rows of
slices). Global routing ran its 30 extra iterations and stopped::

    M3        1229726     266770    21.69%    0 /  1 / 1900
    M5         913157     222666    24.38%    0 /  1 / 7904
    M7         689031      88466    12.84%    0 /  2 / 21740
    Total     5347283    1543740    28.87%    6 /  4 / 32411
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing net was a job, result or register-port net. The router's
capacity map of T4 and T7 shows every layer, M7 included, fully used over the
slices, and T4 used M7 over a slice interior for 143 um in all. Probes on
T7's clock-tree database, each a global route of 3 iterations, gave:

.. list-table::
   :header-rows: 1

   * - Probe
     - Overflow
   * - As T7
     - 62,229
   * - North and south pins on M7 instead of M5
     - 62,007
   * - Top's M7 straps removed
     - 56,943
   * - Slice abstract's M6 obstruction removed
     - 62,842
   * - M2 to M6 closed by obstructions instead of capacity adjustments
     - 62,229
   * - Slice abstract without obstructions or supply pins
     - capacity map unchanged over the slices

The global router therefore gives no track over a slice instance on any
layer, whatever its abstract holds, and the plan's route over the slices on
M7 cannot be built with it. The port nets must use the channels.

Port nets in the channels (T8 to T11)
==================================

T8 opened the channels again and kept rows in them: the slices' sides carry no
pins, so the row halo there is 0.54 um and a 3.84 um channel keeps 2.76 um of
rows for repeaters. Slew repair at the top aims 20% inside the limit, as in
the slice. T8's global route, probed with 3 iterations, still overflowed in
the middle north channel::

    M3        1627315     256909    15.79%    0 /  3 / 3036
    M5        1192537     185813    15.58%    0 /  3 / 255
    Total     6851655    1277464    18.64%    4 /  7 / 3382

All 324 north pins stood over the middle channel, which holds about 150
vertical tracks, and the 2.16 um band along the die's edge could not carry
the rest sideways to the other channels. T8's own global route reached zero
overflow after 23 extra iterations, but its incremental route after the
repair then ran for over 30 minutes and T8 was stopped.

The north pins now stand in three groups of 108, one at each channel, at
three M5 tracks (0.144 um) and within the middle half of the edge. T9 took
them in bus order, which put job_valid in the west group, and was stopped in
its clock-tree repair at -316.4 ps on the intake's clock-gate enable. T10 put
the four handshake pins in the middle group and routed globally after three
extra iterations::

    M7              689031          1712            0.25%    0 /  0 /  0
    Took 123 seconds: global_route ...
    [INFO RSZ-0038] Inserted 70 buffers in 69 nets.
    [INFO RSZ-0094] Found 107 endpoints with setup violations.
        final | ... |    0.346 | ... | g_slice\[7\].u_slice/fill_data[168]

T10 went on to its incremental global route after the repair, which had not
ended at landing. A review of T10's pin order pointed out that its east group
carried the tag and leaf fields and the whole result link, about twice as far
from the intake and the output buffer as the middle group (doc/design_review.rst,
R3-2). T11 moved them into the middle group and kept only ray fields at the
sides. Its placement came out worse on the intake's clock-gate enable
(-112.0 ps at placement with ideal clocks, against +254.8 ps in T10). There
job_valid's port net carries 26.1 fF against 2.1 fF, and the path runs through
three more repeaters, so the intake's control cells stand further from the
pin. After its clock tree T11 stood at::

    worst slack max -221.53
    worst slack min 14.49
    tns max -18817.26

against -0.09 ps and +14.62 ps for T10, so T11 was stopped and the flow keeps
T10's order. Neither top has a routed database or a sign-off run with the
channel routes.

The review also claimed that the channel rows in the middle and east channels
have no M5 strap. T10's grid holds a VDD and a VSS strap on M5 in the middle
channel (x 323.568 and 323.760), and ``check_power_grid`` finds every shape of
VDD and VSS connected, so that claim was not kept.

Repair after routing
====================

The S9R stage failed because the detailed router routes every net that has a
guide, and a routed database keeps the guides of all its nets. A test on S10's
routed database in a fresh session (remove fillers, read the flow's guides,
incremental global route around the repair, wires taken off the changed nets)
read 545,043 guides and started over on every net. A second test cleared the
guides of every net that the repair did not touch (57 nets changed, guides
cleared on 59,741). The router then read only those nets::

    [INFO DRT-0157] Number of guides:     2133
    [INFO DRT-0184] Done with 959 vertical wires in 6 frboxes and 705
                    horizontal wires in 5 frboxes.
        Completing 30% with 177 violations.
        elapsed time = 00:14:14, memory = 18089.51 (MB).

Its workers still visit the whole die, so on 2 threads the first iteration
would take about 45 minutes, and it held 18 GB. The test was stopped at 30% of
that iteration to leave memory for T8 and S11. Run again on 6 threads, the
first iteration reached 90% with 421 violations in 16 minutes (20.6 GB) and
then stopped::

    [ERROR DRT-1231] Pin u_lane/g_slot\[452\].g_used.g_stage\[0\].value\[20\]$_DFFE_PP_/SE
                     does not have access point

That pin's net was not among the changed ones. The next try takes the wires
off the nets of such pins as well and routes again. A repair stage after
detailed routing can be built on this once a run of it ends clean.
