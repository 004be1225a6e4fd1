Lane size against CHANNELS_PER_CYCLE
====================================

The plan puts the lane at about 26,000 cells and lets ``CHANNELS_PER_CYCLE`` range from 4 to 8. Since the paint loop takes ``32 / CHANNELS_PER_CYCLE`` cycles a point, only 4 and 8 divide the channel count. We synthesized ``ppu_lane`` at both values from one snapshot of the RTL, with the flow's synthesis settings (slow corner, LVT, RVT and SLVT, no adder map, ``-noabc``), one thread each.

.. list-table::
   :header-rows: 1

   * - CHANNELS_PER_CYCLE
     - cells
     - cell area (um2, macros included)
   * - 8
     - 55,812
     - 20,541
   * - 4
     - 49,635
     - 19,842

Macros are 13,480 um2 of both figures. The interpolator's multipliers account for the 6,177 cells between the two. Neither value comes near 26,000 cells, because ``lane_project`` alone maps to about 24,000 cells: nine 24 x 12 products, the Newton step and two 28 x 18 products, each built from Booth rows and carry-save trees so that every stage fits about 600 ps at the slow corner. An area-mapped build of the projector grew to 33,000 cells and missed the stage time.

We set ``CHANNELS_PER_CYCLE`` to 4, the value nearest the planned size. A lane then paints one point every 8 cycles. Eight busy lanes can paint one point a cycle, twice what the feature stream can serve, so the sustained rate stays at the stream's limit. The two-lane figure falls with it.

What was not done: no value between 4 and 8 was tried, since none divides 32, and the size of the projector was not traded against its precision, which the specification fixes.
