Sign-off run at 89e9718
=======================

The sign-off of the flow with the routed hold ECO in the top's finish stage (commit 89e9718), from a clean clone of the project on this machine (15 cores, 47 GB) beside the working checkout, so that the lock is compared, with ``build/`` a link to an empty folder. Times are UTC on 2026-12-26. The flow ran on eight threads, the lane's ``signoff run`` on six beside the top's build, the top's on ten beside the project's own checks (``scripts/signoff.sh``).

How the folder was filled
-------------------------

- 17:10: a first start of ``make signoff`` at commit 89e9718 on a copy of the lane and top folders of the sign-off run at a07fabb was stopped after one minute (the lane's run had begun, the top's build was in its finish stage), and the folder was emptied, so that the run starts from nothing.
- 17:12: ``make signoff`` at commit 89e9718 with the folder empty. Every step below ran in it.
- 19:49:00, after the top's routed hold ECO had ended clean (19:43) and 12 s before the top's sign-off step began, the clone moved to commit 9373532. The commits between change run records, the README, the specification's text, the run table and ``signoff/pending`` (the top's hold row and the flat FF hold row removed); no input of any flow stage.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - verdict
     - figures
   * - build_lane
     - 17:12
     - 18:19
     - pass
     - the lane's final netlist, DEF (but its header), Liberty views are byte for byte those of the sign-off run at a07fabb and of release 1.0
   * - signoff_lane (``signoff run signoff/ppu_lane.toml -j 6``)
     - 18:19
     - 18:39
     - SIGNOFF PASS
     - 29 passed, lock among them; not applicable: frozen, antenna, rebuilt, levels, faults. Setup +12.2 ps, hold +4.8 ps, power 51.8 mW, IR 0.60%
   * - build_top (``make top-final``)
     - 18:19
     - 19:49
     - pass
     - global placement 8.3 min; tree 3.9 min (column means 528.0 / 527.5 / 533.2 / 535.7 ps at the lanes' port registers, no column stage; top registers 534.6 ps; 746 hold buffers after the tree); global route 7.9 min (149 buffers for design rules, 5 hold buffers; setup -20.35 ps, hold +3.76 ps on global-route parasitics); detailed route 44.0 min (peak 10.9 GB, 0 markers); threshold-flavour ECO 296 cells: setup at SS -5.74 to +10.06 ps, hold at FF -18.25 to -10.20 ps, slew 73 to 0 pins on the stage's own extraction; routed hold ECO (sign-off's functional SDC, same extraction): 10 capturing pins under 3 ps, 10 cells (8 BUFx2, 1 HB1xp67, 1 HB2xp67, RVT), hold at FF -10.20 to +3.02 ps, setup at SS +16.47 ps unchanged, 20 nets routed, 0 markers, 556 s, peak 16.0 GB; final report 5.2 min
   * - fourstate
     - 19:49
     - 19:50
     - pass
     - synthesised netlists
   * - scan-shift-lane
     - 19:50
     - 19:51
     - pass
     - 4 of 4 chains
   * - scan-shift-top
     - 19:51
     - 19:56
     - pass
     - 8 of 8 chains, final netlists
   * - check-cells
     - 19:56
     - 19:56
     - pass
     - hold buffers lane 3.8%, top 1.8%; SLVT lane 10.7%, top 5.6%, whole block 10.3%
   * - check-shape
     - 19:56
     - 19:57
     - fail
     - lane 52.2%, 1.40:1, M5; channels 10.03 um; top M7; trunk buffer 6.9 um from the pin; trunk and H-tree 61.8% on M6 and M7 (734 of 1,187 um in 14 nets) against 80% in every net; 11 nets below, among them three lane leaves at 0% and ``column_tree_west_repeater_clk`` at 0%
   * - flat-timing
     - 19:57
     - 20:09
     - fail
     - func setup +12.19 / +108.88 / +158.53 ps at SS / TT / FF; hold +12.43 / +8.93 / +2.16 ps; insertion 668.24 / 539.59 / 472.70 ps (limit 595); lane skew 97.18 / 88.09 / 87.45 ps (limit 100, met); shift alike. The only miss is the insertion at SS
   * - power-ratio
     - 20:09
     - 20:36
     - pass
     - idle ratio 1.06% (cells 1.667 mW idle; SRAM 238.380 mW busy, estimate)
   * - views, check-views, pictures
     - 20:36
     - 20:40
     - pass
     - views of both levels written and read back; pictures of both levels
   * - signoff_top (``signoff run signoff/volcano_ppu.toml -j 10``)
     - 19:49
     - 20:38
     - SIGNOFF PASS
     - 30 passed, lock, drc (2,947 s, the deck's 258 rules), LVS, equivalence, rtl, gatesim 24 of 24, clocks, electrical, slack, IR, levels, goals and record among them; not applicable: frozen, antenna, rebuilt, faults. Setup +17.4 ps (func SS, the output ``treq_tile_y[2]``), hold +2.2 ps at FF (``u_fill_bus.g_lane[7].valid_stage[2]`` to ``[1]``), +9.6 ps at TT, +16.8 ps at SS; shift setup +3,910 ps; port skew 29.4 / 25.9 / 28.6 ps at SS / TT / FF (limit 47.15); clock-pin slew 42.4 ps at TT; no slew or capacitance miss (worst slew 319.7 ps at SS against 320); IR 1.97%; power 441.5 mW; cell area 6,250.0 um2; die 398,618 um2

Summary line: ``12 passed, 2 failed`` (check-shape, flat-timing).

Against the sign-off run at a07fabb the lane is the same and the top's tree, global route and detailed route gave the same figures, though the rebuilt databases are not byte for byte the same (the threshold-flavour ECO read hold -10.20 ps at FF where the earlier build read -9.49). The routed hold ECO turned the top's 7 hold misses at FF (-9.5 ps) into +2.2 ps, and flat hold at FF from -9.49 to +2.16 ps.

After the run
-------------

- ``signoff run signoff/volcano_ppu.toml --only slack,clocks,electrical,record --record -j 6 --out build/signoff/volcano_ppu_record`` in the clone at commit 9373532, on this run's folder: slack, clocks and electrical PASS; it wrote this run's figures to ``runs/signoff.csv`` (setup +17.422 ps, hold +2.157 ps).
- CI dry run: ``.ci/run`` on a clean clone of commit 9373532 with an empty HOME, on five cores (20:48 to 21:06): 6 passed, 0 failed. The later commits change records, documents, recorded figures and the text of pending rows only.
