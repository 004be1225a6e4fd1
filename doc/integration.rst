Volcano-PPU integration notes
=============================

``volcano_ppu`` is placed in the chip as one hard block. It contains the top logic in a horizontal spine and eight instances of the hardened lane ``ppu_lane``, which stay inside the block and are never placed by the chip. These notes give what the chip needs to place the block, clock and supply it, and connect its feature source and result consumer. The function and the port protocols are in the specification (Volcano-PPU specification) and the interface document (Volcano-PPU interface). Every measured figure below names the run that made it. The figures come from the fourth routed top (flow of commit 1cbcaa1) with the fourth routed lane (flow of commit d5e44b6), unless a row names another run.

Outline
-------

The block is a rectangle. The lanes stand in two rows of four about a 40 um spine, the upper row as drawn (R0) and the lower row mirrored about the x axis (MX), so that both rows face the spine with the same pin order. Column c holds ``u_laneC`` in the upper row and ``u_lane(7-c)`` in the lower row.

.. list-table::
   :header-rows: 1

   * - item
     - size or position (um)
   * - die
     - 1006.968 x 395.86 (398,619 um2), origin at its lower left corner
   * - core
     - (4.32, 4.32) to (1002.648, 391.54), inset 4.32 um (16 rows) for the pins
   * - lane
     - 241.542 x 172.53, core inset 1.08 um, its two rows of tile banks 2.16 um apart
   * - lane columns, lower left x
     - 5.4, 256.942, 508.484, 760.026
   * - lower row, upper row, lower left y
     - 5.4, 217.93
   * - spine
     - 40, from y = 177.93 to 217.93, centre line at y = 197.93
   * - channels between lanes
     - 10 (12 at most)

The lane positions are those of the floorplan script before the lanes are snapped to tracks, which moves them by a few tens of nm (the third routed top measured 10.02 um channels). The third routed top had a die of 1034.832 x 409.36 um with lanes of 248.508 x 179.28 um and abutted rows of tile banks.

The block's signals are routed on M2 to M7 (the lanes up to M5, the spine, the clock tree and the east pins up to M7) and its supply grid takes M8 and M9, so the chip should route no signal across it. The fakeram macros have no layout in the block's GDS (their cells are empty), so the chip must merge the layout of its memories into the 80 instances of ``fakeram7_64x256`` and ``fakeram_256x64``. The block is handed over as GDS, netlist, SPEF and the SDC of each mode, with its LEF and its Liberty at SS, TT and FF from the hand-off views step (``make views``), each read back once by ``make check-views`` (fourth routed top, passed).

Pins
----

Every signal pin stands on the die edge, 0.5 um long. The point input, reset and scan pins are on M4 at the west end, within 18 um of the spine's centre line. The feature input, tile request and result pins are on M6 at the east end, within 120 um of the centre line, since they are too many for the spine's width on M4. Buses run in bit order from south to north.

The clock pin stands on M7 at the centre of the north edge, over the middle channel between the lane columns. The top 16 um of that channel keeps its rows for the trunk's first buffer, and every other channel row is blocked.

The table below is generated from the DEF of the fourth routed top (flow of commit 1cbcaa1); ``make pin-map`` on the builds of release 1.0 (commit c5dc179) and of the sign-off run at a07fabb writes the same table, and ``scripts/pin_map.py`` on the final DEFs of the release 1.2 run (abd3af2), the release 1.3 run (19a4381) and the release 1.4 run (bd5b1d1) does too.

.. include:: pin_map.rst

Clock
-----

The block has one clock, ``clk``, at 943 ps in functional operation (``func``) and 10 ns in scan shift (``shift``), with no other clock and no asynchronous input. The constraints drive ``clk`` through a ``BUFx2_ASAP7_75t_R`` and set no source latency. Inside, the pin feeds a trunk down the middle channel to the root clock gate at the spine centre, then an H-tree to four column taps and a leaf buffer beside each lane's ``clk`` pin (specification, Clocking). The block stops its own clock behind the root gate when it is idle (specification, Idle power). The wake-up registers stay on the running clock, so ``clk`` must run whenever the block is to see a new point.

