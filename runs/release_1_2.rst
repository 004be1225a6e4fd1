Release 1.2 sign-off run
========================

``make signoff`` from a clean clone at ``/work/rel12``, beside the working checkout so that the lock is compared, with ``build/`` a link to an empty folder, on this machine (15 cores, 47 GB), pinned to 14 of the cores. The flow ran on eight threads, the lane's ``signoff run`` on six beside the top's build, the top's on ten beside the project's own checks (``scripts/signoff.sh``). Times are UTC on 2026-12-27.

The run had two starts in the same folder. The first, at commit 83fffc6 (the flow of the build after release 1.1, later commits documents only), built both levels from nothing; the top's sign-off then failed on slack and electrical, and the run was stopped in its own checks. Commit abd3af2 changed only the top's finish stage (the routed hold ECO, ``flow/scripts/eco_hold.tcl``, its settings in ``mk/eco.mk`` and the finish stage's hash in the Makefile); the clone was moved to it and ``make signoff`` started again in the same folder. Its lane steps found every stamp equal, and the top's build ran only the finish stage, since the stamps of synthesis to detailed routing were unchanged. Release 1.2 is commit abd3af2; every figure below is from the second start unless the first is named.

Beside the run, on the remaining cores: a trial of the tree routed first with one-track strips on a copy of the same placement (seven threads, then four; runs, Top clock tree routed first, section Tree routed first with one-track strips), a one-thread trace of the wire buffers in the top's register tree, and the routed hold ECO of commit abd3af2 on a copy of the first start's finished top (eight threads, 10 minutes, while the first start's own checks ran). From 18:23 to 18:43 the first start's lane sign-off and top build ran beside the trial's routing with more threads than cores (21 on 15), and at other times the run, the trial and the what-if below used up to 18 threads on 15 cores for spells of some minutes. Thread counts change no result of the flow here, only its times, since each stage's own count was fixed.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - verdict
     - figures
   * - first start: build_lane (``make lane-final lane-abstract``)
     - 17:27
     - 18:23
     - pass
     - global placement 2.7 min, tree 3.3, global route 5.1, detailed route 31.6 (0 markers, peak 23.0 GB), threshold-flavour ECO 93 cells (setup +14.31 ps at SS, hold +2.99 ps at FF on the stage's own extraction), final report 2.3; port-register latency 208.9 / 168.8 / 148.6 ps at SS / TT / FF. Final netlist, DEF (but its header), Liberty views, LEF and latency files byte for byte those of the build after release 1.1
   * - first start: signoff_lane (``signoff run signoff/ppu_lane.toml -j 6``)
     - 18:23
     - 18:43
     - SIGNOFF PASS
     - see the second start, which gave the same figures
   * - first start: build_top (``make top-final``)
     - 18:23
     - 19:55
     - pass
     - global placement 14.1 min; tree 3.7 min (column means 512.6 / 512.2 / 517.6 / 519.6 ps at the lanes' port registers, 511.0 / 513.6 / 509.0 / 526.5 ps at the top's registers, no column stage; free-clock registers 520.8 ps against 517.8); global route 8.0 min (0 overflow, 138 buffers for design rules, 293 hold buffers in the repair's last pass; the repair ended at setup +11.12 and hold +5.00 ps, and after legalisation the stage read setup -73.17 and hold -6.15 ps on global-route parasitics); detailed route 45.1 min (0 markers, peak 11.3 GB); threshold-flavour ECO 314 cells: setup at SS -29.23 to +10.13 ps, hold at FF -4.94 to +4.41 ps, slew 70 to 5 pins, on the stage's own extraction and the flow's SDC; routed hold ECO (sign-off's functional SDC): setup at SS -2.60 ps, 1 delay cell, hold at FF +1.43 to +3.58 ps, routed clean; final report 4.2 min. ``3_place.odb`` is byte for byte that of the working build's restart after release 1.1
   * - first start: signoff_top (``signoff run signoff/volcano_ppu.toml -j 10``)
     - 19:55
     - stopped 20:15
     - FAIL (two checks)
     - electrical: 5 pins over the slew limit at SS, the worst ``place24369/A`` at 331.4 ps against 320 (the inputs of five BUFx3 repeaters, each driven by a BUFx3 SLVT over 128 to 132 um); slack: ``output_setup/func/SS`` -2.67 ps, ``u_tile_arb.treq_tile_y[5]`` to ``treq_tile_y[5]``, 1 of 315 endpoints. The 27 other checks that had ended passed (lock, size, structure, placement, crossings, design, equiv, grid, parasitics, corners, bench, macros, coverage, exceptions, constrained, clocks, sdc, gatesim, power, rtl, routing, ir, mutants, lvs among them); drc had not ended
   * - first start: own checks
     - 19:55
     - stopped 20:15
     - 
     - fourstate, scan-shift-lane (4 of 4), scan-shift-top (8 of 8) and check-cells passed; check-shape failed (tree layers 44.3%); flat-timing failed (setup -1.42 ps at SS on the output ``treq_tile_y[5]``, insertion 599.48 ps at SS); power-ratio was stopped
   * - fix (commit abd3af2)
     - 20:15
     - 20:18
     -
     - The threshold-flavour ECO reads the flow's SDC, whose port budgets count from the reference register that the tree step chose; on sign-off's SDC, read after the extraction, the same output path read 13 ps worse. The routed hold ECO, which reads sign-off's SDC, now also moves combinational cells of a path under 5 ps of setup to a faster flavour and steps the driver of a pin over its slew limit to the next larger buffer, each where its pins keep 10 ps of hold, and legalises and routes the resized cells' nets with its delay cells. On a copy of the first start's finished top: one BUFx16f to LVT, five BUFx3 drivers to BUFx4f, setup +8.97 ps at SS, hold +3.58 ps at FF, no pin over the slew limit, 10 nets routed clean in 539 s
   * - second start: build_lane
     - 20:19
     - 20:19
     - pass
     - every stamp equal; nothing rebuilt
   * - second start: signoff_lane
     - 20:19
     - 20:38
     - SIGNOFF PASS
     - 29 passed, lock among them; not applicable: frozen, antenna, rebuilt, levels, faults. Setup +14.3 ps (func SS, ``project_word[15]`` to ``u_project.s1_rows[243]``), hold +0.6 ps at FF (the input ``cfg_in_data[36]`` to ``u_config.word[36]``), +7.2 ps at TT, +15.2 ps at SS; port skew 19.0 / 21.0 / 23.7 ps at SS / TT / FF (limit 47.15); clock-pin slew 37.2 ps at TT; worst slew 306.0 ps (FF); power 51.89 mW; IR 0.54% VDD / 0.50% VSS; drc the deck's 258 rules (1,044 s); mutants 28 of 30 and 19 of 20; lines and branches 100%; gatesim 24 of 24
   * - second start: build_top (finish stage only)
     - 20:19
     - 20:38
     - pass
     - fill, threshold-flavour ECO as in the first start (314 cells), routed hold ECO: setup at SS -2.60 to +8.97 ps (one BUFx16f to LVT on ``treq_tile_y[5]``'s path), five BUFx3 drivers to BUFx4f SLVT, slew 5 pins to 0, one delay cell (hold at FF +1.43 to +3.58 ps), 12 nets routed clean (488 s, peak 15.9 GB), no STA-1651 warning; final report 4.2 min
   * - fourstate
     - 20:38
     -
     - pass
     - no unknown control output in 1,924 cycles checked
   * - scan-shift-lane
     -
     -
     - pass
     - 4 of 4 chains
   * - scan-shift-top
     -
     -
     - pass
     - 8 of 8 chains, final netlists
   * - check-cells
     -
     -
     - pass
     - hold buffers lane 4.2%, top 2.4%; SLVT lane 10.6%, top 5.5%, whole block 10.2%
   * - check-shape
     -
     - 20:45
     - fail
     - lane 52.2%, 1.40:1, M5; channels 10.03 um; top M7; trunk buffer 6.9 um from the pin; trunk and H-tree 44.3% on M6 and M7 by the path-traced measure (635 of 1,434 um in 11 nets, 10 pin-access nets not counted) against 80% in every net; 9 nets below, among them ``column_tap_0_clk`` 0%, ``column_tree_west_clk`` 48%, ``column_tree_west_repeater_clk`` 0%, ``net28913`` 0%, ``clock_trunk`` 0%
   * - flat-timing
     - 20:45
     - 20:57
     - fail
     - func setup +7.80 / +116.23 / +154.60 ps at SS / TT / FF; hold +13.41 / +7.22 / +3.30 ps; insertion 599.48 / 483.20 / 425.67 ps (limit 595); lane skew 78.11 / 75.34 / 75.97 ps (limit 100); clock-pin slew 67.85 / 46.70 / 39.01 ps; shift alike. The only miss is the insertion at SS: the latest clock pins are 53 of the top's registers in column 0 (599.5 ps at the latest), all behind one repair buffer of that column's register tree; the lanes' latest register is 578.2 ps
   * - power-ratio
     - 20:57
     - 21:24
     - pass
     - idle ratio 1.05% (cells 1.661 mW idle; SRAM 238.380 mW busy, estimate); 99.82% of pins annotated
   * - views, check-views, pictures
     - 21:24
     - 21:28
     - pass
     - views of both levels written and read back (each LEF against its GDS, each Liberty's paths against the routed netlist at SS, TT and FF); pictures of both levels, copied to runs/ (``ppu_lane_floorplan.png``, ``ppu_lane_clock.png``, ``volcano_ppu_floorplan.png``, ``volcano_ppu_clock.png``, ``volcano_ppu_clock_spine.png``)
   * - second start: signoff_top (``signoff run signoff/volcano_ppu.toml -j 10``)
     - 20:38
     - 21:27
     - SIGNOFF PASS
     - 30 passed, lock, drc (2,925 s, the deck's 258 rules), LVS, equivalence, rtl, gatesim 24 of 24, mutants 29 of 30 and 20 of 20, lines 99.6% and branches 99.5%, clocks, electrical, slack, IR, levels (the lane's report PASS), goals and record among them; not applicable: frozen, antenna, rebuilt, faults. Setup +8.9 ps (func SS, the output ``treq_tile_y[1]``; inside the block +9.5 ps, ``u_lane4/scan_out[3]`` to ``u_config.upper_chain_valid``'s scan input), hold +3.7 ps at FF (the input ``feat_in_data[457]``), +9.6 ps at TT, +17.0 ps at SS; shift setup +3,928 ps; port skew 25.5 / 20.0 / 26.8 ps at SS / TT / FF (limit 47.15); clock-pin slew 40.7 ps at TT; no slew or capacitance miss (worst slew 319.9 ps at SS against 320); IR 1.97% VDD / 1.90% VSS; power 442.2 mW; die 398,618 um2

Summary line of the second start: ``12 passed, 2 failed`` (check-shape, flat-timing); both levels SIGNOFF PASS.

Against other builds
--------------------

- The lane is byte for byte the lane of the build after release 1.1 (final netlist, DEF but its header, Liberty views, LEF, latency files), from RTL in an empty folder.
- The top's placement (``3_place.odb``) is byte for byte the working build's placement after release 1.1 that was redone on the new lane LEF; its tree and routing are new, since the build after release 1.1 kept the floorplan of release 1.1's lane LEF.
- Against the build after release 1.1: flat insertion at SS 599.5 ps against 591.2 (the latest pins move from a ``u_lane1`` register to column 0's top registers), lane skew 78.1 against 80.7 ps, flat setup at SS +7.8 against +9.5 ps, top setup +8.9 against +8.3 ps, top hold at FF +3.7 against +2.7 ps.
- Against release 1.1: flat insertion at SS 599.5 against 672.4 ps, lane skew 78.1 against 97.3 ps, tree layers 44.3% against 50.6%, top setup +8.9 against +14.5 ps, top hold +3.7 against +2.9 ps.

Where the insertion goes
------------------------

``make top-clock-report`` on the release's build (one thread, after the run), ps at SS midway between the derates: pin to the root gate's output 113.0 / 127.1 / 103.3 at the tree step / global route / routed; root gate to the lane pins 193.1 to 200.6 / 206.6 to 228.5 / 191.1 to 202.3. Routed, global route put the trunk (``clock_trunk``, ``net28913``) and the column taps on M5, the west repeater's net on M4 (126.1 um) and half the east branch on M4 (135.3 um), which is the layer miss; the routed tree is within 2 ps of the tree step's figures.

Flat timing at SS (late arrival): the lanes' registers end at 578.2 ps (``u_lane3``), the SRAMs at 500.8 ps, and the top's registers at 599.5 ps. The 53 top registers over 590 ps all lie in column 0's register tree, behind the same path: ``column_tap_0``, the column's four LVT delay buffers (``top_delay_0_0`` to ``_3``), ``clkbuf_0`` and ``clkbuf_1_1_0`` of the builder's tree, then ``wire28913`` (BUFx16f SLVT), a repair buffer on a net of 8 leaf buffers over 196 um that is there from the tree step on, then three of its leaves (traced on the final database, one thread). The tree step balances the column's register mean against its lanes' port registers, so this tail of 50 ps over the mean (the lanes' is 28 ps) is not seen there.

A what-if on the release's final top netlist, with its SPEF and the lane's (``make flat-timing FLAT_MODES=func FLAT_CORNERS='SS FF'`` with ``FLAT_TOP_NETLIST`` a copy in which ``top_delay_0_2`` and ``top_delay_0_3`` are SLVT): insertion 590.48 / 425.67 ps at SS / FF (PASS), setup at SS +0.03 ps (``u_lane4/u_result.res_data[273]`` through the scan-out repeaters to ``u_config.upper_chain_valid``'s scan input, a path that flat timing times in func), hold +13.41 / +3.30 ps. The layout is unchanged by such a swap (the flavours share it), but the change was not put into the flow or signed off, and TT was not run.

After the run
-------------

- ``scripts/pin_map.py`` on the release's final DEF: the pin table equals ``doc/pin_map.rst`` (907 signal pins, 2 supply pins).
- ``signoff run signoff/volcano_ppu.toml --only slack,clocks,electrical,record --record -j 3 --out build/signoff/volcano_ppu_record`` and the same for ``ppu_lane`` in the clone at abd3af2, on this run's folder (21:40 to 22:04): slack, clocks and electrical PASS at both levels; they wrote the setup and hold figures to ``runs/signoff.csv`` (top +8.917 and +3.690 ps, lane +14.312 and +0.633 ps). The other recorded figures (power, areas, wire length) stay those of earlier runs, which the release run's record checks found within their tolerances.
- CI dry run: ``.ci/run`` on a clean clone of abd3af2 with an empty HOME, four cores (21:27 to 21:48, beside the trial and the record runs): 6 passed, 0 failed.
