Top sign-off
============

First full run
--------------

``signoff run signoff/volcano_ppu.toml -j 8`` on the routed top of commit 993baea (lanes as the views of the routed lane of commit dbf830a), with the pending list of commit 6e93a6a, which then held only timing and electrical rows for the top. The run took 91 minutes, 89 of them in drc (853 windows).

.. code-block:: text

   PASS  lock, size, placement, design, structure, crossings, grid, macros, parasitics, corners, coverage,
         bench, power, exceptions, constrained, sdc, routing, mutants, lvs, drc (3 of 3, 5349 s), goals
   OPEN  electrical   7 of 13 items passed     (slew, on the pending list)
   OPEN  slack        19 of 30 items passed    (scan ports, scan_en, FF hold; on the pending list)
   FAIL  equiv        fail macros: 8 of 5240 macro inputs differ from the synthesised netlist: u_lane7/scan_in[0] ...
   FAIL  rtl          error registers: 1 of 10595 registers' next states are undecided, with differences elsewhere:
                      u_config.chain_data[62]
                      fail macros: 8 of 5240 macro inputs differ from the RTL: u_lane7/scan_in[0] ...
   FAIL  gatesim      0 of 22 items passed: lane_result.sv:133: Assertion failed in volcano_ppu_tb.dut.u_u_lane6.u_result
                      (from seed2, and from all ones)
   FAIL  ir           drop/VDD: 2.1267 % (at most 2), 14.9 mV at u_lane4; drop/VSS: 2.1436 % (at most 2), 15 mV at u_lane3
   FAIL  clocks       slew/func/TT: 191.12 ps (at most 60), u_point_bus.data_stage[1][30]$_DFF_P_/CLK; 5 of 10572 pins over
                      slew/shift/TT: the same
                      port_skew/func/TT/clk: 0.06472 ns (at most 0.04715), u_clock.input_seen$_DFF_P_/CLK at 0.5012,
                      mean 0.5659; 2 of 969 port registers over
                      port_skew/func/FF/clk: 0.08415 ns (at most 0.04715), u_clock.input_seen at 0.3934, mean 0.4775
   FAIL  levels       ppu_lane: build/signoff/ppu_lane/report.json says OPEN, but changed since: rtl/lane_sort.sv ...
   ERROR record       runs/signoff.csv has no row for volcano_ppu
   SIGNOFF FAIL volcano_ppu (not signed off): 21 passed; failed: gatesim, equiv, rtl, ir, clocks, levels, record;
                open: slack, electrical

