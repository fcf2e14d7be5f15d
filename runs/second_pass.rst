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

Slice with the trimmed branch (S8)
==================================

S8 repeated S7 from global placement with the trim and 10% repair margins.
The trim removed one buffer::

    Clock trim: 35 ungated registers at 341.3 ps behind a chain of 13, 1 gated port registers at 311.5 ps
    Clock trim: 1 buffers removed, ungated registers now at 320.8 ps

Detailed routing ended with no violations. The full sign-off run gave::

    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  electrical   12 of 13 items passed
      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out
    OPEN  clocks       7 of 10 items passed
      fail port_skew/func/SS/clk_core: 0.057402 ns (at most 0.049),
        u_rec_queue/write$_SDFF_PN0_/CLK at 0.3442, mean 0.2868; 7 of 1312 port registers over
    figures: ... cell_area_um2=8074.1 ... power_mw=32.745 ... setup_slack_ns=0.00781 hold_slack_ns=0.008363
    SIGNOFF OPEN rsu_slice (not signed off): 25 passed; open: clocks, electrical

The FF slews now pass. Two misses are left, and both have their cause in a
script that S8 ran:

* The trim of S8 measured its reference on one register: that draw of the
  script searched the port registers through buffers alone, and a port
  register of the slice sits behind reset or enable logic. It stopped at
  320.8 ps, against the 287 ps mean that the sign-off check takes. The
  committed script finds the port registers as the timing graph's first
  registers behind the data inputs and last before the outputs (1,301 of
  them in a test on S7's clock-tree database, mean 317.3 ps on placement
  parasitics), and there removes 3 buffers, to 325.0 ps.
* The stitcher's test for a port compared ``getObjectType`` with a name,
  but the call returns a number, so neither the flow's port buffer nor a new
  one was ever used. It now matches the object's type in its handle, keeps
  the port buffer that the flow inserted, and marks it don't-touch.

Through the hierarchy the SRAMs were still the latest sinks (see T5 below).
Their clock pins (25 fF each) hung on the first net of the ungated tree,
which drives 79 fF across the slice to both sides::

     6   78.77   61.88   24.32 1225.37 ^ clkbuf_0_clk_core_regs/Y (BUFx12_ASAP7_75t_SL)
                211.93   83.11 1308.48 ^ u_bank_even/u_ram/clk (fakeram_256x128)

Each SRAM now gets a clock buffer of its own at its pin.

Top with balanced clock gates (T5)
==================================

T5 repeated T4's clock tree and global routing with
flow/scripts/clock_gate_balance.tcl, on the same placement and S7's views::

    Gate balance: 61 gates, register means 412.5 to 492.7 ps
    Gate balance: 107 delay buffers at 22.9 ps a stage, register means now 475.4 to 499.1 ps
    Slice clock: 3 delay stages, top registers now at 565.0 ps

Setup was met after the clock tree (+0.25 ps, 3,886 hold buffers) and after
global routing and repair (+0.05 ps, 561 more hold buffers, no overflow).
Through the hierarchy, on T5's global-route database and S8's routed slice::

    corner   insertion (ps)     skew (ps)
    SS       465.8 to 640.3     174.5
    FF       305.5 to 461.9     156.5
    TT       361.3 to 523.5     162.1

At SS the slice pins sit at 278.9 ps. The latest sinks are still the SRAMs
(559 to 640 ps), and the top's registers span 466 to 605 ps. The gates now
agree within 24 ps, so the rest of the top's spread is in the ungated
registers: the script finds no ungated tree of its own at the clock port,
because the tree builder hangs them below the same root as the gates. These
figures are estimates: the top is not routed in detail.

Top detailed routing (T4)
=========================

T4's detailed routing was still running when this record was written: 21,158
violations after the first iteration, 13 after the seventh.

T4's detailed routing ended with no violations (21,158 after the first
iteration, 0 after the eighth), and the flow wrote its GDS with the slices of
S8. The flow has no repair after detailed routing, and on the extracted
parasitics T4 missed setup by 100.2 ps (TNS -7.94 ns) and hold by 3.3 ps.
The first sign-off run of the top on T4 (``signoff run
signoff/arbutus_rsu.toml --record``) had reached these checks when this record
was written::

    PASS  placement, size, grid, design, parasitics, corners, macros, power,
          bench, exceptions, constrained, sdc, coverage, routing, ir, lvs
    FAIL  structure    fail unread_input: 29 unread inputs (cfg_wdata[31:3])
    FAIL  crossings    fail unlisted/func: 136 crossings with no [[crossing]] entry
    FAIL  electrical   fail slew/func/SS: 282 pins over; worst res_data[20] 0.9874 ns
                       fail port_buffers: scan_in[2]
    OPEN  slack        fail setup/func/SS: -0.070004 ns; output_setup/func/SS: -0.15178 ns;
                       hold/func/SS: -0.023436 ns
    FAIL  equiv        fail macros: 8 of 4112 macro inputs differ (the slices' scan_in pins)
    OPEN  clocks       fail port_skew/func/SS/clk_core: 0.074087 ns; slew/func/TT: 252.97 ps (at most 60)
    FAIL  gatesim      0 of 24 items passed: rsu_fp_sqrt.sv:95: Assertion failed ... at [1000]
    FAIL  rtl          6 registers undecided (u_list.ins_a_before, ins_b_before); 8 macro inputs differ

The structure and crossing misses were configuration: signoff/arbutus_rsu.toml
now lists the ignored write bits and the register port's crossings, and a run
of those two checks alone passed (structure 7 of 7, crossings 11 of 11). The
gate-level runs fail because the slices' RTL assertions are guarded by the
slice's registered reset, which a random start state sets to 1 before the
reset arrives. The other misses stand in signoff/pending.