The insertion delay is the latest register arrival from the ``clk`` pin, with the driving cell and the 5% late derate. The lane skew is the spread of arrivals over the registers of all eight lanes. The mean is taken over every register, midway between early and late, and is the reference of the port budgets.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - lane skew (ps)
     - mean register arrival (ps)
     - clock-pin slew, worst (ps)
     - run
   * - limit
     - 595
     - 100
     -
     - 60 at TT
     - specification, Clocking; sign-off clocks check
   * - SS
     - 586.0
     - 73.4
     - 509.5
     - 67.9
     - flat timing and top sign-off, release 1.4 run (bd5b1d1)
   * - TT
     - 469.6
     - 69.4
     - 402.6
     - 46.7
     - flat timing and top sign-off, release 1.4 run (bd5b1d1)
   * - FF
     - 418.3
     - 69.2
     - 346.1
     - 42.1
     - flat timing and top sign-off, release 1.4 run (bd5b1d1)

The insertion and the lane skew meet their limits at every corner. The latest clock pin at SS is a merge capture register of column 3 (586.0 ps), and the lanes' registers end at 572.8 ps. Release 1.2 read 599.5 ps and 78.1 ps at SS, release 1.1 672.4 ps and 97.3 ps, release 1.0 730.3 ps and 135.3 ps (specification, Clocking). The mean register arrival is the block's own sign-off figure, which times the lanes by their views; every register on a port path lies within 47 ps of it at every corner (40.8 / 30.7 / 24.9 ps at SS / TT / FF, the worst ``u_input.pt_in_ready``). The chip's registers that talk to the block's ports should be clocked at about the block's mean arrival, since the budgets below count from it. The clock-pin slew column is the flat figure; sign-off reads 43.5 ps at TT, within 60 ps.

Port budgets
------------

Every port is registered inside the block. The budgets are the delays outside the block, given to ``set_input_delay`` and ``set_output_delay`` with the minimum at 0. They count from the clock arrival at the register nearest the block's mean register arrival at every corner, as the sign-off helper that the constraints source reckons it, and not from the edge at the ``clk`` pin. An input may change up to its budget after the block's mean arrival, and an output is valid no later than the period less its budget after it (523 ps for a budget of 420 ps). The block's side of each path also carries the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - in, max (ps)
     - out, max (ps)
   * - reset, point input, scan
     - ``rst_n``, ``pt_in_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - 380
     - 420
   * - feature input
     - ``feat_in_valid``, ``feat_in_data``
     - 470
     -
   * - tile request
     - ``treq_*``
     - 420
     - 420
   * - result
     - ``res_out_*``
     - 420
     - 420
   * - every port in ``shift``
     -
     - 4,000 (40% of 10 ns)
     - 4,000

The constraints assume a ``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on every output. A stronger load on an output, or a slower driver on an input, comes out of the chip's side of the budget.

Reset
-----

``rst_n`` is active low and synchronous, with no asynchronous reset anywhere in the block. It must be held low for at least 16 cycles with ``clk`` running, because the reset travels a pipeline of 10 stages and 16 cycles leave every stage at least 6 cycles of asserted reset (specification, Reset length). The block forces its root clock gate on during reset. ``pt_in_ready`` is low from 2 cycles after ``rst_n`` falls, and ``treq_valid`` and ``res_out_valid`` from 10 cycles after it. ``pt_in_ready`` rises within 16 cycles after ``rst_n`` rises. At power-up the gate's enable holds no value until the free clock has sampled ``rst_n`` twice, so the chip must apply a reset before it uses the block.

Scan
----