Power on the workload: 437.5 mW (lanes 8 x 51.1 mW from the lane's own run).

Causes and what was done
------------------------

- equiv and rtl, macros: each top chain now runs through a share of the top's flops into its lane's ``scan_in[0]``, which the synthesised netlist and the RTL tie to the port ``scan_in[k]``. The lane reads that pin only while ``scan_en`` is high, so ``[[inserted]]`` now holds ``ppu_lane/scan_in[0]`` at 0 as well as ``scan_en`` (commit c5035f6). ``signoff run --only equiv`` with that setting: PASS, 6 of 6 items. In rtl the undecided register ``u_config.chain_data[62]`` counted as an error only because other points differed.
- gatesim: the top's gate-level runs simulate the lanes from their RTL, starting from random register states, and the lane's simulation-only check in ``lane_result`` fired at the first edge, before any reset had reached it. The checks of ``lane_result``, ``lane_sort`` and ``lane_prefetch`` now wait for the first reset (commit 0bb9e8c); the lane's netlist is byte-for-byte unchanged, so the routed lane stands.
- levels: follows from that RTL change; the lane's sign-off run is repeated on the same routed lane.
- ir: the eight lanes set the drop; the grid's M8 and M9 straps now stand at a 10.8 um pitch (runs/top_ir_drop.rst).
- clocks, port skew: ``u_clock.input_seen`` and ``u_clock.reset_sample`` (``valid_sample`` and ``reset_sample`` in the RTL) sit on the free branch, whose delay chain of BUFx4f stages is balanced to the top's registers at SS. The chain is all cell delay, while the gated tree has long M6 and M7 wires, so at TT and FF the chain runs 65 and 84 ps ahead of the mean, against a 47 ps window. Not fixed in this round: adding delay cannot bring SS, TT and FF all within the window (a chain late enough for FF would be 62 ps late at SS); the free branch needs wire like the tree's.
- clocks, slew: five register clock pins at 191 ps at TT against the SDC's 60 ps; not yet traced.
- record: the next run is made with ``--record``.

Second routed top
-----------------

Built by ``make top-final`` (eight threads) from commit 706f290 with the fixes above and three more: each chain's head and tail are the top registers nearest its ``scan_in`` and ``scan_out`` pins, ``scan_en`` has a buffer tree by location (299 leaf buffers, 25 column buffers, one root, after the 251 buffers of the placer's repair were removed), and the top frees the HB1xp67 to HB4xp67 hold cells. The clock tree added 8 buffers for far sinks of the builder's clusters and took the root gate's enable register's clock from stage 8 of the free branch (396 ps at the stage, 585 ps at the register, against a mean of 668 ps). Global routing: 0 overflow, setup -53.2 ps and hold -19.1 ps on global-route parasitics after repair (repair at that stage took 35 minutes). Detailed routing: 0 markers in 51 minutes.

``signoff run`` with every check but drc (``-j 4 --record``, 24 minutes; drc ran in a run of its own, below):

.. code-block:: text

   PASS  lock, size, placement, design, structure, crossings, grid, equiv (6 of 6), macros, parasitics, corners,
         coverage, lvs, bench, power, rtl (7 of 7), exceptions, constrained, sdc, routing, gatesim (22 of 22),
         ir (2 of 2), mutants, goals
   FAIL  slack        setup/func/SS: -0.099009 ns, feat_in_data[92] to u_fill_bus.beat_data[92]; 210 of 26271 endpoints miss
                      hold/func/FF and hold/shift/FF: -0.035502 ns, u_clock.input_seen/QN to u_clock.quiet_count[2]/D; 13 miss
                      pulse_width/func/SS, TT, FF: -0.13256 ns, u_clock.gate_enable/CLK
                      pending rows for output_setup/func and setup/shift: nothing fails under them any more
   FAIL  clocks       port_skew/func/SS: 0.059782 ns (at most 0.04715), u_fill_bus.beat_data[280]/CLK; 111 of 965 over
                      port_skew/func/TT: 5 over; port_skew/func/FF: u_clock.input_seen at 0.4451, mean 0.4957; 3 over
                      slew/func/TT and slew/shift/TT: 575.1 ps (at most 60), u_clock.gate_enable/CLK; 1 of 10572 pins over
   FAIL  electrical   slew: 257 pins over at SS, 7 at TT, 3 at FF (worst u_clock.gate_enable/CLK 607 ps, output727/Y 531 ps)
                      capacitance: 3 pins over (output727/Y 28.06 fF against 23.04)
   OPEN  levels       ppu_lane: report.json says OPEN
   SIGNOFF FAIL volcano_ppu (not signed off): 24 passed; failed: slack, clocks, electrical; open: levels; not run: drc

Figures: IR drop 1.82% (12.7 mV), power 437.2 mW (409.1 mW of it the lanes), 43,151 cells of 7,023 um2, clock latency 767 ps at SS (mean), skew 195 ps, port skew 138 ps.

What changed against the first routed top:

