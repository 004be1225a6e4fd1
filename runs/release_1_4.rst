Release 1.4 sign-off run
========================

``make signoff`` in a clean clone at ``/work/rel14``, at commit bd5b1d1, beside the working checkout so that the lock is compared, on this machine (15 cores at 2.0 GHz, 47 GB), pinned to 14 of the cores. The flow ran on eight threads, the lane's ``signoff run`` on six beside the top's build, the top's on ten beside the project's own checks (``scripts/signoff.sh``). Times are UTC on 2026-12-29.

The build folder was the one of the sign-off run at aaf64b3 (run record of that title), which had started empty on this machine on 2026-12-28 and was stopped in the top's detailed route. The commits from aaf64b3 to bd5b1d1 change records only, so every content stamp of the lane and of the top's stages up to global route was equal, and the run built the top's detailed route and finish stage and then ran every sign-off step and own check. The lane's synthesis in that folder ran at ef2d0a5, whose RTL is bd5b1d1's. Release 1.4 is commit bd5b1d1; every figure below is from this run unless another is named.

Beside the run: the CI dry run on a clean clone of bd5b1d1 (six cores, during the top's detailed route) and ``scripts/lane_budgets.py`` on the release build (one core, during the top's sign-off).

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
     - 00:35
     - 00:35
     - pass
     - every stamp equal, nothing rebuilt; the lane is that of the run at aaf64b3 (synthesised netlist byte for byte that of 8ca9470, 0 routing markers, port-register latency 208.9 / 168.8 / 148.6 ps)
   * - signoff_lane (``signoff run signoff/ppu_lane.toml -j 6``)
     - 00:35
     - 01:18
     - SIGNOFF PASS
     - 29 checks (lock compared): setup +14.312 ps (func SS), hold +0.633 ps (FF, the input ``cfg_in_data[36]``), IR 0.54% (VDD) and 0.50% (VSS), drc pass (258 rules on the 90 of the die's 450 windows that the command samples, 2,554 s), rtl pass, mutants 28/30 and 19/20, power 51.9 mW; record 21 of 21 items within 2% of ``runs/signoff.csv``
   * - build_top (``make top-final``): detailed route
     - 00:36
     - 02:48
     - pass
     - 126.5 minutes (46.6 for the first pass, 17,325 violations after it), 0 markers, peak 11.3 GB; 16 tree nets kept, 128 strips of 3,803.4 um beside them, as in release 1.3
   * - build_top: finish stage
     - 02:48
     - 03:19
     - pass
     - threshold-flavour ECO 274 cells (setup at SS +10.05 ps after it, slew 47 to 3 pins); routed ECO: dont_touch off 31 cells and their supplies connected, 3 drivers resized for slew (``wire22039`` BUFx12f to BUFx10 on the input port ``feat_in_data[210]``, ``place24392`` and ``place24445`` BUFx3 to BUFx4f), 43 delay cells (39 before capture pins that a lane launches), 92 nets routed clean in 1,181 s (peak 16.1 GB); worst on its own extraction with the lanes as views: setup +11.53 ps at SS, hold +6.83 ps at SS and +3.29 ps at FF. Each edit is release 1.3's
   * - fourstate
     - 03:19
     - 03:22
     - pass
     - no unknown control output in 1,924 cycles
   * - scan-shift-lane, scan-shift-top
     - 03:22
     - 03:32
     - pass
     - lane 4 of 4 chains (145 s), top 8 of 8 (471 s) on the final netlists
   * - check-cells
     - 03:32
     - 03:32
     - pass
     - hold cells (``hold<N>`` and ``eco_hold_<N>``): lane 4,229 cells of 308.4 um2, none from the routed ECO, 4.2% of 7,316.4 um2; top 1,412 cells of 142.4 um2, of them the routed ECO's 43 of 3.1 um2, 2.3% of 6,288.8 um2; SLVT lane 10.6%, top 5.5%, whole block 10.2%
   * - check-shape
     - 03:32
     - 03:33
     - pass
     - trunk and H-tree 99.3% on M6 and M7 (1,462 of 1,472 um in 11 nets); channels 10.03 um; top to M7; trunk buffer 6.9 um from the pin
   * - flat-timing
     - 03:33
     - 03:55
     - pass
     - func setup +10.71 / +96.38 / +125.32 ps, hold +3.26 / +4.57 / +3.30 ps (SS / TT / FF); shift setup +1,368.80 / +2,374.09 / +2,906.16 ps, hold as func; insertion 585.99 / 469.64 / 418.25 ps; lane skew 73.42 / 69.44 / 69.19 ps
   * - power-ratio
     - 03:55
     - 04:49
     - pass
     - idle ratio 1.05% (standard cells 1.671 mW idle, 158.607 mW busy; SRAM 238.380 mW busy, estimate), 99.82% of pins annotated
   * - views, check-views, pictures
     - 04:49
     - 04:56
     - pass
     - hand-off views of both levels written and read back (``check-views``); the pictures of both levels' floorplan and clock tree are byte for byte those committed with releases 1.3 (top) and 1.2 (lane), apart from the top's spine picture, last committed with release 1.2 and now committed from this run
   * - signoff_top (``signoff run signoff/volcano_ppu.toml -j 10``)
     - 03:19
     - 05:06
     - SIGNOFF PASS
     - 30 checks (lock compared): setup +11.286 ps (func SS, ``feat_in_data[315]`` into ``u_fill_bus.beat_data[315]``), output setup +11.991 ps (``treq_valid``); hold +6.894 / +6.565 / +3.295 ps at SS / TT / FF (FF: a scan hop into ``u_merge.g_lane[2].capture_data[37]``); shift setup +3,930.1 ps; port skew 40.8 / 30.7 / 24.9 ps (limit 47.15, the worst ``u_input.pt_in_ready``); clock-pin slew 43.5 ps at TT; worst slew 319.6 ps at SS; IR 1.97% (VDD), 1.90% (VSS); drc pass (258 rules on the 808 of the die's 4,040 windows that the command samples, 6,442 s); LVS pass (metal and vias traced to the cells' pins, the kit has no LVS deck); rtl pass (1 of 37,284 compare points on 20,000 random cycles); coverage 99.6% lines, 99.5% branches; mutants 29/30 and 20/20; power 442.2 mW; record 21 of 21 items within 2% of ``runs/signoff.csv``

The run ended ``14 passed, 0 failed`` at 05:06, with SIGNOFF PASS for ``ppu_lane`` (29 checks) and ``volcano_ppu`` (30).

After the run
-------------

- ``scripts/lane_budgets.py`` on the release build (lane views and latency files of the lane build, the top's final netlist with ``6_final.spef`` for SS and FF, since the views folder did not exist yet; ``make lane-budgets`` looks for the views' SPEF) wrote per-port tables equal line for line to run record Lane budgets of release 1.3, generated, apart from its header's paths, so that record and the lane budgets stand for release 1.4 too.
- ``scripts/pin_map.py`` on the top's final DEF (as ``make pin-map`` runs it, with the output in a scratch folder): the same table as the integration notes' pin map, line for line.
- CI dry run (``.ci/run`` on a clean clone of bd5b1d1 with an empty HOME, six cores, 01:33 to 02:13): ``11 passed, 0 failed``.
- Not compared: the final netlists, DEF and GDS with release 1.3's, which are not on this machine. The figures above equal release 1.3's wherever both runs recorded one.
