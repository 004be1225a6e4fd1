Runs
====

Setup figures are at the slow corner in ``func`` with placement parasitics and ideal clocks unless a record says otherwise. Hold, overflow and DRC columns stay empty until the clock tree and routing exist. Area is standard cells and macros.

The releases, what changed between them and the sign-off runs before them are summarised in the release history.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - channels 8, synthesis
     - lane
     - 353207f (working tree)
     - synthesis
     -
     -
     -
     -
     -
     - 20,541 (55,812 cells)
     - lane_channels_per_cycle.rst
   * - channels 4, synthesis
     - lane
     - 353207f (working tree)
     - synthesis
     -
     -
     -
     -
     -
     - 19,842 (49,635 cells)
     - lane_channels_per_cycle.rst
   * - first placement
     - lane
     - before 353207f
     - detailed placement
     - -178
     - -21,954
     -
     -
     -
     - 21,915
     - lane_place_first.rst
   * - channels 4
     - lane
     - 2ddfe7e
     - detailed placement
     - -171
     - -8,485
     -
     -
     -
     - 20,975
     - lane_place_interp_stages.rst
   * - interpolator stages
     - lane
     - 750c57b
     - detailed placement
     - +35
     - 0
     -
     -
     -
     - 20,744
     - lane_place_interp_stages.rst
   * - merge fix
     - top
     - 3d12e3c
     - detailed placement
     - -331 (scan inputs), -61 functional
     - -4,624
     -
     -
     -
     - 361,682 (lanes included)
     - top_place.rst
   * - drain fix
     - top
     - 512a1a6
     - detailed placement
     - -312 (scan inputs), +35 functional
     - -765
     - +17.9
     -
     -
     - 361,682 (lanes included)
     - top_place.rst
   * - clock tree, x4 LVT gates, SRAM chains
     - lane
     - 4b2c027
     - clock tree
     - +4.5 (margin 10)
     -
     - +15 (margin met)
     -
     -
     -
     - lane_clock_tree.rst
   * - global route at 0.25
     - lane
     - 4b2c027
     - global route (stopped)
     -
     -
     -
     - 27
     -
     -
     - lane_clock_tree.rst
   * - global route at 0.15, own repair hook
     - lane
     - dbf830a
     - global route
     - +11.3
     -
     - +8.9
     - 0
     -
     -
     - lane_clock_tree.rst
   * - routed and signed off (first run)
     - lane
     - dbf830a
     - GDS, signoff run
     - +6.2 (extracted, every corner)
     - 0
     - +1.1
     - 0
     - 4 router markers, 0 DRC
     - 21,268 (7,415 cells)
     - lane_signoff.rst
   * - one builder tree from the root gate
     - top
     - trial, not committed
     - clock tree
     - -903 (root gate enable)
     -
     - -155 (9,603 endpoints)
     -
     -
     -
     - top_clock_tree.rst
   * - column taps, balanced by column
     - top
     - 993baea
     - global route
     - -297 (scan outputs)
     -
     - +1.2
     - 0
     -
     -
     - top_clock_tree.rst
   * - routed, first full sign-off run
     - top
     - 993baea
     - GDS, signoff run
     - -4,859 (scan_en, shift); -291 in func (scan_out)
     -
     - -12.7 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 7,104 (47,159 cells)
     - top_signoff.rst
   * - lane sign-off again, checks waiting for the first reset
     - lane
     - 0bb9e8c (layout of dbf830a)
     - signoff run
     - +6.2
     - 0
     - +1.1
     - 0
     - 4 router markers, 0 DRC
     - 21,268 (7,415 cells)
     - lane_signoff.rst
   * - ECO on the routed lane, trials 1 to 3
     - lane
     - 6f927ab, fffbc7c
     - detailed routing of the ECO, stopped
     - +6.2 before
     -
     - +1.5 before
     -
     - 811,501 (trial 2, 40% of the first pass)
     -
     - eco_trials.rst
   * - heads and tails by the pins, scan_en tree, HB hold cells, 10.8 um M8 and M9
     - top
     - 706f290
     - global route
     - -53.2 (feat_in_data to the fill bus)
     -
     - -19.1 (FF, feat_in_data)
     - 0
     -
     -
     - top_signoff.rst
   * - second routed top, sign-off run without drc
     - top
     - 706f290
     - GDS, signoff run
     - -99.0 (feat_in_data, func SS)
     - -6,360
     - -35.5 (FF, free branch)
     - 0
     - 0 router markers
     - 7,023 (43,151 cells)
     - top_signoff.rst
   * - third top, first tree trial (enable register moved without design repair)
     - top
     - 076a031 (working tree)
     - clock tree, stopped at global route
     - -242.0 (root gate enable, placement parasitics)
     -
     - +15.0 (after repair)
     -
     -
     -
     - top_clock_tree.rst
   * - third top: columns to one target, copied free branch, enable by its stage, hold cells in repair only, 20% slew margin
     - top
     - 076a031
     - global route
     - -24.4
     -
     - -4.5
     - 0
     -
     -
     - top_clock_tree.rst
   * - third routed top, full sign-off run
     - top
     - 076a031
     - GDS, signoff run
     - -62.3 (feat_in_data, func SS)
     -
     - -11.6 (FF, feat_in_data)
     - 0
     - 0 router markers, drc passes
     - 7,135 (43,676 cells)
     - top_signoff.rst
   * - make signoff from an empty build folder
     - both
     - ae4a994
     - GDS, both signoff runs, own checks
     - lane +6.2, top as the second routed top
     -
     -
     - 0
     -
     -
     - top_signoff.rst
   * - third top with a 5 ps hold margin (15 in the build), trial from its placement
     - top
     - c0274b8 (HOLD_SLACK_MARGIN=5 on the command line)
     - global route
     - -18.3
     -
     - -11.9
     - 0
     -
     - hold buffers 6.4% of 6,701 um2 (4,235), against 12.1% (8,475) with 15 ps
     - top_clock_tree.rst
   * - fourth top tree, trial 9: clk pin on the west edge, repeated trunk, lane leaves, SLVT tree (old lane's views)
     - top
     - b790668 (working tree, pin moved by script in the third top's placement)
     - clock tree
     -
     -
     -
     -
     -
     - lane clk pins at 416 to 444 ps SS (third top 469 to 479)
     - top_clock_tree.rst
   * - fourth top tree, trial 10: clk pin at the north centre, trunk buffer in the middle channel's head rows, repeated H-tree, lane leaves, SLVT tree, 5 ps hold margin (old lane's views, third top's die)
     - top
     - f4bbf06
     - global route
     - -6.8
     -
     - +5.0
     - 0
     -
     - lane clk pins at 333 to 341 ps SS; hold buffers 4.2% (2,674)
     - top_clock_tree.rst
   * - fourth routed lane
     - lane
     - d5e44b6
     - sign-off (SIGNOFF OPEN, 27 passed)
     - +12.2 (SS, extracted)
     - 0
     - -6.1 (FF, 8 endpoints)
     - 0
     - 0
     - 7,287 cells + 13,853 macros on 41,673 um2 die (52.2%)
     - lane_signoff.rst
   * - fourth top, first attempt
     - top
     - 76e39ce (tree of f4bbf06 on the fourth lane)
     - detailed route, stopped at the 18th iteration
     - -37.5 (global route)
     -
     - -7.5 (global route)
     - 0
     - 171 (router)
     -
     - top_signoff.rst
   * - fourth top, second attempt
     - top
     - beb99f9
     - global route, stopped (GRT-0228 in setup repair of a scan hop)
     -
     -
     -
     -
     -
     -
     - top_signoff.rst
   * - fourth routed top
     - top
     - 1cbcaa1
     - sign-off without drc (slack, clocks, electrical open); drc stopped after 49 of 808 windows
     - -35.0 (SS, extracted, lanes as views)
     -
     - -7.6 (FF)
     - 0
     - 0 (router)
     - 6,306 um2 of top cells; die 398,619 um2; hold buffers 2.1%
     - top_signoff.rst
   * - threshold-flavour ECO trials on the fourth pair
     - lane, top
     - 64bab0a
     - finish-stage ECO on copies of the routed levels (own extraction)
     - lane +12.19, top -28.13 to +11.49
     -
     - lane -6.09 to +4.83, top -13.62 to -8.59 (FF)
     -
     -
     - 98 and 338 cells to another flavour, no cell added
     - eco_vt.rst
   * - release 1.0, lane
     - lane
     - c5dc179
     - SIGNOFF PASS (make signoff from a clean clone)
     - +12.2 (SS, extracted)
     -
     - +4.8 (FF)
     - 0
     - 0 (router)
     - 7,286.8 um2 of cells; die 41,673 um2
     - release_1_0.rst
   * - release 1.0, top
     - top
     - c5dc179
     - SIGNOFF FAIL (out-of-date port-skew row and recorded setup figure); slack and electrical open
     - +1.2 (SS, extracted, lanes as views)
     -
     - -5.4 (FF, 13 endpoints)
     - 0
     - 0 (router); drc pass
     - 6,255.7 um2 of top cells; die 398,620 um2; hold buffers 1.8%
     - release_1_0.rst
   * - column balance by the lanes, on the release placement (trial)
     - top
     - c76cf31 plus the tree-step change of b63bd13
     - routed and finished; sign-off of slack, clocks and electrical; flat timing
     - +18.9 (SS, extracted, lanes as views)
     -
     - -10.9 (FF, 7 endpoints)
     - 0
     - 0 (router)
     - flat lane skew 97.2 ps, insertion 672.8 ps at SS
     - top_clock_tree.rst
   * - routed hold ECO, trials 1 to 3 and a control
     - top
     - 82550ba
     - delay cells before the capturing pins, routed in place
     -
     -
     - own timing -10.93 to +3.06 (trial 2 and 3)
     -
     - 113 to 128 router markers after pass 0; 110 on the unchanged top
     - 8 or 9 cells
     - eco_hold.rst
   * - sign-off run at a07fabb, lane
     - lane
     - a07fabb
     - SIGNOFF PASS (make signoff from a clean clone)
     - +12.2 (SS, extracted)
     -
     - +4.8 (FF)
     - 0
     - 0 (router)
     - 7,286.8 um2 of cells; die 41,673 um2
     - signoff_a07fabb.rst
   * - sign-off run at a07fabb, top
     - top
     - a07fabb
     - SIGNOFF FAIL on the out-of-date slew row; slack open; drc and LVS pass
     - +16.4 (SS, extracted, lanes as views)
     -
     - -9.5 (FF, 7 endpoints)
     - 0
     - 0 (router); drc pass
     - 6,249.3 um2 of top cells; die 398,618 um2; hold buffers 1.8%
     - signoff_a07fabb.rst
   * - both levels' sign-off again on the run's build, lock compared
     - lane, top
     - 3ef643a
     - lane SIGNOFF PASS (29); top SIGNOFF OPEN (29 passed, open: slack)
     - lane +12.2, top +16.4 (SS, extracted)
     -
     - lane +4.8, top -9.5 (FF)
     - 0
     - drc pass at both levels
     - as the run at a07fabb
     - signoff_a07fabb.rst
   * - clock nets on M6 and M7 at global route (trial, reverted)
     - top
     - 9631d2c, on a copy of the a07fabb build
     - global route; stopped there
     - -61.7 (SS, global-route parasitics, after repair)
     -
     - +5.0 (FF, after repair; 393 hold buffers)
     - 0 (after 13 min and a dropped non-default rule)
     -
     - column_tree_east_clk routed on M2 and M3 along the spine
     - top_clock_tree.rst
   * - routed hold ECO, control 2 and trial 4
     - top
     - 89e9718 (trial 4 without the rules given back), on a copy of the a07fabb top
     - delay cells before the capturing pins, routed in place with the clock tree's non-default rules dropped
     -
     -
     - own timing -9.49 to +3.30 (FF)
     -
     - control 2: 110 router markers, all on NDR clock nets; trial 4: 0 markers
     - 9 cells, 513 s at eight threads
     - eco_hold.rst
   * - sign-off run at 89e9718, lane
     - lane
     - 89e9718
     - SIGNOFF PASS, 29 checks with the lock (make signoff from an empty build folder)
     - +12.2 (SS, extracted)
     -
     - +4.8 (FF)
     - 0
     - 0 (router); drc pass
     - 7,286.8 um2 of cells; die 41,673 um2
     - signoff_89e9718.rst
   * - sign-off run at 89e9718, top
     - top
     - 89e9718 (sign-off step at 9373532, records only)
     - SIGNOFF PASS, 30 checks with the lock; routed hold ECO 10 cells, 0 markers
     - +17.4 (SS, extracted, lanes as views)
     -
     - +2.2 (FF)
     - 0
     - 0 (router and ECO); drc pass
     - 6,250.0 um2 of top cells; die 398,618 um2; hold buffers 1.8%
     - signoff_89e9718.rst
   * - trials at global route: tree rerouted incrementally on M6-M7, M6 corridor, tree routed alone first
     - top
     - 89e9718 (trial scripts on a copy of its clock-tree database, not in the flow)
     - global route only
     -
     -
     -
     - 0
     -
     - incremental reroute left the west repeater's net on M4; the corridor moved more of the tree to M4; routed alone first, every branch on M6
     - top_tree_route.rst
   * - tree routed first, failed starts
     - top
     - 2653fab to 910da98
     - stopped at the tree step, global route or detailed route
     -
     -
     -
     -
     - 9 router markers (M2, non-default rule on the pre-routed taps) in the last start
     - missing layer ranges, free-branch count, four short chain links losing their wires at global route, no guides for the route stage's check, rule markers
     - top_tree_route.rst
   * - rebuild repeatability, three builds of one floorplan
     - top
     - 0f487ca (placement), 910da98 (tree and global route)
     - global route
     - +11.18 (global-route parasitics, after repair)
     -
     - +4.90
     - 0
     -
     - every database and file through global route byte for byte the same at three and at eight threads
     - top_repeatability.rst
   * - tree routed first, trial build
     - top
     - 4a13038 on the placement of 0f487ca (reverted)
     - finish stage, not signed off
     - -40.8 (flat, SS, extracted)
     - -40.8
     - +1.3 (flat, FF)
     - 0
     - 0 router markers; routed hold ECO 45 cells, 0 markers
     - tree 98.8% on M6/M7; flat insertion 669.4 ps, lane skew 107.9 ps at SS; hold buffers 1.8%
     - top_tree_route.rst
   * - SRAM clock chains, trial at the tree step
     - lane
     - placement of the sign-off run at 89e9718, hook with flow/trials/lane_sram_chains.patch
     - tree step, not routed
     -
     -
     -
     -
     -
     - 3,213 hold buffers (flow 3,256)
     - lane_clock_tree.rst (section SRAM clock chains): all ten SRAM clock pins 21.4 to 54.7 ps before the registers' mean (flow: two banks 38.7 and 30.3 ps after it); rounds settled from round 3
   * - far-leaf buffers from the leaf's feeding net, trial
     - top
     - placement of 0f487ca, hook with flow/trials/top_far_leaf.patch
     - global route, not routed
     - +10.04 (global-route parasitics, after repair)
     -
     - +3.75
     - 0
     -
     - 837 hold buffers at the tree step, 326 added at global route (flow 746, 360; counted in the databases)
     - top_clock_tree.rst (section Top registers after the lanes' latest clock pin): top's latest register 623.2 ps after global routing (flow 641.2)
   * - release 1.1 sign-off run (make signoff, clean clone, empty build)
     - both
     - b1b0c56
     - sign-off, SIGNOFF PASS at both levels
     - +14.5 (top, func SS, lanes as views); +12.2 flat
     -
     - +2.9 (top, FF); +3.0 flat
     - 0
     - 0 router markers; drc pass at both levels
     - lane 41,673 um2 die; top 398,618 um2 die
     - release_1_1.rst: 12 passed, 2 failed (check-shape 50.6%, flat insertion 672.4 ps at SS)
   * - lane tree trials: delay buffer trim and BUFx16f levels
     - lane
     - placement of release 1.1, hooks of intermediate versions and of 000083e
     - clock tree step
     -
     -
     -
     -
     -
     - 3,175 to 3,933 hold buffers
     - lane_clock_tree.rst (section Delay buffer trim and BUFx16f levels): registers 262.1 / 281.2 / 296.7 ps (flow 287.3 / 307.9 / 340.9), spread 34.5 ps, SRAMs 43 to 55 ps before the mean; -delay_buffer_derate 0 changed nothing
   * - far leaves with a 12 ps gate tolerance, trial
     - top
     - placement of 0f487ca, hook as in ab18913
     - global route, not routed
     - +10.69 (global-route parasitics, after repair)
     -
     - +3.72
     - 0
     -
     - 751 hold buffers at the tree step, 342 added at global route
     - top_clock_tree.rst (section Far leaves and the gate tolerance): latest top register 557.7 ps at the tree step (flow 586.7), three gate stages and 164 hold buffers of the first trial gone
   * - routed H-tree against its estimate, trace
     - top
     - routed top of 4a13038 (read only)
     - analysis
     -
     -
     -
     -
     -
     -
     - top_tree_route.rst (section Routed H-tree against its estimate): bus wires at 32 nm beside 99 to 100% of the west branch, 46 ps of coupling on lanes 1 and 6; without them 183.6 to 195.4 ps
   * - H-tree spacing rule before global route, three trials
     - top
     - tree step of release 1.1
     - global route repair, stopped
     -
     -
     -
     -
     -
     -
     - top_tree_route.rst (section Routed H-tree against its estimate): signal 11 in the router's pin access during hold repair, with a rule of the project's own, with the column taps' rule, and with the rule off during repair; the rule is set before detailed routing instead
   * - H-tree stage delay at SS
     - top
     - 35a2a13
     - model (OpenSTA on generated chains)
     -
     -
     -
     -
     -
     -
     - stage_plan.rst (generated by make stage-plan): BUFx24 tee of 125 um on M6 53.6 ps; five stages 182.7 ps, three BUFx16f tees 152.1 ps
   * - build with the clock changes after release 1.1 (working build, from the tree steps)
     - both
     - lane 000083e, top f8d820e
     - finish; lane sign-off; top sign-off
     - +9.50 flat (SS); top +8.3 (func SS, lanes as views)
     -
     - +3.30 flat (FF); top +2.7, lane +0.6 (FF)
     - 0
     - 0 router markers
     -
     - clock_build_after_1_1.rst: flat insertion 591.2 / 489.3 / 438.8 ps (PASS), lane skew 80.7 ps, tree layers 30.1% (FAIL); lane SIGNOFF PASS; top SIGNOFF FAIL on macros alone (the top's layout kept release 1.1's lane LEF)
   * - release 1.2 sign-off run, first start
     - both
     - 83fffc6
     - finish; lane SIGNOFF PASS; top sign-off stopped after two failed checks
     - top -2.67 (output ``treq_tile_y[5]``, func SS); flat -1.42 (SS)
     -
     - +3.30 flat (FF)
     - 0
     - 0 router markers
     -
     - release_1_2.rst: top slack and electrical (5 pins over 320 ps of slew) failed; flat insertion 599.5 ps
   * - release 1.2 sign-off run (second start, finish stage of the top only)
     - both
     - abd3af2
     - sign-off of both levels, own checks
     - +7.80 flat (SS); top +8.9 (func SS, lanes as views); lane +14.3
     -
     - +3.30 flat (FF); top +3.7, lane +0.6 (FF)
     - 0
     - 0 router markers
     - die 398,618 (top), 41,673 (lane)
     - release_1_2.rst: SIGNOFF PASS at both levels; 12 passed, 2 failed (flat insertion 599.5 ps at SS, tree layers 44.3%)
   * - tree routed first with one-track strips, first start (trial)
     - top
     - placement of the release 1.2 run, flow/trials/top_tree_first_strips.patch
     - finish, not signed off
     - -0.88 flat (SS, a scan hop in func); +0.81 on sign-off's SDC before the routed ECO
     -
     - +3.30 flat (FF)
     - 0
     - 0 router markers
     -
     - top_tree_route.rst (section Tree routed first with one-track strips): layers 99.1% (PASS), flat insertion 603.0 ps, lane skew 88.8 ps; west branch 18 ps over its estimate where two of its own wires ran side by side
   * - column 0's delay buffers at SLVT, what-if
     - both
     - final netlists of the release 1.2 run, two cells swapped in a copy
     - flat timing only (func, SS and FF)
     - +0.03 flat (SS)
     -
     - +3.30 flat (FF)
     -
     -
     -
     - release_1_2.rst (section Where the insertion goes): flat insertion 590.5 ps at SS; not in the flow
   * - tree routed first with one-track strips and double spacing among the tree's nets, second start (trial)
     - top
     - placement of the release 1.2 run, flow/trials/top_tree_first_strips.patch
     - finish, not signed off
     - +2.22 flat (SS, a scan hop in func); +3.95 on sign-off's SDC before the routed ECO
     -
     - +3.30 flat (FF)
     - 0
     - 0 router markers
     -
     - top_tree_route.rst (section Tree routed first with one-track strips): layers 99.3% (PASS), flat insertion 592.0 / 474.7 / 419.6 ps (PASS), lane skew 74.7 ps; routed root gate to lane pins 190.6 to 198.8 ps; two slew pins left
   * - tree routed first in the flow, late leaves, first finish (working build)
     - top
     - 7d3f2e8 on the placement of the release 1.2 run (lane of that run)
     - finish; signoff slack, clocks, electrical, lvs
     - +10.71 flat (SS); top +11.2 (func SS, lanes as views)
     -
     - +0.15 flat (SS), +3.30 flat (FF)
     - 0
     - 0 router markers
     -
     - top_clock_tree.rst (section Late leaves behind a repair buffer), eco_hold.rst (section Slew on input ports and lane-launched hold): flat insertion 585.9 / 469.6 / 418.3 ps (PASS), lane skew 73.4 ps, tree layers 99.3% (PASS), hold buffers 2.2%; electrical FAIL on ``wire22039/A`` (329.5 ps)
   * - the same with the routed ECO of commit 264d784 (working build)
     - top
     - 264d784 on the same routed top
     - finish; flat timing func SS
     - +10.71 flat (SS)
     -
     - +3.26 flat (SS)
     - 0
     - 0 router markers
     -
     - eco_hold.rst (section Slew on input ports and lane-launched hold): 43 delay cells (39 on lane-launched paths), 3 buffers resized for slew, routed clean; an intermediate finish with the lighter input buffer alone passed electrical (13 of 13)
   * - release 1.3 sign-off run, first start
     - both
     - 7d3f2e8
     - top finish; lane SIGNOFF PASS; stopped before the top's sign-off
     - top +11.53 on the stage's own extraction (func SS, lanes as views)
     -
     - +3.29 (FF, the same)
     - 0
     - 0 router markers
     -
     - release_1_3.rst: the routed ECO left one pin over the slew limit, found on the working build a stage ahead
   * - release 1.3 sign-off run, second start (finish stage of the top only)
     - top
     - 264d784
     - top sign-off stopped after its grid check failed
     - +10.71 flat (SS)
     -
     - +3.26 flat (SS), +3.30 flat (FF)
     - 0
     - 0 router markers
     -
     - release_1_3.rst: grid FAIL on 60 supply pins of the tree's dont_touch cells, IR ERROR for the same cause; 24 other checks passed
   * - release 1.3 sign-off run, third start (finish stage of the top only)
     - both
     - 19a4381
     - sign-off of both levels, own checks
     - +10.71 flat (SS); top +11.3 (func SS, lanes as views); lane +14.3
     -
     - +3.26 flat (SS), +3.30 flat (FF); top +3.3, lane +0.6 (FF)
     - 0
     - 0 router markers
     - die 398,618 (top), 41,673 (lane)
     - release_1_3.rst: SIGNOFF PASS at both levels; 14 passed, 0 failed (flat insertion 586.0 ps at SS, tree layers 99.3%)
   * - sign-off run at aaf64b3 (new machine, empty build folder)
     - lane
     - aaf64b3 (lane built at ef2d0a5)
     - lane sign-off
     - +14.3 (func SS)
     -
     - +0.6 (FF)
     - 0
     - 0 router markers
     - die 41,673
     - run record Sign-off run at aaf64b3: SIGNOFF PASS with release 1.3's figures; synthesised netlist byte for byte that of 8ca9470
   * - sign-off run at aaf64b3 (new machine, empty build folder)
     - top
     - aaf64b3
     - detailed route (stopped in its second pass)
     - +9.99 (global route)
     -
     - +5.01 (global route)
     - 0
     -
     -
     - run record Sign-off run at aaf64b3: tree step and global route as in release 1.3 (347 hold buffers); the flow runs about 2.5 times slower on this machine, so the top's build could not reach sign-off in the session
   * - release 1.4 sign-off run (build folder of the run at aaf64b3; top's detailed route and finish stage built)
     - both
     - bd5b1d1
     - sign-off of both levels, own checks
     - +10.71 flat (SS); top +11.3 (func SS, lanes as views); lane +14.3
     -
     - +3.26 flat (SS), +3.30 flat (FF); top +3.3, lane +0.6 (FF)
     - 0
     - 0 router markers
     - die 398,618 (top), 41,673 (lane)
     - run record Release 1.4 sign-off run: SIGNOFF PASS at both levels; 14 passed, 0 failed (flat insertion 586.0 ps at SS, tree layers 99.3%, top hold cells 2.3% with the routed ECO's 43)
