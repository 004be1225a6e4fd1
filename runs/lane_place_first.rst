First placement of the lane
===========================

The first full-size ``ppu_lane`` (``CHANNELS_PER_CYCLE`` at 8, 55,800 cells at synthesis) was taken through global and detailed placement on the planned floorplan, 242.7 x 174.2 um, and timed at the slow corner in ``func`` with placement parasitics and ideal clocks.

.. code-block:: text

   tns max -21953.96
   wns max -178.24
   u_interp.g_channel[4].row_q[0][25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  884.34 1062.57 -178.24 (VIOLATED)

.. list-table:: Worst setup slack by unit
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack (ps)
   * - ``lane_interp``
     - 150
     - -178
   * - ``scan_out[0]`` (port)
     - 1
     - -141
   * - ``lane_result``
     - 75
     - -54
   * - ``lane_sort``
     - 153
     - -45
   * - ``lane_project``
     - 6
     - -12
   * - input FIFO count
     - 1
     - -12

The interpolator's worst path runs from the channel-group counter through a buffered fanout of 26 into the select of 8 channels and on through the weighted sum, 28 cells deep. The select and the sum share one stage. Placement reported 21,915 um2 of cells and macros, 53% of the core.

Cause and next step: the interpolator needs its channel select registered ahead of the sums, and ``CHANNELS_PER_CYCLE`` falls to 4 (runs, Lane size against CHANNELS_PER_CYCLE), which halves the sums. The run was not taken further.
