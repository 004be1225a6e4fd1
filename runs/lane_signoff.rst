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
