===================================================
Sixth pass: estimate against routing, ECO reroute
===================================================

These runs looked for the cause of the top's miss at sign-off, gave the repair
after global routing its own margins, registered the result link's outputs,
and ran the ECO round with every net routed again.

Global-route estimate against sign-off (T10)
============================================

T10's worst path was timed twice in OpenSTA at the slow corner with the flow's
constraints: once on 5_1_grt.odb with the global route's estimate, and once on
6_final.odb with sign-off's extracted SS.spef. The launch and capture clocks
came out about 50 ps earlier once routed, the same on both sides, so the whole
miss is in the data path, which took 904 ps on the estimate and 979 ps on the
extracted wires::

                                      estimate   extracted
    u_list/wire19323/A (wire)           11.7 ps     17.1 ps
    u_list/place14633/A (wire)          70.8 ps     83.0 ps
    u_list/_21454_/C (wire, fanout 44)  43.4 ps     60.8 ps
    u_list/_21454_/Y (OA211x2)          88.2 ps     99.1 ps
    u_list/_21882_/A1 (wire)             8.6 ps     14.3 ps
    slack                               +0.4 ps    -75.3 ps

The result link's worst output (res_data[25]) behaves the same way: from
u_output/beat[0] through the entry select and the wire to the north edge, the
data path grew by about 80 ps (wire to place14209 26.3 to 56.4 ps, wire to
_5055_ 39.4 to 54.3 ps). The long nets of the spine route 40 to 100% slower
than the estimate, while short nets agree within a few ps.

Two changes follow for the next top runs:

* The repair after global routing aims 60 ps above zero setup and 40% inside
  the slew limit (``GRT_SETUP_SLACK_MARGIN`` and ``GRT_SLEW_MARGIN`` in the
  top's config.mk, applied by flow/scripts/grt_pre.tcl, commit c94199c). The
  other stages keep their margins.
* res_data leaves from a register. The word of each beat is built one cycle
  ahead from the list being moved or from the output buffer, so the entry
  select by beat is no longer between a register and the port (commit
  8549dc7). The port's cycle-by-cycle behaviour is the same, and the top's
  sign-off bench passes (16 of 16 items, ``bench_tests_per_kcycle=1333``).
  The top gains 64 flops behind one more clock gate.

T12 (synthesis to clock tree of the last session, with the slices' 1 um grid
halo) was restarted from its clock tree with the new margins. T13 is the top
from synthesis with the registered result word and the same settings.

Clock skew through the hierarchy (T10 with S11)
===============================================

The 184.7 ps of skew that scripts/flat_timing.py reported on T10 with S11
(pending row clock_tree) was split by group from its own list of clock pins at
SS, derated (``build/flat_*/reports/clock_slow.txt``, late arrival)::

    top, u_dispatch and u_tokens      423 to 530 ps
    top, u_output, u_intake, u_list   437 to 536 ps
    top, u_fill                       458 to 487 ps
    slices 0, 1, 4, 5                 478 to 537 ps
    slices 2, 3, 6, 7                 506 to 558 ps

Four causes add up. The late and early derates take about 50 ps of the
100 ps at these latencies, so the nominal spread must stay near 50 ps. The
top's own registers spread over 112 ps, because the gate balance in
flow/scripts/clock_gate_balance.tcl matches only the mean of each gate's
registers, on placement estimates, and the routed clock wires came out faster
than estimated (the clock port's net 17 fF against 32 fF). The two east slice
columns arrive 28 ps after the two west ones. Inside a slice the registers
spread over 52 ps against the 35 ps of the plan. None of these is changed in
this pass, and the row stays open.
