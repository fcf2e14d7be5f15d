=========================================
First full pass of the slice and the top
=========================================

These runs took the RTL at MULS = 2 through the ORFS flow with 8 threads:
the slice to GDS and a full sign-off run (S5), and the top through its clock
tree and global routing (T2, T3). They show that the slice is close to
sign-off and that the top's clock tree is the main open problem.

Test inputs in the constraints
==============================

At global placement the slice missed 980 ps by 79.5 ps (S4), all of it on
the fan-out of scan_en to about 8,000 scan-enable pins within the slice's
362 ps share of the cycle::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_banks/test_ray[75]$_SDFFE_PN0P_
     80  100.7   67.9  117.4  868.6 v place6202/Y (BUFx24_ASAP7_75t_L)
                             -79.5   slack (VIOLATED)

scan_en and test_mode change only when a test starts or ends, so functional
mode now holds both at 0, and shift mode leaves scan_en free at the 10 ns
shift clock. The flow reads its own constraints (``*_flow.sdc``), which add
both inputs back for hold and for their buffer trees but not for setup at
980 ps. On the same placement the functional worst path became +9.2 ps, in
the FP32 adder's alignment (``u_lane/g_add[1].u_add/aligned_1[0]``).

Slice (S5)
==========

Synthesis gave 54,092 cells. After the clock tree and repair the slice met
setup by 1.7 ps and hold by 14.9 ps, with 8,324 hold buffers. Global routing
had no overflow (+4.3 ps), and detailed routing ended with no violations
after 1 h 40 min. The flow's GDS was merged with the SRAM as an empty cell.

The full sign-off run gave::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  electrical   6 of 13 items passed
    FAIL  clocks       8 of 10 items passed
    FAIL  rtl          5 of 6 items passed
    ERROR ir           0 of 2 items passed
    ERROR record       0 of 1 items passed
    figures: ... setup_slack_ns=0.015852 hold_slack_ns=0.006948 power_mw=31.624 ...
    SIGNOFF FAIL rsu_slice (not signed off): 23 passed; failed: rtl, ir, clocks, electrical, record

The misses and their causes:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Seen
     - Cause and fix
   * - electrical
     - 42 pins over the 320 ps slew limit, the worst at the lane's clock
       gates (``u_gate/u_cell/SE``, 491 ps at SS); scan_out is driven by a
       flop with no buffer
     - The flow held test_mode constant, so its net was never repaired. The
       flow's constraints now free test_mode as well. The scan stitching
       removed the port's output buffer with the tie cell; it now keeps it.
   * - clocks
     - port_skew 69.4 ps at SS (at most 49), 11 of 1,312 port registers
       over, the worst ``u_rec_queue/write``
     - The tree builder leaves the gated branches later than the free
       ones. Open.
   * - rtl
     - 566 of 7,852 registers differ from the RTL; 369 RTL registers and
       429 netlist registers have no partner
     - Unpacked register arrays (``operand_q``, ``remainder_q``,
       ``root_q`` and others) are named one way by the flow's synthesis and
       another by the check, and registers downstream of them are then
       compared against free inputs. The arrays are now packed.
   * - ir
     - a power source lies on no wire of VDD
     - The feed points in signoff/rsu_slice.toml were listed for the slice
       at MULS = 3. They are listed again by flow/scripts/slice_feeds.py
       from this floorplan.
   * - record
     - runs/signoff.csv has no row
     - The figures are recorded once a run passes.

A second pass of the slice with these fixes and SLVT clock buffers (S6
measured them after the clock tree: latency 169 to 405 ps, against 173 to
453 ps with LVT buffers, and +0.8 ps of setup) was started from synthesis.

.. image:: img/rsu_slice_routed.png

Top (T2, T3)
============

The top was placed against the slice's views of its clock-tree database.
The floorplan gave a die of 647.232 x 323.730 um (2.00:1), a column pitch of
159.744 um and a 47.79 um spine. Global placement's own estimate flagged
40% of the tiles as overflowed, but a trial global route of that placement,
and the global route after the clock tree (T3), had no overflow at all::

    Total          6943317       1363762           19.64%             0 /  0 /  0

The spine's cells gather in its middle two fifths, around the job, result
and list logic (picture below), and the spine is about 62% full there.

The clock tree is far from the plan's budget. The slices' clock pins are
reached at 339 ps, but the top's own registers sit at 700 to 950 ps, because
the tree builder balances them to the slices' internal latency from their
views and does it with chains of up to 20 delay buffers::

    339.29         network latency g_slice[0].u_slice/clk_core
            948.59 network latency u_intake/ctx_tag[6]$_SDFFE_PN0P_/CLK
    ---------------
    339.29  948.59 latency
            609.29 skew

Hold repair then lengthens shift paths between registers on different
branches (nine hold buffers on the path into
``u_status/hold[27]$_SDFFCE_PN0P_/SI``). Setup after the tree was -251.8 ps,
and repair after global routing took 35 minutes to reach -229.0 ps (TNS
-62.6 ns, 1,061 endpoints), on the job register's clock-gate enable::

    final |  4 |  486 |  51 |  12 |  27 |  +0.0% | -228.992 | -62642.7 | -59267.2 | 1061 | u_intake/u_icg_job/u_cell/ENA The slice outputs that cross the die, such as scan_out[4], also
had no buffer (950 ps of slew), because the slices' views set no slew limit;
the top's constraints now hold every net to 320 ps.

.. image:: img/arbutus_rsu_placed.png

Through the hierarchy
=====================

scripts/flat_timing.py timed the whole hierarchy flat, the top's clock-tree
database with placement-estimated parasitics and the routed slice with the
sign-off run's parasitics, and measured clk_core from its port to every
register and SRAM clock pin. All figures are estimates until the top is
routed.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - To a slice pin (ps)
     - Inside a slice (ps)
     - Skew inside a slice (ps)
   * - SS
     - 585 to 949
     - 337
     - 244 to 300
     - 396 to 418
     - 121 to 124
   * - FF
     - 367 to 580
     - 191
     - 162 to 185
     - 267 to 280
     - 102 to 105

Functional setup at SS was -163.7 ps (``u_output/beat[0]`` to res_data[12])
and hold -132.7 ps (job_data[226] into the intake). Inside the slice, hold was
1.2 ps worse flat than alone at FF.

What follows
============

The top needs its own clock structure: the slices' internal latency made
smaller and even (285 ps in the plan), and the top's registers reached
through a balanced trunk rather than delay chains. The spine's logic needs
to spread along its length, or a taller spine. Neither level's clock
figures through the hierarchy were measured on a routed top, and the top
was not yet routed in detail when this record was written.
