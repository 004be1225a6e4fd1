Release history
===============

Release 1.4 (commit bd5b1d1)
----------------------------

``make signoff`` in a clean clone with the lock beside it gave SIGNOFF PASS at both levels (``ppu_lane`` 29 checks, ``volcano_ppu`` 30) and ``14 passed, 0 failed`` over the project's own checks. Its build folder came from the sign-off run at aaf64b3, which had started empty on this machine and built the lane and the top's stages up to global route from the same flow inputs; the release run found their content stamps equal and built the top's detailed route and finish stage. Steps and figures are in run record Release 1.4 sign-off run, and every figure that both runs recorded equals release 1.3's.

Changes against release 1.3 (commit 19a4381):

- The result unit takes the point's fields with the first group at every ``CHANNELS_PER_CYCLE`` from 4 to 8 (9c65057); at 8 each result of a back-to-back run had carried the next point's index, depth and outside flag. The lane netlist at the built value of 4 is byte for byte release 1.3's. CI runs the bench at each value, and ``make channels-bench-fails`` runs it at 8 on the result unit before the change.
- ``check-cells`` counts the routed hold ECO's delay cells as hold cells (ef2d0a5): the top's figure is 2.3% with its 43 ECO cells, against 2.2% counted without them in release 1.3.
- Interface and specification corrected and completed at eleven places (52262c6); the sign-off configurations' time-outs doubled (c2c5222).
- Run record Sign-off run at aaf64b3: the first start of the build folder, on a new machine that runs the flow about 2.5 times slower; ``ppu_lane`` SIGNOFF PASS there, the top stopped in detailed route.

Release 1.3 (commit 19a4381)
----------------------------