The block has eight chains. Chain k runs from ``scan_in[k]`` through a share of the top's own flops and the four chains of ``u_laneK`` to ``scan_out[k]``. The head and the tail stand beside their pins.

.. list-table::
   :header-rows: 1

   * - chains
     - flops (top, lane, tail)
     - ``scan_out`` against ``scan_in``
     - run
   * - 0 to 3
     - 8,043 (1,321, 6,721, 1)
     - inverted
     - scan shift, release 1.4 run (bd5b1d1)
   * - 4 to 7
     - 8,042 (1,320, 6,721, 1)
     - true
     - scan shift, release 1.4 run (bd5b1d1)

``scan_en`` must be held at 0 in functional operation, where the constraints hold it by case analysis. In ``shift`` it is timed as an ordinary input with the shift budget and reaches its loads through a buffer tree. Its paths are timed only against the 10 ns shift clock, so a test program should leave at least 10 ns between a change of ``scan_en`` and the next clock edge. ``scan_en`` is also the test enable of every clock gate in the block, which lets the gated registers shift.

The functional constraints of the top make setup into the scan inputs (SI) of the top's flops a false path, since with ``scan_en`` at 0 those flops capture D (specification, section Test). A chip-level SDC that times the block flat in functional mode should carry the same exception for those pins, or it will time scan hops that the flops do not capture.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on vertical M9 straps that are the supply pins (table above). The block's grid uses M1 and M2 rails, M5 straps over the spine, M6 and M7 straps over the whole block, and the main straps on M8 and M9 at a 10.8 um pitch. The lanes' grid ends in M5 straps, which the top's M6 straps pick up.

The 3% static IR-drop limit of each rail is shared as 1.0% inside the lane and 2.0% in the top's grid, since the drops add. Sign-off takes every M9 strap as an ideal source, so the chip's grid should reach each of them, and any drop in the chip's grid comes on top of the 3%.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - run
   * - lane
     - 1.0%
     - 0.54% (3.8 mV)
     - 0.50% (3.5 mV)
     - lane sign-off, release 1.4 run (bd5b1d1)
   * - top
     - 2.0%
     - 1.97% (13.8 mV)
     - 1.90% (13.3 mV)
     - top sign-off, release 1.4 run (bd5b1d1)

The block draws 442.2 mW on the bench's sustained workload, most of it in the lanes' memories (top sign-off, release 1.4 run (bd5b1d1); releases 1.2 and 1.3 read the same, release 1.1 441.5 mW). The figure rests on the memory power estimate below.

Feature source
--------------

The chip's feature source must keep these rules (interface, Tile request and feature stream):

- ``feat_in`` has no ready. The block accepts every beat, since it requests a tile only for a lane with a free tile set.
- Every request transferred on ``treq`` is answered with exactly 128 beats, in request order, with no gap required.
- Each answer begins no later than 256 cycles after its request's transfer, or right after the previous answer's last beat where that answer is still running. The block keeps at most four requests outstanding, and its sustained rate rests on this bound (specification, Sizes and margins).
- The source shares ``rst_n``. After a reset no beat of an earlier request may arrive. A beat with no request outstanding is dropped.

Result write-back
-----------------

Results leave on ``res_out`` in any order. The consumer must write each result to the slot (point index, camera mod 2), taking the camera from bits 278 to 276 of the result word. A point in a sector overlap gives one result from each of two neighbouring cameras, whose numbers always differ in parity, so its two results never share a slot. A consumer that writes by index alone loses one of them.

Timing
------

Every port path of the block meets its setup and hold budgets at every corner, and every path inside it meets setup and hold. The inputs ``pt_in_cfg`` and ``feat_in_data[229]``, which missed hold by 5.8 and 3.6 ps in the sign-off run at a07fabb, pass through a delay cell of the routed hold ECO before their input registers; their hold budget stays 0. The routed ECO puts delay cells before 39 capture pins whose worst hold path a lane launches (release 1.4 run), which it holds to 15 ps with the lanes' views because flat timing reads those paths up to 14 ps worse, and sizes three buffers for the slew limit, one of them on the input port ``feat_in_data[210]``.

