Lane sign-off, first full run
=============================

``signoff run signoff/ppu_lane.toml -j 5 --record`` on the routed lane of commit dbf830a (RTL unchanged since e4bae2b), before the pending list existed. The lane was routed with eight threads in 48 minutes (detailed routing), and the run took 25 minutes the first time.

.. code-block:: text

   FAIL  structure    fail unread_input: 8 unread inputs not listed under [[allow]]: pt_data[36] ...
   FAIL  routing      fail rules/Metal_Spacing/M4: 4 in routing/violations.txt: inst:u_tile_buffer.g_set[0].g_bank[2].u_bank.u_macro and
                      u_tile_buffer.g_set[0].g_bank[0].u_bank.read_data[0] at 34.312 131.400 um ...
   FAIL  rtl          fail registers: 39 of 6885 registers' next states differ from the RTL: u_sort.closed_tags[1][0] ...
   FAIL  electrical   fail slew/func/SS: 40 pins over; worst _83897_/C1 0.3925 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks, corners, parasitics, sdc, constrained, exceptions, equiv, gatesim, bench, coverage, mutants,
         crossings, placement, macros, grid, ir, power, drc, lvs, design, size, lock

The unread inputs are the azimuth code of the point word, which only the top reads, and are now listed under ``[[allow]]`` with that reason. The second run, with ``--record``, failed only rtl, routing and electrical, which now stand in ``signoff/pending``. The third run, with the pending list, ended:

.. code-block:: text

   SIGNOFF OPEN ppu_lane (not signed off): 25 passed; open: rtl, routing, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner (func SS)
     - +6.2 ps
   * - hold slack, worst (func and shift FF)
     - +1.1 ps
   * - clock latency at SS, mean at the registers from the pin with the SDC's driver
     - 340 ps
   * - clock skew, port skew
     - 111 ps, 73 ps
   * - clock-pin slew at typical
     - 47 ps (limit 60)
   * - utilisation
     - 49.1% (52% planned)
   * - IR drop
     - 0.92% (6.4 mV)
   * - power on the workload, of which SRAM (an estimate)
     - 51.1 mW, 39.3 mW
   * - router markers, DRC markers judged
     - 4, 0
   * - mutants all, control
     - 93%, 95%

Causes and next steps:

- rtl: the flow's synthesis maps the unpacked arrays ``closed_tags`` and ``scatter_tags`` of ``lane_sort`` to registers named ``closed_tags[0..1][0..51]``, so the check pairs the wrong bits. Outputs, clocks, resets and macro inputs are all proved equal to the RTL, and the bench passes on the netlist. The arrays will be declared packed in the next lane build.
- routing: ``read_data[0]`` of each upper-row tile bank sits at the bank's lower corner, 131.4 um up, where the lower-row bank starts; the rows need a wider gap.
- electrical: repair of slew ran on placement and global-route parasitics; the routed parasitics push 40 pins past 320 ps.
- utilisation ends at 49.1%, three points under the plan, since clock tree, hold and repair added less than the floorplan allowed for.

The DRC deck ran on 90 of the die's 450 windows. The 25,489 markers of the 13 rules that stock blocks also break are not judged.

Run after the checks' reset guard
---------------------------------

``signoff run signoff/ppu_lane.toml -j 3 --record`` at commit 0bb9e8c, on the same routed lane (the lane's synthesised netlist is byte-for-byte the one of dbf830a, so no stage after synthesis ran again). 44 minutes at three cores. Every figure written to runs/signoff.csv equals the first run's, so the file did not change.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed     (slew, on the pending list)
   OPEN  routing      5 of 6 items passed      (4 M4 spacing markers, on the pending list)
   OPEN  rtl          5 of 6 items passed      (unpacked arrays of lane_sort, on the pending list)
   PASS  slack 36 of 36, clocks 10 of 10, gatesim 22 of 22, equiv, lvs, drc, ir, coverage, mutants and the rest
   SIGNOFF OPEN ppu_lane (not signed off): 24 passed; open: rtl, routing, electrical

Fourth routed lane (commit d5e44b6)
-----------------------------------

The lane was built again from RTL with the packed ``lane_sort`` arrays, a die of 241.542 x 172.53 um sized for 52% from the routed lane's cell area, 2.16 um between the two rows of tile banks, an SLVT clock tree with x4 SLVT gates, a 5 ps hold margin and design repair 20% inside the slew and capacitance limits after the tree and global route (eight threads, ``make lane-abstract``). The SRAM clock chains were balanced against a fresh register mean in every round and the best round kept: the rounds did not settle (worst SRAM 26.6 to 94.6 ps off its target, with arrivals that moved by some 85 ps between rounds at an unchanged chain length, also with names unique to each round), and two tile banks stand 35 and 43 ps after the registers' mean at the tree step, the other eight 17 to 59 ps before it. Global route left no overflow (+10.0 ps setup, +4.0 ps hold at its parasitics, 96 slew buffers); detailed routing took 30 minutes and ended with 0 markers. A first attempt was stopped after two rounds of the SRAM chains, whose lengths went negative through a sign error; a second was restarted after two global-route runs had written into the same folder.

``signoff run signoff/ppu_lane.toml -j 6 --record`` (the first run failed only on the three pending rows that no longer fail: rtl, routing and electrical; the second, with the pending list renewed):

.. code-block:: text

   SIGNOFF OPEN ppu_lane (not signed off): 27 passed; open: slack
   fail hold/func/FF: -0.006092 ns, u_tile_buffer.g_capture[0].captured[76]$_DFF_P_/QN to
        u_interp.g_channel[1].value_q[0][4]$_DFF_P_/D; 8 of 15725 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - routed lane of dbf830a
     - fourth routed lane
   * - die, utilization
     - 44,552 um2, 49.1%
     - 41,673 um2, 52.2%
   * - setup, worst (SS)
     - +6.2 ps
     - +12.2 ps
   * - hold, worst (FF)
     - +1.1 ps
     - -6.1 ps (8 endpoints)
   * - slew over the limit
     - 24 to 40 pins
     - none
   * - routing markers (M4 spacing)
     - 4
     - 0
   * - rtl check
     - 39 registers unpaired
     - passes
   * - clock latency (SS, with the SDC's driver), register skew
     - 366 ps, 118 ps
     - 275.6 ps, 61.3 ps
   * - port-register latency from the pin, SS / TT / FF
     - 266.5 / 202.4 / 166.1 ps
     - 224.1 / 178.6 / 155.3 ps
   * - IR drop
     - 0.92%
     - 0.60%
   * - power on the workload (SRAM an estimate)
     - 51.1 mW
     - 51.8 mW

The hold misses are internal paths from the capture registers into the interpolator, which read +4.0 ps with global-route parasitics; the lane has no ECO stage in the build, so they stand in ``signoff/pending``.