- Fixed: the scan ports (scan_out -291 ps, scan_in -219 ps), ``scan_en`` in shift (-4.86 ns; shift setup now +1.28 ns flat at SS), the 37 scan hops short of hold at FF, the five far clock pins at 191 ps, the IR drop (2.13% to 1.82%), equiv, rtl and gatesim.
- New misses (the first two caused by changes of this round; the first routed top met the other two paths in sign-off, and its flat run already showed 13 ps of the hold miss):

  - The root gate's enable register now takes its clock over an unbuffered wire from the middle of the free branch to the west end, added after the tree's wire repair: 607 ps of clock slew at SS and a pulse-width miss. The register must stand by its stage, or the wire must be buffered before repair.
  - Freeing the HB hold cells let hold repair turn output buffers into HB1xp67 cells, three of which drive 70 um to the east-edge pins of ``res_out_data`` (28 fF against 23, 531 ps). Hold-buffer area fell only from 12.6% to 12.1% (8,329 cells of 849.9 um2 against 12,292 of 896.2 um2), since the repair used the larger HB cells.
  - The fill bus's input registers at the east end are clocked 60 ps before the mean at SS, so ``feat_in_data`` misses its 470 ps budget by up to 99 ps (210 endpoints); at global route the same paths read -53 ps. The fill bus's input registers hang from column tap 3 (trunk, root gate, column tree east, tap 3, the four stages of ``top_delay_3``, then the builder's tree of that tap). Each column's registers are balanced to its own lanes' port registers at SS, and the east column's lanes were the earliest (649 ps against 674 ps in column 0 at the tree step), so the whole east column stands early against the mean of all port registers. Balancing every column to one target, the latest column's, would remove that spread at the cost of about 30 ps more insertion in the east.
  - 13 endpoints miss hold at FF by up to 35.5 ps; the five worst paths start at the free branch's input registers and end in gated registers, the free chain running ahead of the gated tree at FF (the first top's flat run showed 13 ps of this).

drc on the second routed top ran in a run of its own (``signoff run --only drc -j 7``, 84 minutes, beside the other runs):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5058 s
         note: the deck ran on 853 of the die's 4264 windows; --seed draws others
         note: 497348 markers lie in 18 rules that stock blocks break too, and are not judged

With the pending rows of commit 57ad7c3, ``signoff run --only slack,clocks,electrical -j 4`` then read all three as OPEN (slack 24 of 30, clocks 5 of 10, electrical 1 of 13 items passed), so across the three runs every check of the second routed top has run: 25 pass, slack, clocks and electrical are open on the pending list, levels is open while the lane is. No single run has yet given that verdict.

Flat timing of the second routed top
------------------------------------

