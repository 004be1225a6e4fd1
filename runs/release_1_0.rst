Release 1.0 sign-off run
========================

``make signoff`` once from a clean clone of commit c5dc179, with ``build/`` a link to an empty folder, on this machine (15 cores, 47 GB), with nothing else of the project's running but a CI dry run at its start (``.ci/run`` on a clean clone of the same commit with an empty HOME, five cores, 06:26 to 06:45: 6 passed, 0 failed). The flow ran on eight threads, the lane's ``signoff run`` on six beside the top's build, the top's on ten beside the project's own checks (``scripts/signoff.sh``). Times are UTC on 2026-12-26.

A first start at commit 64bab0a was stopped after 17 minutes, in the lane's global route, when the lane's sign-off on the ECO'd lane in the working build showed that the pending row for its hold misses would no longer match any miss (``nothing fails under the pending row ppu_lane:slack:hold/*/FF: remove the row``); commit c5dc179 removed that row and the top's setup and output-setup rows, and the run began again from an empty folder.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - verdict
     - figures
   * - build_lane (``make lane-final lane-abstract``)
     - 06:06
     - 07:08
     - pass
     - global placement 3.1 min, tree 3.0, global route 6.9, detailed route 34.5 (peak 24.0 GB, 0 markers), threshold-flavour ECO 98 cells (hold at FF -6.09 to +4.83 ps on the stage's own extraction), final report 2.6; port-register latency 224.1 / 178.6 / 155.3 ps at SS / TT / FF (the abstract's log)
   * - signoff_lane (``signoff run signoff/ppu_lane.toml -j 6``)
     - 07:08
     - 07:27
     - SIGNOFF PASS
     - 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults. Setup +12.2 ps, hold +4.8 ps, 38,943 timed endpoints, power 51.8 mW, cell area 7,286.8 um2, die 41,673 um2
   * - build_top (``make top-final``)
     - 07:08
     - 08:25
     - pass
     - global placement 8.2 min, tree 4.1, global route 8.2 (repair: 172 buffers for design rules, 112 hold buffers; setup +10.08 ps, hold +4.99 ps on global-route parasitics), detailed route 40.7 (peak 11.0 GB, 0 markers after 4 optimization passes), threshold-flavour ECO 321 cells (220 LVT to RVT, 60 RVT to LVT, 26 LVT to SLVT, 15 RVT to SLVT): setup at SS -4.99 to +10.04 ps, hold at FF -20.88 to -5.39 ps, slew 72 to 2 pins, on the stage's own extraction
   * - fourstate
     - 08:25
     - 08:27
     - pass
     - no unknown control output in 1,924 cycles (synthesised netlists)
   * - scan-shift-lane
     - 08:27
     - 08:28
     - pass
     - 4 of 4 chains (1,680 and 1,681 flops), final lane netlist
   * - scan-shift-top
     - 08:28
     - 08:32
     - pass
     - 8 of 8 chains (8,042 and 8,043 flops through the lanes), final netlists
   * - check-cells
     - 08:32
     - 08:32
     - pass
     - hold buffers lane 3.8%, top 1.8%; SLVT lane 10.7%, top 5.6%, whole block 10.3%
   * - check-shape
     - 08:32
     - 08:33
     - fail
     - lane 52.2%, 1.40:1, M5; channels 10.03 um; top M7; trunk buffer 6.9 um from the pin; trunk and H-tree 60.9% on M6 and M7 against 80% (fourth top 42.4%)
   * - flat-timing
     - 08:33
     - 08:47
     - fail
     - setup +1.18 / +100.35 / +144.90 ps at SS / TT / FF; hold +13.27 / +8.93 / -5.75 ps; insertion 730.3 / 586.4 / 508.2 ps (limit 595); lane skew 135.3 / 116.3 / 109.7 ps (limit 100)
   * - power-ratio
     - 08:47
     - 09:19
     - pass
     - idle power ratio 1.06% (standard cells 1.675 mW idle, 157.6 mW busy; SRAM 10.3 mW idle, 238.4 mW busy, estimates on placeholder views); 99.82% of pins annotated
   * - signoff_top (``signoff run signoff/volcano_ppu.toml -j 10``)
     - 08:25
     - 09:20
     - SIGNOFF FAIL
     - 25 passed; failed: clocks, record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults. drc 3,248 s (pass), levels pass (the lane's run says PASS), goals pass (die 398,620 um2, 500 points per 1,000 cycles), IR 1.97% (VDD) and 1.90% (VSS), power 441.5 mW, 63,768 timed endpoints
   * - views
     - 09:19
     - 09:20
     - pass
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels
   * - check-views
     - 09:20
     - 09:22
     - pass
     - each LEF against its GDS; one input and one output path of each Liberty within 0.5 ps (setup) and 3 ps (clock to output) of the routed netlist
   * - pictures
     - 09:22
     - 09:23
     - pass
     - floorplan and clock tree of each level, committed in runs/

The script's summary line: ``11 passed, 3 failed`` (check-shape, flat-timing, signoff_top); ``make signoff`` exited 2 after 196 minutes.

The top's sign-off
------------------

.. code-block:: text

   OPEN  slack        28 of 30 items passed
         fail hold/func/FF: -0.005392 ns, u_point_bus.data_stage[2][52]$_DFF_P_/QN to
              u_point_bus.g_lane[3].credit_stage[3]$_DFF_P_/SI; 13 of 26271 endpoints miss, by 0.04358 ns in all
         fail hold/shift/FF: the same, 13 of 36867 endpoints
   OPEN  electrical   9 of 13 items passed
         fail slew/func/SS: 2 pins over; worst place24805/A 0.3472 ns, place22725/A 0.3238 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst place24805/A 0.3241 ns
   FAIL  clocks       10 of 11 items passed
         fail pending/port_skew/func/SS/clk: nothing fails under the pending row
              volcano_ppu:clocks:port_skew/func/SS/clk: remove the row
   FAIL  record       20 of 21 items passed
         fail setup_slack_ns: 0.001176, recorded as -0.035002 (within 0.0189)
   PASS  drc          3 of 3 items passed, 3248 s
   SIGNOFF FAIL volcano_ppu (not signed off): 25 passed; failed: clocks, record; open: slack, electrical;
         not applicable: lock, frozen, antenna, rebuilt, faults

Both failures are out-of-date entries, not misses of the design: port skew now passes at every corner (35.1 / 38.1 / 41.8 ps at SS / TT / FF against 47.15 ps), and the setup figure of the record improved. The pending list was renewed after the run (the port-skew row removed, the hold and slew rows written for these misses with their attempts), and the check of the slack, clocks, electrical and record items ran again on the release's top with it, in its own folder and with ``--record``:

.. code-block:: text

   signoff run signoff/volcano_ppu.toml --only slack,clocks,electrical,record --record -j 12   (09:28 to 09:40)
   OPEN  electrical   9 of 13 items passed     (the 2 slew pins, on the renewed row)
   OPEN  slack        28 of 30 items passed    (the 13 hold endpoints at FF, on the renewed row)
   PASS  clocks       10 of 10 items passed
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL volcano_ppu (not signed off): 1 passed; open: slack, electrical

The lane's slack ran once more the same way, to record its hold figure (``--only slack,record --record``): slack 36 of 36 items passed, hold +4.826 ps written over the recorded -6.092 ps.

The report lists the five worst of the 13 hold misses: four bus stages between neighbouring columns, whose clocks come from different column taps (for example ``u_fill_bus.g_lane[6].valid_stage[3]`` to ``valid_stage[2]``, -5.3 ps, both registers and the NOR2 between them already RVT), and the input ``pt_in_valid`` into ``u_input.head_valid`` (-5.1 ps). The other eight are not listed by name. The ``feat_in_data`` inputs, which missed setup by 35.0 ps on the fourth top, now meet setup; none of them is among the five listed hold paths.

Flat timing
-----------

.. code-block:: text

   mode   corner   setup WNS     setup TNS    hold WNS      hold TNS  insertion lane skew top spread   clk slew
   func   SS            1.18          0.00       13.27          0.00     730.25    135.29     362.86      63.56
   func   TT          100.35          0.00        8.93          0.00     586.39    116.32     284.08      43.70
   func   FF          144.90          0.00       -5.75        -27.20     508.23    109.68     242.49      41.32

Register arrivals at SS by lane: u_lane0 and u_lane7 mean 689 ps, u_lane1 and u_lane6 670 ps, u_lane3 and u_lane4 630 to 633 ps, u_lane2 and u_lane5 621 ps. A separate STA session on the top's final netlist and SPEF (lanes as their slow views) read the column taps at 415.4 / 396.1 / 344.7 / 348.3 ps and the lanes' ``clk`` pins at 439 / 420 / 370 / 380 ps by column. The tree step balanced each column's mean over the top's registers and the lanes' port registers to 568.4, 564.1, 558.8 and 562.8 ps with 3, 2, 1 and 1 delay stages on the column taps (fourth top: 2, 1, 1, 0), and since those stages delay a column's lanes with its registers, the columns whose top registers arrive early got late lanes. The fourth top's lanes spread 18 ps between their means; these 69 ps. The release top differs from the fourth top from synthesis on, since it reads the views of the ECO'd lane (column sinks 604 / 784 / 1592 / 1040 against 600 / 791 / 1589 / 1040).

Not run or not judged
---------------------

- The lock check was not applicable in both sign-off runs: the clone has no lock file beside it. In the working checkout, a lane run on the same ECO'd lane compared the lock and passed it (2 of 2 items).
- The lane's drc ran on 90 of the die's 450 windows, as the command samples them (``--seed`` draws others); no other draw was run.
- ``make test`` was not part of this run; its dry run on a clean clone of the same commit passed (above).
