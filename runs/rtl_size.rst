======================================
First synthesis and the choice of MULS
======================================

The lane was synthesized alone at each accepted value of MULS with Yosys
(``read_slang``, ``synth``, ``abc -D 980``) onto the ASAP7 SS RVT and LVT
libraries. The rest of the slice and the top were synthesized the same way,
the top with the slices as black boxes. The counts are Yosys cell counts
before placement, so they leave out tap, buffer and clock-tree cells.

.. list-table::
   :header-rows: 1

   * - Part
     - MULS = 2
     - MULS = 3
     - MULS = 4
   * - Lane cells
     - 35,578
     - 45,335
     - 54,432
   * - Lane flops
     - 6,129
     - 7,604
     - 8,917
   * - Sphere tests back to back, per 1000 cycles
     - 166.7
     - 250.0
     - 333.3
   * - Latency from issue to token, sphere / swept (cycles)
     - 83 / 147
     - 84 / 131
     - 84 / 122

The slice without its lane is 8,522 cells with its two SRAMs, so a slice is
about 44,100 cells at MULS = 2 and 52,357 at MULS = 3 (measured with the real
lane). ORFS hierarchical synthesis at the slow corner (``SYNTH_HIERARCHICAL``,
``-noabc``) gave 65,529 cells for the slice at MULS = 3, of which the lane is
25,253 cells at the top of its hierarchy plus its arithmetic units.

MULS = 2 brings a slice nearest the 26,000-cell estimate and is the build
value. The slice is still about 70% over the estimate. Most of the lane is in
its three-stage FP units (about 14,900 cells at MULS = 2), the swept program's
operand selection (about 10,700 cells) and the register chains that hold
values between schedule slots. No function was padded or cut.

The top's own logic is 29,990 cells (26,015 without ABC's buffers), against
an estimate of 16,000. The list insertion alone is 13,439 cells and the token
buffers 9,889.

ORFS synthesis of the slice at MULS = 2, in the CI stage (run S4 in
runs.rst), gave 54,094 cells and 9,701 um2 with the two SRAMs.