.. list-table::
   :header-rows: 1

   * - check
     - worst slack (ps)
     - where
     - run
   * - setup, ``func``, SS, lanes as views
     - +11.3
     - the input ``feat_in_data[315]``; the output ``treq_valid`` +12.0
     - top sign-off, release 1.4 run (bd5b1d1)
   * - hold, FF, lanes as views
     - +3.3
     - a scan hop into ``u_merge.g_lane[2].capture_data[37]``
     - top sign-off, release 1.4 run (bd5b1d1)
   * - hold, TT / SS, lanes as views
     - +6.6 / +6.9
     - ``u_merge.g_lane[7].capture_data[114]`` to ``u_point_bus.data_stage[1][29]``
     - top sign-off, release 1.4 run (bd5b1d1)
   * - setup, ``func``, SS / TT / FF, flat
     - +10.7 / +96.4 / +125.3
     -
     - flat timing, release 1.4 run (bd5b1d1)
   * - hold, SS / TT / FF, flat
     - +3.3 / +4.6 / +3.3
     -
     - flat timing, release 1.4 run (bd5b1d1)
   * - setup, ``shift``, SS, lanes as views
     - +3,930.1
     -
     - top sign-off, release 1.4 run (bd5b1d1)

In release 1.1 (not in release 1.2) the routed hold ECO timed its delay cells on the extraction taken before they existed, so its log carries 72 STA-1651 warnings, eight for each of its nine cells, each naming a register whose D pin had moved to the cell's output. On those nets the ECO saw no wire from the old driver to the new cell and none after it: it read the hold of ``u_fill_bus.g_lane[7].valid_stage[1]`` at FF as +3.82 ps and kept an HB1xp67 there, where the sign-off of the same run reads +2.9 ps, the worst hold above. Sign-off extracts the final layout itself, and its SPEF connects all nine nets as routed, so the sign-off figures stand. From the build after release 1.1 the ECO reads a copy of the extraction in which each moved pin's wire ends at the new cell's input; re-timed on the release 1.1 database that copy gave the nine hold figures within 1 ps of the final extraction, and the release 1.2 run's ECO log has no STA-1651 warning.

Estimates
---------

The fakeram views are typical only, and their power is a placeholder. Every figure that rests on them is an estimate:

- the timing of every path through a memory at every corner, where the views stand in with derates of 0.90 and 1.10, twice those of the cells (lane sign-off and flat timing);
- the memory clock lead in each lane, every SRAM clock pin 43 to 55 ps ahead of the registers' mean at the tree step (lane clock tree, section Delay buffer trim and BUFx16f levels; the lanes of releases 1.3 and 1.4 are that lane);
- the block's power and each lane's, of which the memories take 39.3 mW of the lane's 51.9 mW on the workload (lane sign-off, release 1.3 run (19a4381));
- the IR drop at both levels, since the lanes' draw sets it;
- the memory part of the idle power ratio (238.4 mW busy on the final netlists, release 1.4 run (bd5b1d1), as in releases 1.0 to 1.3).

The sign-off configuration also carries the specification's estimate of 1.5 mW for each tile bank and 1.0 mW for each point memory.

Sign-off
--------

Release 1.3 is commit 19a4381. Both levels are signed off in its sign-off run (``make signoff`` from a clean clone with an empty build folder and the lock beside it, in three starts in the same folder, the second and third after fixes to the top's finish stage; run record: Release 1.3 sign-off run): the hardened lane's ``signoff run`` ended SIGNOFF PASS with 29 checks passing, and the block's ended SIGNOFF PASS with 30 checks passing, drc and LVS among them, each with the lock compared. The hand-off views of both levels were built and read back in that run, and the project's own checks, flat timing and the clock tree's layers among them, all passed.
