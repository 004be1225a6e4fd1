Release 1.3 sign-off run
========================

``make signoff`` from a clean clone at ``/work/rel13``, beside the working checkout so that the lock is compared, with ``build/`` a link to an empty folder, on this machine (15 cores, 47 GB), pinned to 14 of the cores. The flow ran on eight threads, the lane's ``signoff run`` on six beside the top's build, the top's on ten beside the project's own checks (``scripts/signoff.sh``). Times are UTC on 2026-12-28.

The run had three starts in the same folder. The first, at commit 7d3f2e8, built both levels from nothing. A working build of the same commit on the placement of the release 1.2 run, a stage ahead of it, showed after its finish stage one pin over the slew limit and flat hold at SS of +0.15 ps (run record: Routed hold ECO, section Slew on input ports and lane-launched hold), so the first start was stopped at 02:35:45, when its top build had passed and before its top sign-off ran. Commit 264d784 changed the top's finish stage only (``flow/scripts/eco_hold.tcl``, ``mk/eco.mk``) and added report scripts; the clone was moved to it and ``make signoff`` started again at 02:47. Its lane build found every stamp equal, the lane's sign-off ran again, and the top's build ran only the finish stage; its top sign-off failed the grid check on 60 supply pins of the tree's cells, which the global-route repair marks dont_touch and every later global_connect skipped, and its IR check could not count their current, so it was stopped at 03:36 with drc not ended. Commit 19a4381 changed the routed ECO again to take the flags off and connect those supplies, and the third start, from 03:36, rebuilt only the top's finish stage and ran every step. Release 1.3 is commit 19a4381; every figure below is from the third start unless another is named.

