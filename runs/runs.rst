=================
Arbutus-RSU runs
=================

Each row is one flow run that decided something. Timing is at the slow
corner with 5% derates and 30 ps of setup uncertainty, on estimated
parasitics, at clk_core = 980 ps. WNS and hold are in ps, TNS in ns. The
runs below were made on the RTL at MULS = 3, before MULS was set to 2. Their
records are in trial_placement.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - S1
     - rsu_slice
     - global placement
     - -119.6
     - -256.4
     - -2.0
     - 51 tiles (0.07%)
     - not routed
     - 11,680 um2, 51%
   * - S2
     - rsu_slice
     - clock tree, insertion delay of the gates not counted
     - -136.5
     - -253.4
     - +14.2
     -
     - not routed
     -
   * - S3
     - rsu_slice
     - clock tree, stock settings
     - -51.5
     - -48.9
     - -37.5
     -
     - not routed
     - 12,718 um2, 56%
   * - T1
     - arbutus_rsu
     - detailed placement, ideal clocks
     - -337.9
     - -264.5
     - -15.9
     - 271,661 tiles (36.6%)
     - not routed
     - 694.8 x 347.5 um die, 83.3% with slices

Not run yet: global and detailed routing of either level, the top's clock
tree, the full sign-off run, and any flow run at MULS = 2.
