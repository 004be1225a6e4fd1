Lane clock tree and global route
================================

The placed lane of commit 750c57b was taken through the clock tree and global route with eight threads. Arrivals are at the slow corner in ``func`` with placement parasitics and the M5 clock RC, as the sign-off SDC helper reckons them (midway between early and late), and include the 60 ps of the BUFx2 that the lane's SDC puts on ``clk``.

Clock tree
----------

The tree builder balances the 30 clock-gate branches against the free clock. With the x1 RVT gate of synthesis, every branch was brought to the slowest gated one, and the ungated registers got six delay buffers ahead of their tree.

.. list-table::
   :header-rows: 1

   * - trial
     - register arrival min / mean / max (ps)
   * - x1 RVT gates, tree builder's defaults and ``-balance_levels``
     - 354 / 397 / 423
   * - x4 LVT gates, tree builder's defaults
     - 340 / 365 / 400
   * - x4 LVT gates, ``-no_insertion_delay``
     - 261 / 328 / 440
   * - x4 LVT gates, clusters of 30 within 80 um
     - 319 / 366 / 407

We keep the x4 LVT gate and the builder's defaults (``lane_cts_pre.tcl`` swaps the gates). Without the insertion delay of the gates, the ungated registers sit 100 ps ahead of the gated ones, which the port-register window at sign-off does not allow. The mean of 366 ps is over the lane's 240 ps budget, see below.

The SRAM clock pins are taken off the clock before the build. The first attempt hung each pin on the tree net whose arrival matched, but the choice ignored the clock domain (one bank landed on a capture gate's net) and the stub's delay, and the banks came out 18 to 222 ps late. Each SRAM now gets a chain of BUFx4f buffers beside its pin, fed from the nearest upper net of its own clock, with the length corrected twice from the measured arrival (``lane_cts_post.tcl``):

.. code-block:: text

   clock tree: 6721 registers, mean arrival 366.3 ps, SRAM target 316.3 ps
   clock tree: round 3, u_sort.u_sorted.u_macro clk arrival 315.3 ps, 50.9 ps before the registers' mean
   clock tree: round 3, u_tile_buffer.g_set\[0\].g_bank\[1\].u_bank.u_macro clk arrival 336.1 ps, 30.2 ps before ...
   clock tree: round 3, u_tile_buffer.g_set\[1\].g_bank\[1\].u_bank.u_macro clk arrival 311.1 ps, 55.1 ps before ...

The ten SRAMs are clocked 30 to 55 ps ahead of the registers. Repair after the tree inserted 5,509 hold buffers (+1.9% area), most on scan hops and fakeram inputs, and left setup at +4.5 ps against its 10 ps margin.

Global route
------------

.. list-table::
   :header-rows: 1

   * - layer adjustment
     - overflow
     - usage
     - result
   * - 0.25 (platform)
     - 30, then 27 after 20 rounds
     - 22.5%
     - stopped (GRT-0116), every overflow at the mouth of the west bank channel
   * - 0.25, ``-allow_congestion``
     - 27
     - 22.5%
     - repair's legalisation failed on two buffers over the banks (DPL-0036), then the flow's last incremental route stopped on the overflow
   * - 0.15 (``lane_grt_layers.tcl``), repair in ``grt_repair.tcl``
     - 0
     - 19.8%
     - passed

The floorplan stores the layer adjustment in the database, so the lower value is set in the hook ahead of global routing. Repair after global routing runs in its own hook with a legalisation window of 2,000 sites by 600 rows, since the flow's step uses 500 by 100 and two repair buffers over the tile banks found no site. After repair, 147 buffers for slew and 543 more hold buffers, the lane read +11.3 ps of setup and +8.9 ps of hold with global-route parasitics.

Not judged here: the fast corner on its own, the ``shift`` mode, and the clock's insertion against the flat budget. The lane's mean arrival of 366 ps (about 306 ps from the pin without the driving cell) is over the 240 ps that the clocking budget gives the lane. Flat timing judges the total against 595 ps.