``make flat-timing`` (both levels' final netlists and SPEF, func and shift at SS, TT and FF, two sessions at a time, about 5 minutes each), routed top of commit 706f290 with the routed lane of commit dbf830a:

.. code-block:: text

   mode   corner   setup WNS     setup TNS    hold WNS      hold TNS  insertion lane skew top spread   clk slew
   func   SS         -115.31     -10421.54        8.88          0.00     929.22    174.67     208.67     606.89
   func   TT           45.42          0.00        5.98          0.00     740.47    159.87     156.49     575.10
   func   FF          122.74          0.00      -34.24       -170.17     636.92    151.78     128.28     558.22
   shift  SS         1278.88          0.00        8.88          0.00     929.22    174.67     208.67     606.89
   shift  TT         2275.90          0.00        5.98          0.00     740.47    159.87     156.49     575.10
   shift  FF         2804.31          0.00      -34.24       -170.17     636.92    151.78     128.28     558.22

At SS the mean register arrival is 779.7 ps (the top's own 764.7 ps), 93.9 ps of it the SDC's driver and the port wire; lanes' registers arrive from 754.5 to 929.2 ps, the top's from 664.8 to 873.5 ps. The setup misses at SS are ``feat_in_data`` into the fill bus (as in sign-off, a few ps worse flat), the hold misses at FF the free branch's registers (as in sign-off). Shift setup now passes at every corner (``scan_en`` tree). Insertion (929 ps against 595) and lane skew (175 ps against 100, with the lane's own spread of 111 ps inside it) are unmet at every corner; the clock-slew figure is u_clock.gate_enable's pin.

Third routed top
----------------

Built by ``make top-final`` (eight threads) from commit 076a031, with the changes of the tree step and of repair that runs/top_clock_tree.rst lists under its third top: columns to one target, the free branch copied from the gated path, the enable register beside its stage, hold cells free only in timing repair, design repair 20% inside the slew and capacitance limits. Global route: no overflow; detailed route: 0 markers in 47 minutes.

One full ``signoff run signoff/volcano_ppu.toml -j 6 --record`` with the pending list of commit 076a031, 86 minutes (drc the longest, 5144 s, on 853 of 4264 windows):

.. code-block:: text

   PASS  lock, size, structure, placement, crossings, design, grid, equiv (6 of 6), bench, parasitics, corners,
         macros, coverage, power, gatesim (22 of 22), rtl (7 of 7), routing, exceptions, constrained, sdc, ir,
         lvs (7 of 7), mutants, drc (3 of 3)
   OPEN  electrical   9 of 13 items passed: slew/func/SS 40 pins over, worst _22166_/Y 0.4048 ns (at most 0.32);
                      slew/func/TT 1 pin, place24273/A 0.3223 ns; the same in shift
   OPEN  slack        25 of 30 items passed: setup/func/SS -0.062288 ns, feat_in_data[22] to
                      u_fill_bus.beat_data[22]$_DFF_P_/D, 3 of 26271 endpoints; hold/func/FF -0.0116 ns,
                      feat_in_data[60] to u_fill_bus.beat_data[60]$_DFF_P_/D, 5 endpoints (four feat_in_data
                      inputs and u_point_bus.data_stage[2][46] to data_stage[3][46], -6.0 ps);
                      hold/func/TT -0.004566 ns, 1 endpoint; hold in shift the same
   OPEN  clocks       8 of 10 items passed: slew/func/TT and slew/shift/TT 60.356 ps (at most 60),
                      u_point_bus.g_lane[4].credit_stage[2]$_DFF_P_/CLK, 1 of 10572 pins
   OPEN  levels       0 of 1 items passed (the lane is OPEN)
   SIGNOFF OPEN volcano_ppu (not signed off): 25 passed; open: slack, clocks, electrical, levels

Figures: power 437.5 mW, IR drop 1.82% (VDD) and 1.80% (VSS), 27,148 cells at synthesis, 7,135.2 um2 of cells after layout, 1.18 m of wire.

What changed against the second routed top:

- Fixed: port skew (the fill bus's input registers 60 ps early at SS, the free branch 51 ps early at FF), the pulse-width miss and the 607 ps clock slew on ``u_clock.gate_enable``, the three output buffers over the capacitance limit, the 13 hold misses at FF from the free branch. ``feat_in_data`` into the fill bus went from 210 endpoints and -99 ps to 3 endpoints and -62 ps at SS; slew from 257 pins to 40 at SS.
- Still open: the fill bus's inputs, whose setup (3 endpoints) and hold (4 at FF, 1 at TT) miss on different bits, and one point-bus stage at FF (-6.0 ps). The setup misses carry a 201 ps HB4xp67 that repair after global routing added for hold; the worst hold miss carries no hold cell and 61 ps from pin to register. Each needs a change of one cell on the routed top, which is the work of an ECO step that the top does not have yet. One clock pin is 0.36 ps over the 60 ps slew limit at TT. The 40 pins over the slew limit at SS were repaired at global-route parasitics with a 20% margin and still read up to 405 ps with the extracted parasitics.
- Hold-buffer area is unchanged at 12.1% (``make check-cells``: 8,475 hold buffers of 864.8 um2 in 7,135.2 um2), so freeing the hold cells for the whole flow had not been what set it. The 15 ps hold margin at the tree and global-route steps is the next suspect (hold repair after the tree found 6,531 endpoints inside it); a smaller margin has not been tried.

Flat timing of the third routed top
-----------------------------------

``make flat-timing`` (both levels' final netlists and SPEF), routed top of commit 076a031 with the routed lane of commit dbf830a:

.. code-block:: text

   mode   corner   setup WNS     setup TNS    hold WNS      hold TNS  insertion lane skew top spread   clk slew
   func   SS          -75.61       -154.42        7.38          0.00     879.99    140.94     364.82      65.52
   func   TT           83.13          0.00        5.24          0.00     705.34    137.76     281.19      60.36
   func   FF          132.11          0.00       -7.24         -8.44     610.61    135.38     239.82      58.57
   shift  SS         1302.79          0.00        7.38          0.00     879.99    140.94     364.82      65.52
   shift  TT         2326.25          0.00        5.24          0.00     705.34    137.76     281.19      60.36
   shift  FF         2863.51          0.00       -7.24         -8.44     610.61    135.38     239.82      58.57

At SS the lanes' registers arrive from 739.1 to 880.0 ps (the lanes of column 1, u_lane1 and u_lane6, about 21 ps before the others), the top's from 494.6 to 859.5 ps; the top's earliest register is the root gate's enable register, clocked about 275 ps early on purpose, which sets the top spread. The worst setup path is ``feat_in_data[22]`` into the fill bus (as in sign-off, 13 ps worse flat); the worst hold path at FF is ``u_point_bus.data_stage[2][46]`` to ``data_stage[3][46]`` (-7.2 ps flat, -6.0 ps in sign-off). Insertion (880 ps against 595) and lane skew (141 ps against 100) are still unmet at every corner. ``make scan-shift-top``: 8 of 8 chains of 8,042 flops. ``make fourstate``: PASS, 1,924 cycles. ``make check-shape``: top layers to M7, channels 10.02 um. ``make power-ratio`` on the final netlists with their SPEF: 0.93% (1.417 mW of standard-cell power idle against 153.1 mW busy; SRAM power 238.4 mW busy, an estimate from the placeholder fakeram views), 99.82% of the pins annotated.

make signoff from an empty build folder
---------------------------------------

``make signoff`` ran in a fresh clone of commit ae4a994 with an empty ``build/`` (16:51 to 20:50), on the flow that built the second routed top:

.. code-block:: text

   PASS build_lane       77 minutes; netlist and the three Liberty views byte for byte those of the recorded lane
   PASS signoff_lane     SIGNOFF OPEN ppu_lane: 24 passed; open: rtl, routing, electrical (23 minutes, beside the top's build)
   PASS build_top        111 minutes; netlist the same as the second routed top's (same instances and nets, in another order)
   PASS fourstate, scan-shift-lane, scan-shift-top, check-shape, power-ratio (0.89%)
   FAIL check-cells      top hold-buffer area 12.1% (limit 10)
   FAIL flat-timing      the second top's misses (func setup -115 ps at SS, hold -34 ps at FF, insertion, lane skew)
   FAIL signoff_top      the run was killed by the kernel's out-of-memory killer 13 minutes in (rtl had passed),
                         while the third top's full run shared the machine
   8 passed, 3 failed

The top's sign-off step was then run again alone in the same folder (``signoff run signoff/volcano_ppu.toml -j 6``, 20:42 to 22:10, drc 4992 s on 853 windows):

.. code-block:: text

   PASS  size, structure, placement, design, crossings, grid, equiv (6 of 6), parasitics, corners, macros, bench,
         coverage, exceptions, constrained, sdc, power, gatesim (22 of 22), routing, rtl (7 of 7), ir, lvs, mutants,
         drc (3 of 3), record
   OPEN  electrical   1 of 13 items passed    OPEN  slack   24 of 30    OPEN  clocks   5 of 10    OPEN  levels
   SIGNOFF OPEN volcano_ppu (not signed off): 25 passed; open: slack, clocks, electrical, levels
   figures: setup_slack_ns=-0.08638 hold_slack_ns=-0.034544 power_mw=437.17 cell_area_um2=7023.2

This is the first single run of the second routed top's design to give a verdict. Its netlist holds the same instances and nets as the recorded second top, but its routing differs (the SPEF is not the same file), so its figures differ a little: setup -86.4 ps on 199 endpoints against -99.0 ps on 210, hold -34.5 ps on 12 endpoints against -35.5 ps on 13. The lane's rebuild, by contrast, gave the recorded lane's figures to the last digit.

Fourth top, first attempt (the lane of d5e44b6, commit 76e39ce)
----------------------------------------------------------------

Built with ``make top-final`` on eight threads from the fourth routed lane's views. The tree step balanced the columns' registers to their lanes' port registers within 7 ps at SS and the column means to 550.7 to 564.7 ps (third top 669 ps); the free-clock registers stood at 559.5 ps against a mean of 563.1 ps, and at FF 3.2 ps before it. Global route left no overflow; repair after it met setup (+10.5 ps) and left hold at -7.5 ps on ``u_fill_bus.beat_data[151]`` (``RSZ-0064``), with -37.5 ps of setup in the final estimate. Detailed routing did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 171.    (15th iteration)
   116 Short, 49 Metal Spacing, 6 Lef58EolKeepOut, all at y = 177.5 to 178.0 um on M5 and M6
   violation type: Short  srcs: net:res_data\[1210\] net:VSS  bbox = (938.9970, 177.4890) - (939.1070, 177.5040) on Layer M6

Every marker lay on the spine edge of the lower lane row (y = 177.93 um), where the lanes' pins are: with the new lane height, a pair of the top grid's M6 straps (offset 0.513 um, pitch 5.4 um) lay across that edge, and the wires from the pins had no room to leave. The run was stopped at the 18th iteration, the M6 offset set to 4.2 um (the pairs now stand 1.5 um below the lower row's edge and 1.0 um above the upper row's, checked on the new floorplan), and the top built again from its floorplan.

Fourth top, second attempt: global route stopped
-------------------------------------------------

With the M6 pairs moved, floorplan, placement and the tree ran again (column means 544.9 to 552.5 ps at SS, free-clock registers within 3 ps of the top's mean at FF, the enable register's clock at 293.5 ps, 807 hold buffers after the tree). Repair after global route stopped in the incremental global route:

.. code-block:: text

   30* | 4 | 12 | 0 | 0 | 0 | -0.0% | -451.068 | -170.9 | -682.0 | 9 | u_input.skid_data\[53\]$_DFF_P_/SI
   40* | 1 | 10 | 0 | 0 | 0 | -0.0% |  -64.974 | -170.9 | -282.2 | 9 | u_input.skid_data\[53\]$_DFF_P_/SI
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (31, 354) usage=65535 limit=3300

Setup repair ran back and forth on a scan hop near the west pins, and the global router's edge usage wrapped below zero. The flow times scan hops at the functional period, while sign-off holds ``scan_en`` at 0 in ``func`` and judges the hops against the 10 ns shift clock, so the repair hook after global route now leaves the setup of paths into SI out of repair (their hold is still repaired). The rerun of global route: no overflow, setup repaired to +13.0 ps and hold to +5.0 ps (145 hold buffers), with -117.1 ps of setup and -0.2 ps of hold in the hook's final estimate.

Fourth routed top (flow of commit 1cbcaa1)
------------------------------------------

The third attempt ran global route with the scan hops out of setup repair, then detailed routing (0 markers, ten optimization iterations) and the finish stage, on eight threads. Sign-off ran in two parts beside the own checks: ``signoff run --only`` every check but drc, with ``--record``, on eight threads, and drc alone on five.

.. code-block:: text

   SIGNOFF FAIL volcano_ppu (not signed off): 24 passed; failed: slack, clocks; open: electrical, levels;
     not applicable: frozen, antenna, rebuilt, faults, record; not run: drc
   fail setup/func/SS: -0.035002 ns, feat_in_data[14] to u_fill_bus.beat_data[14]$_DFF_P_/D; 7 of 26271 endpoints miss
   fail output_setup/func/SS: -0.000204 ns, u_tile_arb.treq_tile_x[2]$_DFFE_PP_/QN to treq_tile_x[2]; 1 of 315 endpoints miss
   fail hold/func/FF: -0.007644 ns, feat_in_data[431] to u_fill_bus.beat_data[431]$_DFF_P_/D; 16 of 26271 endpoints miss
   fail port_skew/func/SS/clk: 0.049373 ns (at most 0.04715), u_fill_bus.beat_valid$_SDFF_PN0_/CLK at 0.6306, mean 0.5812
   fail slew/func/SS: 51 pins over; worst _22447_/Y 0.4207 ns (at most 0.32)

Slack and clocks failed because the pending list of the third top named other items (the TT hold miss and the clock-pin slew are gone); the rows were written again for these misses, and ``--only slack,clocks,electrical`` ran again with them (own ``--out``): ``SIGNOFF PARTIAL``, open slack (26 of 30 items), clocks (9 of 10) and electrical (11 of 13), every miss on the pending list. The drc run was stopped for the session's end after 49 of its 808 windows in about 20 minutes (the third top's 853 windows took 86 minutes on six threads with nothing beside them), so drc is not judged on the fourth top.

.. list-table::
   :header-rows: 1

   * - figure
     - third top (076a031)
     - fourth top (1cbcaa1)
   * - die
     - 423,619 um2
     - 398,619 um2 (goal 400,000)
   * - setup, func SS
     - -62.3 ps, 3 endpoints
     - -35.0 ps, 7 endpoints; one output -0.2 ps
   * - hold, FF / TT
     - -11.6 ps (5) / -4.6 ps (1)
     - -7.6 ps (16) / met
   * - port skew
     - met
     - 49.4 ps at SS on 2 of 965 (47.15 ps)
   * - clock-pin slew at TT
     - 60.36 ps on one pin
     - met
   * - slew over 320 ps at SS
     - 40 pins, 405 ps
     - 51 pins, 420.7 ps
   * - mean register arrival at SS (sign-off)
     - about 669 ps at the tree step
     - 581.2 ps
   * - IR drop
     - 1.82%
     - 1.97%
   * - power on the workload
     - 437.5 mW
     - 441.6 mW
   * - hold buffers, share of the top's cell area
     - 12.1% (8,475)
     - 2.1%
   * - flat insertion SS / TT / FF
     - 880 / 705 / 611 ps
     - 674.4 / 536.5 / 474.4 ps
   * - flat skew across lanes SS / TT / FF
     - 141 / 138 / 135 ps
     - 84.2 / 70.9 / 71.9 ps
   * - flat setup / hold at SS, TT, FF
     - -75.6 / +83 / +132; +7.4 / +5.2 / -7.2 ps
     - -41.9 / +94.4 / +162.8; -6.3 / -3.9 / -4.0 ps

The ``feat_in_data`` conflict remains the top's main miss: hold repair after global route puts HB4xp67 cells (121 ps at SS) on the inputs whose hold is short at FF, and with about 550 ps of clock on each side the 5% derates cost some 55 ps of the 470 ps budget. Flat hold misses at SS and TT are paths from ``u_lane3``'s result registers into ``u_merge.g_lane[3].capture_data``, which the top alone reads with the lane's views and meets; at FF the flat miss is the lane's own capture-to-interpolator path. Flat timing also times the scan hop from ``u_lane4``'s scan output into ``u_input.skid_data[53]/SI`` at the functional period (-31.3 ps at SS); sign-off holds ``scan_en`` at 0 in ``func`` and meets it in ``shift``.
