Sign-off run at aaf64b3 (lane signed off, top not finished)
===========================================================

``make signoff`` in a clean clone at ``/work/rel14``, beside the working checkout so that the lock is compared, with ``build/`` a link to an empty folder, pinned to 14 of the 15 cores. The flow ran on eight threads, the lane's ``signoff run`` on six beside the top's build (``scripts/signoff.sh``). Times are UTC on 2026-12-28.

The top's build and both levels' sign-off went on in this build folder at commit bd5b1d1 (run record Release 1.4 sign-off run).

This machine is new: the build folders of release 1.3 were not on it, so both levels were built from RTL. Its cores are 2.0 GHz Xeons, and every stage took about 2 to 3 times as long as in the release 1.3 run at the same thread count (the lane's detailed route 85.5 minutes against 32.0). At that pace the top's build would end about 00:50 and its sign-off about two hours later, after the end of the working session, so the run was stopped in the top's build and the top's sign-off and the own checks that read the routed top were not run.

How the folder was filled
-------------------------

- 18:41: a first start at commit 8ca9470 (release 1.3's records on top of its flow) was stopped at 19:01, after the lane's placement, when the mend of the result fields was ready.
- 19:02: the clone moved to commit ef2d0a5 (the mend in ``lane_result``, the bench at every ``CHANNELS_PER_CYCLE``, the hold count of ``check-cells``) and ``make signoff`` started again. The lane's synthesis ran again, since its RTL had changed, and gave a netlist byte for byte the first start's, so the floorplan and placement stamps stood and the lane went on from its check stage.
- During the lane's build the clone moved to c2c5222 and then aaf64b3: the sign-off configurations' patience (time-outs doubled, no limit), the README and ``mk/budgets.mk``, none of them an input of a flow stage.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - verdict
     - figures
   * - lane synthesis, ef2d0a5 and 8ca9470
     - 18:41, 19:02
     - 18:45, 19:06
     - pass
     - ``1_2_yosys.v`` sha256 4affc213..., the same at both commits and in two more syntheses in working folders at two threads (8ca9470, and the mended RTL of ef2d0a5); 47,761 cells
   * - build_lane (``make lane-final lane-abstract``)
     - 19:02
     - 21:11
     - pass
     - global placement 5.9 min, tree 8.1, global route 16.1, detailed route 85.5 (0 markers, peak 24.4 GB), final report 4.5; port-register latency 208.9 / 168.8 / 148.6 ps at SS / TT / FF, as in release 1.3
   * - signoff_lane (``signoff run signoff/ppu_lane.toml -j 6``)
     - 21:11
     - 21:52
     - SIGNOFF PASS
     - 29 checks (lock compared): setup +14.312 ps (func SS), hold +0.633 ps (FF, the input ``cfg_in_data[36]``), port skew 19.0 / 21.0 / 23.7 ps, clock-pin slew 37.2 ps at TT, IR 0.54% (VDD) and 0.50% (VSS), drc pass (258 rules, 2,370 s), mutants 28/30 and 19/20, power 51.9 mW; record 21 of 21 items within 2% of ``runs/signoff.csv``. Setup, hold, power and the bench figures equal those of release 1.3
   * - scan-shift-lane (beside the run, one thread)
     - 21:13
     - 21:16
     - pass
     - 4 of 4 chains on the lane's final netlist
   * - fourstate (beside the run, one thread)
     - 21:23
     - 21:26
     - pass
     - no unknown control output in 1,924 cycles (synthesised lane and top netlists)
   * - check-cells on the lane alone (``scripts/check_cells.tcl`` with the lane's database given for both levels, beside the run)
     - 21:23
     - 21:23
     - lane figures only
     - lane: 4,229 hold cells (``hold<N>``) of 308.4 um2, 0 cells of the routed ECO, 4.2% of 7,316.4 um2; SLVT 10.6%. The top's and the whole block's figures of that run are meaningless (the lane stood in for the top) and are not used
   * - build_top (``make top-final``)
     - 21:11
     - stopped
     - not finished
     - synthesis and floorplan 21:11 to 21:15, placement to 21:41, check stage (with the scan-case proof) to 21:48; tree step 26.9 min to 22:14 (column means 512.6 / 512.2 / 517.6 / 519.6 ps at the lanes' port registers, no column stage, as in release 1.3); global route 17.1 min to 22:32 (347 hold buffers, setup +9.99 and hold +5.01 ps at its end, as in release 1.3); detailed route from 22:32, in its second pass (17,325 violations after the first) when the run was stopped at the end of the session, so the finish stage did not run
   * - signoff_top and the own checks on the routed top
     -
     -
     - not run
     - the run was stopped before them

What this shows and what it does not
------------------------------------

- The built configuration's lane is release 1.3's lane in function and timing: the synthesised netlist is byte for byte that of commit 8ca9470, the lane's rtl check compared the mended RTL with the routed netlist (every output and 6,881 of 6,885 registers' next states proved equal, the other 4 matched in 64 random runs of 20,000 cycles; the equiv check proved the routed netlist equal to the synthesised one), and the routed lane's sign-off figures equal release 1.3's to the femtosecond on setup and hold. The lane's final files were not compared with release 1.3's, which are not on this machine.
- The top was not signed off at this commit. Its inputs are those of release 1.3 (the top's RTL, flow and constraints are unchanged, and the lane's views come from the same netlist), but only a finished build and sign-off would show that its layout repeats.
- The hold count with the routed ECO's cells (``check-cells``) ran on the lane only. The top of release 1.3 held 43 such cells that the earlier count left out; the top's figure under the new count was not measured.

CI dry runs
-----------

- ``.ci/run`` on a clean clone of ef2d0a5 with an empty HOME, pinned to six cores beside the lane's build: ``11 passed, 0 failed`` in 37 minutes, among them ``channels_4`` to ``channels_8`` (the bench at each ``CHANNELS_PER_CYCLE``, all twelve runs passing at each).
- The same on a clean clone of aaf64b3 (the sign-off configurations' doubled patience), pinned to seven cores beside the top's build: ``11 passed, 0 failed`` in 33 minutes. The commits after aaf64b3 change records only.
- ``make channels-bench-fails`` (working checkout, one thread): the bench at 8 on the result unit of commit 8ca9470 failed all twelve runs (``workload`` at cycle 1940: a result of index 25 with another point's features), as it must.
