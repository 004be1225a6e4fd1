Top placement
=============

``volcano_ppu`` was placed with the eight lanes as blocks from the placed lane's views, on a die of 1034.8 x 409.4 um: four columns of 248.5 um lanes with 10 um channels, the upper row R0 and the lower row MX about a 40 um spine. The die is larger than the plan's 930 x 370 um because the lane grew with the RTL (runs, Lane size against CHANNELS_PER_CYCLE). Timing is at the slow corner in ``func`` with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - commit
     - worst functional path (ps)
     - WNS (ps)
     - TNS (ps)
     - cause of the worst functional path
   * - 3d12e3c (before)
     - -78, then -61 after the merge fix
     - -331
     - -4,624
     - ``res_out_ready`` through the column 3 skid's data select; a column's busy bit into the sector and chain registers
   * - 512a1a6
     - +35
     - -312
     - -765
     - ``feat_in_valid`` into the fill bus's beat register

.. code-block:: text

   u_lane4/scan_in[0] (ppu_lane)         894.06 1206.33 -312.27 (VIOLATED)
   u_lane3/scan_in[0] (ppu_lane)         894.06 1184.52 -290.47 (VIOLATED)
   u_lane5/scan_in[0] (ppu_lane)         894.06 1000.44 -106.39 (VIOLATED)
   u_lane2/scan_in[0] (ppu_lane)         894.06  949.53  -55.48 (VIOLATED)
   u_fill_bus.beat_valid$_SDFF_PN0_/D (DFFHQNx3_ASAP7_75t_R)  883.91  848.95   34.96 (MET)

Fixes between the two runs: the merge's data selects no longer depend on ``res_out_ready`` (commit 3d12e3c) and the drain registers the lanes' quiet sum before it takes a configuration word (commit 512a1a6). Every bench run passed after each change.

The four failing paths run from a top ``scan_in`` port at the west end straight to a lane's first scan flop, up to 800 um away. The RTL wires them so, since the top's own registers are stitched into the chains after synthesis, and the top's chains are not stitched yet. The fast corner shows the same four paths (-111 ps). Hold is met at both corners before the clock tree (+17.9 ps slow, +4.3 ps fast).

Not done: global route and congestion, the clock tree, and the ``shift`` mode beyond the flow's report (+4.7 ns of setup slack at the slow corner).
