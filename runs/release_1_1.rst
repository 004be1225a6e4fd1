Release 1.1 sign-off run
========================

``make signoff`` once from a clean clone of commit b1b0c56 at ``/work/rel11``, beside the working checkout so that the lock is compared, with ``build/`` a link to an empty folder, on this machine (15 cores, 47 GB). The flow ran on eight threads, the lane's ``signoff run`` on six beside the top's build, the top's on ten beside the project's own checks (``scripts/signoff.sh``). Beside the run, on the remaining cores: a CI dry run of the same commit (06:15 to 06:42, five cores), two tree-step trials on copies of another build's placement (two and four threads, in the working checkout's build folder; runs, Lane clock tree and Top clock tree) and their one-thread reports. Times are UTC on 2026-12-27. The clone stayed at b1b0c56 throughout.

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
     - 06:04
     - 07:34
     - pass
     - global placement 4.8 min, tree 4.7, global route 9.8, detailed route 49.6 (0 markers), threshold-flavour ECO 98 cells (hold at FF +4.83 ps on the stage's own extraction), final report 3.6; port-register latency 224.1 / 178.6 / 155.3 ps at SS / TT / FF. Final netlist, DEF (but its header), Liberty views and LEF byte for byte those of the sign-off run at 89e9718 and of release 1.0
   * - signoff_lane (``signoff run signoff/ppu_lane.toml -j 6``)
     - 07:34
     - 08:04
     - SIGNOFF PASS
     - 29 passed, lock among them; not applicable: frozen, antenna, rebuilt, levels, faults. Setup +12.2 ps (func SS), hold +4.8 ps, power 51.81 mW, IR 0.60% VDD / 0.57% VSS, drc the deck's 258 rules (1,699 s), mutants 28 of 30 and 19 of 20, lines and branches 100%, gatesim 24 of 24, port skew 22.5 / 19.2 / 17.4 ps
   * - build_top (``make top-final``)
     - 07:34
     - 09:34
     - pass
     - global placement 11.1 min; tree 5.6 min (column means 528.0 / 527.5 / 533.2 / 535.7 ps at the lanes' port registers, no column stage; top registers 534.6 ps; 746 hold buffers); global route 10.7 min (149 buffers for design rules, 5 hold buffers; setup -20.35 ps, hold +3.76 ps on global-route parasitics); detailed route 59.2 min (peak 11.2 GB, 0 markers); threshold-flavour ECO 283 cells: setup at SS -3.22 to +10.73 ps, hold at FF -18.57 to -10.42 ps, slew 71 to 0 pins on the stage's own extraction; routed hold ECO (sign-off's functional SDC, same extraction): 9 capturing pins under 3 ps, 9 cells (7 BUFx2, 1 HB1xp67, 1 HB2xp67, RVT), hold at FF -10.42 to +3.24 ps, setup at SS +14.53 ps unchanged, 18 nets routed with the non-default rules dropped on 62 clock nets, 0 markers, 668 s, peak 16.1 GB; final report 6.4 min
   * - fourstate
     - 09:34
     - 09:36
     - pass
     - no unknown control output in 1,924 cycles checked
   * - scan-shift-lane
     - 09:36
     - 09:37
     - pass
     - 4 of 4 chains
   * - scan-shift-top
     - 09:37
     - 09:43
     - pass
     - 8 of 8 chains, final netlists
   * - check-cells
     - 09:43
     - 09:43
     - pass
     - hold buffers lane 3.8%, top 1.8%; SLVT lane 10.7%, top 5.6%, whole block 10.3%
   * - check-shape
     - 09:43
     - 09:43
     - fail
     - lane 52.2%, 1.40:1, M5; channels 10.03 um; top M7; trunk buffer 6.9 um from the pin; trunk and H-tree 50.6% on M6 and M7 by the path-traced measure (734 of 1,450 um in 11 nets, 10 pin-access nets not counted) against 80% in every net; 8 nets below, among them ``column_tap_0_clk`` 0%, ``column_tree_west_clk`` 48%, ``column_tree_west_repeater_clk`` 0%, ``net28267`` 0%, ``clock_trunk`` 0%
   * - flat-timing
     - 09:43
     - 10:00
     - fail
     - func setup +12.19 / +108.87 / +159.96 ps at SS / TT / FF; hold +11.87 / +8.93 / +2.95 ps; insertion 672.35 / 543.23 / 475.18 ps (limit 595); lane skew 97.34 / 88.23 / 87.57 ps (limit 100, met); clock-pin slew 63.56 / 42.84 / 40.00 ps; shift alike. The only miss is the insertion at SS. The latest clock pins at SS are ten top registers behind far-leaf buffers (672.35 ps); the lanes' latest is ``u_lane6``'s ``g_set[1].g_bank[1]`` SRAM clock pin (652.24 ps), their latest register 649.36 ps
   * - power-ratio
     - 10:00
     - 10:41
     - pass
     - idle ratio 1.06% (cells 1.667 mW idle; SRAM 238.380 mW busy, estimate); 99.82% of pins annotated
   * - views, check-views, pictures
     - 10:41
     - 10:47
     - pass
     - views of both levels written and read back (each LEF against its GDS, each Liberty's paths against the routed netlist at SS, TT and FF); pictures of both levels (the lane's byte for byte those in runs/, the top's copied to runs/)
   * - signoff_top (``signoff run signoff/volcano_ppu.toml -j 10``)
     - 09:34
     - 10:44
     - SIGNOFF PASS
     - 30 passed, lock, drc (4,205 s, the deck's 258 rules), LVS, equivalence, rtl, gatesim 24 of 24, mutants 29 of 30 and 20 of 20, lines 99.6% and branches 99.5%, clocks, electrical, slack, IR, levels (the lane's report PASS), goals and record among them; not applicable: frozen, antenna, rebuilt, faults. Setup +14.5 ps (func SS, ``u_merge.g_column[2].stage_full`` to ``u_merge.res_out_data[31]``; the worst output ``treq_tile_y[2]`` +19.9), hold +2.9 ps at FF (``u_fill_bus.g_lane[7].valid_stage[2]`` to ``[1]``), +10.2 ps at TT, +17.6 ps at SS; shift setup +3,905 ps; port skew 29.2 / 26.1 / 28.8 ps at SS / TT / FF (limit 47.15); clock-pin slew 42.6 ps at TT; no slew or capacitance miss (worst slew 319.9 ps at SS against 320); IR 1.97% VDD / 1.90% VSS; power 441.5 mW; die 398,618 um2

Summary line: ``12 passed, 2 failed`` (check-shape, flat-timing); both levels SIGNOFF PASS.

Against other builds
--------------------

- The lane is byte for byte that of the sign-off run at 89e9718 and of release 1.0 (final netlist, DEF but its header, Liberty views, LEF).
- The top is byte for byte a rebuild of the flow of commit 0f487ca (the flow of this release) built in another folder at eight threads the day before: ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``5_route.odb``, the final netlist and the final DEF (but its header), and flat timing's clock arrivals at SS. ``6_1_fill.odb`` differs in bytes, with the same threshold-flavour ECO figures after it. This is the rebuild repeatability that the fix of commit 0f487ca was for (run record: Top rebuild repeatability), now shown from RTL in a clean clone.
- Against the sign-off run at 89e9718 (before that fix), the top's setup at SS is +14.5 ps against +17.4, hold at FF +2.9 against +2.2, and flat insertion at SS 672.4 against 668.2 ps.

After the run
-------------

- ``make eco-clock-spacing`` in the clone on the release's final top: the routed hold ECO's 9 cells and 18 nets against the 2,346 wire shapes of the 62 clock nets that carry a non-default rule; no shape pair closer than 0.5 um, no pair below the rule's spacing, the closest 4,032.8 nm (``eco_hold_7_net29695`` to ``clknet_0_gate_branch_15`` on M2).
- ``make top-clock-report`` on the release's build (working checkout, one thread): trunk and root gate 113.0 / 127.0 / 103.1 ps at SS at the tree step / global route / routed, root gate to the lane pins 193.1 to 201.3 / 212.2 to 226.4 / 219.6 to 249.3 ps (specification, Clocking, measured insertion table).
- ``signoff run signoff/volcano_ppu.toml --only slack,clocks,electrical,record --record -j 8 --out build/signoff/volcano_ppu_record`` in the clone at b1b0c56, on this run's folder: slack, clocks and electrical PASS; it wrote the top's setup (+14.515 ps) and hold (+2.948 ps) to ``runs/signoff.csv``. The other recorded figures of the top (power, areas, wire length) stay those of the sign-off run at 89e9718, which this run's record check found within 2%.
- CI dry run: ``.ci/run`` on a clean clone of the release commit with an empty HOME, five cores (06:15 to 06:42, beside the lane's build): 6 passed, 0 failed.
- CI dry runs on later commits of main, the same way: at e70a2b7 (10:49 to 11:15) and at 36730b2 (11:03 to 11:29), 6 passed, 0 failed each.