Beside the run, on the remaining cores: the working build's finish stage of 264d784 (six threads, its routed ECO at eight) and its flat timing at SS (one thread), reports of the tree step, global route and routed tree on the release build (``make top-clock-report`` stages, one thread), and the lane budget tables. For about four minutes after 02:47 the second start's finish stage and lane sign-off ran beside the end of the working build's finish stage, 20 threads on 15 cores. The working build's finish stage, run at six threads with its routed ECO at its fixed eight, made the same edits as the release's, cell for cell, and its detailed route at seven threads gave the release's timing figures to 0.01 ps, though the databases differ byte for byte.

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
     - 00:03
     - 00:59
     - pass
     - global placement 2.8 min, tree 3.4, global route 5.1, detailed route 32.0 (0 markers, peak 23.7 GB), final report 2.3; final netlist, Liberty views, LEF and latency files byte for byte those of release 1.2 (port-register latency 208.9 / 168.8 / 148.6 ps)
   * - first start: signoff_lane (``signoff run signoff/ppu_lane.toml -j 6``)
     - 00:59
     - 01:17
     - SIGNOFF PASS
     - see the second start, which gave the same figures
   * - first start: build_top (``make top-final``)
     - 00:59
     - 02:35
     - pass
     - global placement 8.6 min (``3_place.odb`` byte for byte that of release 1.2); tree step 10.3 min, its tree route 16 of 41 nets to the lanes and the free branch (12 with double spacing for their own route), 47 cells held; late leaves: ``wire28913``'s five leaves fed by ``late_leaf_0`` and one stage, 461.2 to 436.1 ps against the column's mean of 428.3 ps; column means 512.6 / 512.2 / 517.6 / 519.6 ps at the lanes' port registers, no column stage; global route 7.1 min (0 overflow, 347 hold buffers in the repair's last pass, setup +9.99 and hold +5.01 ps at its end); detailed route 48.7 min (16 nets kept, 128 strips of 3,803 um beside them, 0 markers, peak 11.4 GB); threshold-flavour ECO 274 cells (setup at SS -27.45 to +10.05 ps, slew 47 to 3 pins); routed ECO 4 delay cells, 2 drivers resized, 1 pin over the slew limit left
   * - first start: signoff_top
     - 02:35
     - stopped 02:35
     - not run
     - the run was stopped here (see above)
   * - second start: build_lane
     - 02:47
     - 02:47
     - pass
     - every stamp equal, nothing rebuilt
   * - second start: build_top (finish stage only)
     - 02:47
     - 03:02
     - pass
     - threshold-flavour ECO as in the first start (274 cells); routed ECO on sign-off's functional SDC: 43 delay cells (39 before capture pins whose worst hold path a lane launches, held to 15 ps), 3 buffers resized for slew (``wire22039`` BUFx12f to BUFx10 on the input port ``feat_in_data[210]``, two BUFx3 drivers to BUFx4f), 92 nets routed clean in 511 s (peak 16.1 GB); worst on its own extraction with the lanes as views: setup +11.53 ps at SS, hold +6.83 ps at SS and +3.29 ps at FF
   * - second start: signoff_lane
     - 02:47
     - 03:05
     - SIGNOFF PASS
     - 29 checks: setup +14.3 ps (func SS), hold +0.6 ps at FF (the input ``cfg_in_data[36]``), IR 0.54% (VDD), drc pass (258 rules, 1,006 s), mutants 28/30 and 19/20, power 51.9 mW on the workload
   * - second start: fourstate
     - 03:05
     - 03:07
     - pass
     - four-state bench on the final netlists
   * - second start: scan-shift-lane, scan-shift-top
     - 03:07
     - 03:11
     - pass
     - lane 4 of 4 chains, top 8 of 8
   * - second start: check-cells
     - 03:11
     - 03:11
     - pass
     - hold buffers lane 4.2%, top 2.2%; SLVT lane 10.6%, top 5.5%, whole block 10.2%
   * - second start: check-shape
     - 03:11
     - 03:11
     - pass
     - trunk and H-tree 99.3% on M6 and M7 (1,462 of 1,472 um in 11 nets); lane 52.2%, 1.40; channels 10.03 um; top to M7
   * - second start: flat-timing
     - 03:11
     - 03:22
     - pass
     - func setup +10.71 / +96.38 / +125.32 ps, hold +3.26 / +4.57 / +3.30 ps (SS / TT / FF), shift hold the same; insertion 585.99 / 469.64 / 418.25 ps; lane skew 73.42 / 69.44 / 69.19 ps
   * - second start: signoff_top
     - 03:05
     - stopped 03:36
     - FAIL (grid), ERROR (ir)
     - grid: 60 supply pins on no net (``column_tap_3``, ``free_copy_9`` and 28 more of the tree's cells); ir: their current could not be counted; 24 other checks had passed (slack, electrical, clocks, lvs, mutants among them), drc had not ended
   * - third start: build_top (finish stage only)
     - 03:36
     - 03:52
     - pass
     - routed ECO: dont_touch taken off 31 cells, supplies connected; then the same edits as the second start (43 delay cells, 3 resized), 92 nets routed clean in 523 s
   * - third start: signoff_lane
     - 03:36
     - 03:55
     - SIGNOFF PASS
     - as the second start
   * - third start: signoff_top (``signoff run signoff/volcano_ppu.toml -j 10``)
     - 03:55
     - 04:44
     - SIGNOFF PASS
     - 30 checks (lock compared): setup +11.29 ps (func SS, ``feat_in_data[315]`` into ``u_fill_bus.beat_data[315]``), output setup +11.99 ps (``treq_valid``); hold +6.89 / +6.57 / +3.30 ps at SS / TT / FF; shift setup +3,930 ps; port skew 40.8 / 30.7 / 24.9 ps (limit 47.2, the worst ``u_input.pt_in_ready``); clock-pin slew 43.5 ps at TT; worst slew 319.6 ps at SS; IR 1.97% (VDD), 1.90% (VSS); drc pass (258 rules, 2,893 s); LVS pass; mutants 29/30 and 20/20; power 442.2 mW; record 21 of 21 items within 2% of ``runs/signoff.csv``
   * - third start: fourstate, scan-shift-lane, scan-shift-top, check-cells, check-shape
     - 03:55
     - 04:02
     - pass
     - as in the second start (scan 4 of 4 and 8 of 8, hold buffers 2.2% at the top, tree layers 99.3%)
   * - third start: flat-timing
     - 04:02
     - 04:14
     - pass
     - the same figures as the second start
   * - third start: power-ratio
     - 04:14
     - 04:41
     - pass
     - idle ratio 1.05% (standard cells 1.67 mW idle, 158.6 mW busy; SRAM 238.4 mW busy, estimate)
   * - third start: views, check-views, pictures
     - 04:41
     - 04:45
     - pass
     - hand-off views of both levels written and read back; the pin map from the final DEF equals doc/pin_map.rst

The run ended ``14 passed, 0 failed`` at 04:45, with SIGNOFF PASS for ``ppu_lane`` (29 checks) and ``volcano_ppu`` (30).

After the run
-------------

- ``make lane-budgets`` on the release build (with the top's final SPEF for both corners, before the views were written) gave the lane budgets' per-port tables (runs, Lane budgets of release 1.3, generated; doc, Lane timing budgets).
- ``make top-clock-report`` stages on the release build: pin to the root gate 113.0 / 115.4 / 103.2 ps and root gate to the lane pins 193.1 to 200.6 / 201.2 to 209.3 / 190.8 to 197.8 ps at SS (tree step / global route / routed).
- CI dry run (``.ci/run`` on a clean clone of 19a4381 with an empty HOME, three cores, beside the run): ``6 passed, 0 failed`` in 23 minutes.
- Not run: the lane budgets were not measured on the first or second start, and no flat timing was run on the first start's top.