``make signoff`` in a clean clone with an empty build folder and the lock beside it, in three starts in the same folder (commits 7d3f2e8, 264d784 and 19a4381, the last two changing only the top's finish stage), gave SIGNOFF PASS at both levels in the third start; run record: Release 1.3 sign-off run.

Changes against release 1.2 (commit abd3af2):

- The trunk and H-tree are routed at the end of the tree step, alone on M6 and M7 with double spacing among their own nets, kept through global route (whose repair reads their routes) and detailed routing (one-track strips beside their wires) (1b07349). Tree layers 44.3% to 99.3%.
- Column 0's late leaves behind a long-wire repair buffer are fed from above their branch and delayed to the column's mean (1b07349). Flat insertion at SS 599.5 to 586.0 ps.
- The functional SDC makes setup into the top's scan inputs a false path, proved in the top's check stage (1b07349, 7d3f2e8).
- The routed ECO mends slew on an input port's net with a lighter buffer, holds lane-launched hold paths to 15 ps and finds escaped bit-net names in its SPEF copy (264d784), and connects the supplies of the tree's dont_touch cells (19a4381).
- ``make lane-budgets`` measures the lane budgets' per-port tables (264d784).

Release 1.2 (commit abd3af2)
----------------------------

``make signoff`` in a clean clone with an empty build folder and the lock beside it gave SIGNOFF PASS at both levels (``ppu_lane`` 29 checks, ``volcano_ppu`` 30) and ``12 passed, 2 failed`` over the project's own checks. The run had two starts in the same folder: the first, at commit 83fffc6, failed the top's slack (the output ``treq_tile_y[5]``, -2.67 ps) and electrical (five pins at 320.2 to 331.4 ps of slew); commit abd3af2 changed the top's finish stage, and the second start rebuilt only that stage. The two failures are flat insertion at SS (599.5 ps against 595) and the share of the trunk and H-tree wire on M6 and M7 (44.3% against 80%). Steps and figures are in run record Release 1.2 sign-off run.

Changes against release 1.1 (commit b1b0c56):

- The lane's tree hook takes out the tree builder's delay buffers where their branch lies late (each SRAM chain round included), its H-tree levels are BUFx16f, and its SRAM chains are balanced inside the clock-net repair (commit 000083e). The port registers take 208.9 ps from the lane pin at SS (224.1), and the lanes' latest register in flat timing 578.2 ps (649.4).
- The top's far sinks hang from their leaf driver's input net, a gated branch gets a delay stage only beyond 12 ps (ab18913), and the H-tree's nets and the free branch's copies carry the double-spacing rule for detailed routing (f8d820e).
- The routed hold ECO reads a copy of the extraction with its moved pins renamed (646933b), and it mends setup by flavour and slew by driver size on sign-off's SDC (abd3af2).
- The top's floorplan hashes the lane LEF, its tree step the lane's Liberty and latency, its finish stage ``mk/eco.mk`` (42b02cd, abd3af2).
- ``make stage-plan`` derives the H-tree's stage delay from the Liberty and the layer RC (35a2a13).

Release 1.1 (commit b1b0c56)
----------------------------

``make signoff`` in a clean clone with an empty build folder and the lock beside it gave SIGNOFF PASS at both levels (``ppu_lane`` 29 checks, ``volcano_ppu`` 30) and ``12 passed, 2 failed`` over the project's own checks. The two failures are flat insertion at SS (672.4 ps against 595) and the share of the trunk and H-tree wire on M6 and M7 (50.6% against 80%). Steps and figures are in run record Release 1.1 sign-off run.

Changes against release 1.0 (commit c5dc179):

- The top's tree step brings its four columns to one target measured at the lanes' port registers (the mean of each column's two lane ``clk`` pins plus the lanes' latency), not at the top's registers. In release 1.0 the delay stages that balanced the top's registers had made the western lanes up to 69 ps late. Flat insertion at SS went from 730.3 to 672.4 ps and lane skew from 135.3 to 97.3 ps, which now meets 100 ps at every corner.
- The top's finish stage ends with the routed hold ECO (``flow/scripts/eco_hold.tcl``). It puts one delay cell before each capturing pin still under 3 ps of hold and routes it with the clock tree's non-default rules dropped for that routing and given back afterwards. In the release run it placed 9 cells and routed them clean. Release 1.0's 13 hold misses at FF (worst -5.4 ps) are gone (+2.9 ps), and so are its two pins over the slew limit.
- The scan enable tree numbers its buffers the same in every run, so a rebuild of one commit repeats the top (run record Top rebuild repeatability). The release top is byte for byte a rebuild of the same flow in another folder, from placement through detailed route and in its final netlist and DEF.
- The tree-layer check measures the nets on the path from ``clk`` to each lane's pin, traced from the lanes, and leaves out nets under 10 um as pin access (specification, section Clocking).
- New reports: ``make top-clock-report``, ``make spine-tracks`` and ``make eco-clock-spacing``.
- The lane is unchanged.

CI dry runs (``.ci/run`` on a clean clone with an empty HOME, five cores; run record Release 1.1 sign-off run, section After the run):

.. list-table::
   :header-rows: 1

   * - commit
     - what it holds
     - time
     - result
   * - b1b0c56
     - release 1.1
     - 27 minutes, beside the release run's lane build
     - 6 passed, 0 failed
   * - e70a2b7
     - the last commit after the release that adds a make target or a script
     - 26 minutes
     - 6 passed, 0 failed
   * - 36730b2
     - the release run's recorded top figures
     - 26 minutes
     - 6 passed, 0 failed

Work after release 1.1
----------------------

The commits after b1b0c56 add run records, documents and two trials outside the flow, and change no input of any flow stage. Both trials were judged at the tree step and at global route, each with its make target, its patch in ``flow/trials/`` and its run record. Neither was routed, so neither has flat figures.

- Lane SRAM clock chains (``make lane-chain-trial`` at commit 978d695, ``make lane-clock-summary``; in the flow from commit 000083e; run record Lane clock tree and global route, section SRAM clock chains). The two late tile banks came from the tree builder's clock-net repair, which ran after the last balancing round and put a buffer on each of two long wires that feed four of the chains. The rounds did not settle because a chain was rebuilt between the measurements of one round, which left its feeding net without parasitics. With the repair inside the rounds and every chain measured before any is rebuilt, all ten SRAM clock pins stand 21.4 to 54.7 ps before the registers' mean at the tree step (flow: two banks 38.7 and 30.3 ps after it). The lane's latest clock pin comes 7.5 ps earlier (339.1 against 346.6 ps).
- Far-leaf buffers of the top (``make top-far-leaf-trial`` and ``make top-far-leaf-trial-grt`` at commit 978d695, ``make top-clock-summary``; in the flow with a 12 ps gate tolerance from the build after release 1.1 (run record Top clock tree, section Far leaves and the gate tolerance); run record Top clock tree, section Top registers after the lanes' latest clock pin). The ten top registers that stand after the lanes' latest clock pin all hang on far-leaf buffers, which follow their leaf buffer. Fed from the leaf's own feeding net instead, the far sinks come to the top registers' mean, and the top's latest register comes 18 ps earlier after global routing (623.2 against 641.2 ps at SS). Global route added 326 hold buffers to the trial against 360 to the flow, counted in the databases (an earlier reading of 5 for the flow took the repair's closing line, which counts its last pass only).

Before release 1.1
------------------

- Clock tree routed first, trial build (commit 4a13038 on the placement of commit 0f487ca, not put through ``signoff run``; run record Top clock tree routed first). The trunk and H-tree were routed alone on M6 and M7 at the end of the tree step. They met the layer target (98.8% against 50.6%), but the routed tree stayed 20 to 60 ps slower than global route had estimated, most on the west branch. Flat insertion did not improve (669.4 against 672.4 ps at SS), lane skew went to 107.9 ps and flat setup at SS to -40.8 ps, so the flow routes the tree among the signal nets.
- Sign-off run at 89e9718 (run record Sign-off run at 89e9718): ``ppu_lane`` SIGNOFF PASS (29 checks), ``volcano_ppu`` SIGNOFF PASS (30 checks), flat insertion 668.2 ps at SS. Its flow differed from that of release 1.1 only in the numbering of the scan enable tree's buffers.
- Sign-off run at a07fabb (run record Sign-off run at a07fabb): ``ppu_lane`` SIGNOFF PASS. ``volcano_ppu`` gave SIGNOFF FAIL on a pending slew row that no longer failed, with hold open (-9.49 ps at FF, 7 endpoints), and stayed open on its hold when run again with the row removed.
- Release 1.0, commit c5dc179 (run record Release 1.0 sign-off run): ``ppu_lane`` SIGNOFF PASS. ``volcano_ppu`` gave SIGNOFF FAIL on two out-of-date entries (a pending port-skew row and a recorded setup figure), with 13 hold endpoints at FF (-5.4 ps) and 2 slew pins open. Flat insertion at SS was 730.3 ps and lane skew 135.3 ps.
