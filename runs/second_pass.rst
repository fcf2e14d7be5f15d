=======================================
Second pass: clock structure and fixes
=======================================

These runs rebuilt the slice with the fixes of the first pass and gave both
levels a clock structure of their own. The slice runs used 6 or 7 threads
and the top 7.

Slice with the first pass's fixes (S7)
======================================

S7 is the slice from synthesis to GDS with packed register arrays, SLVT clock
buffers and the constraints re-read before global routing. Its full sign-off
run (``signoff run signoff/rsu_slice.toml --record``) gave::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  clocks       7 of 10 items passed
      fail port_skew/func/SS/clk_core: 0.070639 ns (at most 0.049),
        u_rec_queue/write$_SDFF_PN0_/CLK at 0.3571, mean 0.2865
    OPEN  electrical   10 of 13 items passed
      fail slew/func/FF: 10 pins over; worst u_lane/_26412_/A2 0.3275 ns (at most 0.32)
      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out
    figures: ... setup_slack_ns=0.00768 hold_slack_ns=0.006629 ... power_mw=32.712

The RTL check and the IR-drop check now pass: the packed arrays pair every
register, and the feed points read from the top's grid are current.

Three misses were left:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Cause
     - Fix
   * - port_skew
     - The 35 ungated registers (valid, handshake and count flops, most of
       them at the ports) sat at 352 to 387 ps behind a chain of 13 delay
       buffers, with which the tree builder balanced them against the clock
       gates' subtrees. The gated registers sat at 280 to 342 ps.
     - flow/scripts/clock_trim.tcl removes buffers from the head of that
       chain until the ungated registers are within half a stage of the
       mean of the gated port registers.
   * - slew at FF
     - A placement buffer (BUFx10) drove 44 loads at 327 ps after routing,
       2% over the limit that the placement estimate had met.
     - The repairs aim 10% inside the slew and capacitance limits
       (SLEW_MARGIN, CAP_MARGIN).
   * - port_buffers
     - The stitcher connected the chain's last flop straight to scan_out.
       The flow buffers output ports before stitching, but the RTL ties
       scan_out low, so there was no buffer to keep.
     - The stitcher now places a BUFx4 at a scan_out port that has none.

The analysis of the clock arrivals, grouped by the gate above each
register, came from the routed database at the slow corner::

    group                         registers  arrival (ps)   buffers
    ungated (clk_core_regs)              37  352.7 - 387.4   13-14
    u_banks/u_hold_gate                 364  279.9 - 341.6    2-3
    u_lane/g_gate[7] (the lane)        4832  296.9 - 319.2      5
    u_rays/g_context[0..3]        4 x 224  288.4 - 304.8      3

Top level with the slices' own clock tree (T4)
==============================================

T4 rebuilt the top from synthesis on S7's views. At detailed placement, with
ideal clocks, the worst path was the result link's output port, where the
port buffer (BUFx2) drove the wire over the north slices to the pin::

    Endpoint: res_data[24] (output port clocked by clk_core)
     1   41.27  244.75   95.15  506.00 ^ output618/Y (BUFx2_ASAP7_75t_L)
                475.63  138.19  644.19 ^ res_data[24] (out)
                                -86.19   slack (VIOLATED)

The repair after the clock tree sized these drivers up.

In T3 the tree builder had put the slices' clock pins on a macro tree of
their own with the clock gates and balanced the top's registers to the
slices' internal latency with delay chains in every branch, so the top's
registers spread from 700 to 949 ps. In T4 the slice pins are taken off the
net before the tree is built (flow/scripts/cts_pre.tcl) and get an H-tree of
four buffers (flow/scripts/slice_clock_tree.tcl). The top's registers get the
tree builder's tree and one chain of delay buffers at its root::

    Slice clock: root at 321.13 161.87, halves at 161.39 and 480.88
    Slice clock: 8 slice pins at 284.3 to 285.9 ps, internal 235.5 to 345.3 ps,
      top registers at 478.3 ps, target 575.5 ps
    Slice clock: 4 delay stages, top registers now at 572.3 ps

After the repair the clock reaches a slice pin in 248 ps, 90 ps of which is
the port's driving cell (BUFx4) on the 160 um wire up the middle channel::

     2   34.44  142.78   90.01 1070.01 ^ clk_core (in)
     2   30.94   37.28   37.13 1107.14 ^ slice_clock_root/Y (BUFx16f_ASAP7_75t_SL)
     1   15.64   18.22   37.84 1144.98 ^ slice_clock_left_repeater/Y (BUFx16f_ASAP7_75t_SL)
     2   30.90   29.66   37.63 1182.61 ^ slice_clock_left/Y (BUFx16f_ASAP7_75t_SL)
     2   23.95   26.84   38.44 1221.05 ^ slice_clock_column_0/Y (BUFx16f_ASAP7_75t_SL)
                 34.84    7.13 1228.17 ^ g_slice[0].u_slice/clk_core (rsu_slice)

After the clock tree and its repair the top met setup with +0.07 ps (TNS 0),
against -251.8 ps in T3, and hold missed by 22.4 ps with 700 hold buffers
added.

Global routing had no overflow after 9 extra iterations (8 min). Its
parasitics showed 771 endpoints over, most of them clock-gate enables: the
gates sit near the root of the top's tree and see their clock about 190 ps
before the registers that drive their enables::

       0* | ... |  -151.556 |   -55313.3 |   -28438.9 |    771 | u_dispatch/u_icg_job/u_cell/ENA
    final | ... |    -0.805 |   -53832.4 |       -0.8 |      1 | u_dispatch/u_icg_job/u_cell/ENA
    [INFO RSZ-0032] Inserted 759 hold buffers.

After the repair the top missed setup by 0.8 ps at one gate enable and met
hold. The whole stage took 27 min, against 110 min in T3.

Clock through the hierarchy
---------------------------

``scripts/flat_timing.py --checks clock`` on T4's global-route database
(placement parasitics) and S7's routed slice gave, at SS::

    result clock_insertion_max 649.09
    result clock_insertion_min 461.37
    result clock_skew 187.72
    Clock: latest 649.09 ps at g_slice[0].u_slice/u_bank_even/u_ram/clk
    result clock_sram_max 649.09
    result clock_top_max 621.61
    result clock_top_min 461.37
    result clock_slice0_entry 279.05
    result clock_slice0_part 370.05

The eight slice pins agree within 2 ps. The misses come from two places:

* Inside S7's slice the SRAMs hang on the ungated chain, before it was
  trimmed, and are the latest sinks (370 ps after the slice pin). S8 hangs
  them on the trimmed tree.
* The top's registers spread over about 100 ps. Grouped by their gate on
  the clock-tree database, the gated groups sit between 524 and 620 ps, and
  the ungated registers between 540 and 622 ps behind a chain of up to 18
  buffers. The tree builder balances each gate's subtree but not the gates
  against each other across the 640 um spine. The top's registers were also
  delayed to the middle of the slow view's 235 to 345 ps, whose top end is
  the SRAMs of S7.

These figures are estimates: the top is not routed in detail.
