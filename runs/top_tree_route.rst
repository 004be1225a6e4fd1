Top clock tree routed first
===========================

Until this change the trunk and the H-tree of the top were routed among the signal nets, with the clock layer range (M4 to M7) that the global router gives every clock net that drives no register. In the sign-off run at 89e9718 the routed clock reached the lanes' registers 60 to 90 ps later at SS than the tree step had planned, and 38% of the trunk and H-tree wire lay on M4 and M5.

Where the time went
-------------------

``make top-clock-report`` on the build of the sign-off run at 89e9718 gives each trunk and H-tree net's stage at the tree step (placement estimate, clock wires at M6's RC), at global route and routed (the top's extracted SPEF). Arrivals are midway between the early and late derates, at SS, in ps.

.. list-table::
   :header-rows: 1

   * - net, to
     - tree step
     - global route
     - routed
     - routed wire (um)
   * - ``clock_trunk`` and its repair buffer, to the root gate
     - 79.2
     - 92.2
     - 71.2
     - M5 190.5
   * - ``column_tree_root_clk``, to the west repeater
     - 47.0
     - 49.5
     - 63.9
     - M6 252.0
   * - ``column_tree_west_repeater_clk``
     - 44.9
     - 58.1
     - 65.5
     - M4 125.8
   * - ``column_tree_west_clk``, to tap 0
     - 52.5
     - 66.7
     - 67.8
     - M6 125.4, M4 124.6
   * - ``column_tree_east_repeater_clk``
     - 44.5
     - 50.2
     - 56.2
     - M6 106.9, M4 15.0
   * - ``column_tree_east_clk``, to tap 2
     - 56.3
     - 67.6
     - 71.0
     - M6 249.4
   * - tap to leaf, leaf to lane pin
     - 48 to 53
     - 51 to 56
     - 49 to 54
     - 3 to 65

From the root gate's output to the lanes' ``clk`` pins the routed tree took 247 ps to lanes 0 and 7, 249 ps to lanes 1 and 6 and 220 ps to lanes 3 and 4, against 193 to 201 ps at the tree step: the west lanes came 44 to 46 ps late, the east lanes 5 to 22 ps. The trunk came 10 ps early, since the tree step estimates a net that drives the root gate's clock pin, which the router counts as a register pin, with the platform's signal RC.

``make spine-tracks`` on the same global route: the spine (y 177.9 to 217.9 um) has 625 M6 tracks, of which the grid's straps block 91. At the tightest GCell column (x 449.7 um) the router still had 43 M6 tracks spare; the tree puts at most 2 nets side by side along most of the spine (4 where the root, the west repeater, the west branch and tap 1 meet), which is 4 to 8 tracks with the tree builder's spacing rule. So the west branch went to M4 by the router's layer choice within the clock range, not for want of M6.

Trials at global route
----------------------

Each on a copy of the 89e9718 run's clock-tree database, four threads, only global routing run.

- The tree's nets rerouted incrementally after a full global route, with the clock range set to M6-M7 for the reroute: the trunk moved to M7, but the west repeater's net stayed on M4; the incremental reroute keeps the nets' first layer range.
- A 4 um corridor along the spine's centre line with 95% of its M6 capacity taken away for the full route and given back for the incremental reroute: the capacity was not given back, and the tree went further onto M4 (the root's net 126 um on M4).
- The tree's nets routed alone (global route of only those nets, range M6-M7), then detail routed alone: every branch on M6 and the trunk on M7, no router marker. A full global route afterwards leaves a detail-routed net as it is, but the repair's parasitic estimate then sees those nets without wires (lane pins at 195 ps instead of about 300). Reading the global routes back with ``read_global_route_segments`` replaces every route, so the stage's own routes are written out and read back together with the tree's; the estimate then holds the tree's wires (lane pins at 337 to 347 ps) and keeps them through incremental rerouting.

The flow
--------

At the end of the tree step (``flow/scripts/top_tree_route.tcl``, sourced by ``top_cts_post.tcl``) the nets on the path from the ``clk`` port to each lane's ``clk`` pin and to the three registers of the free branch are traced back from those pins. Those whose pins lie 10 um or more apart (17 of 42 at this top) are globally routed alone on M6 and M7 and then detail routed; the cells on all 42 are held in place. The global route stage leaves them as they are; its repair reads their routes back with its own for the parasitics and leaves their nets and cells untouched, and the nets leave the stage with their wires and without guides, so that the detailed router keeps them. The route stage reads the stage's last global routes back before the flow's check for a global route, which reads guides.

Four starts of the build failed before it ran through; each fix is a commit of its own:

- the tree step's environment does not carry the flow's layer ranges (``MIN_ROUTING_LAYER``); the top's settings now name them;
- the free branch holds three registers, not four;
- incremental global routing after hold repair rerouted four short links of the free branch's delay chain beside the hold buffers it placed, and dropped their wires (twice, the second time with the nets and cells marked untouched); nets shorter than 10 um are now left to the flow;
- the route stage's check for a global route found no guides on the tree's nets.

Trial build
-----------

A copy of the build at commit 0f487ca (the placement of the repeatable flow), then ``make top-final`` with the flow of commit 910da98, eight threads. The tree step balanced the columns as before (``round 2, free-clock registers 538.1 ps, top registers 534.6 ps``), and its own route then took:

.. code-block:: text

   tree route: 17 of 42 nets to the lanes and 3 free-branch registers routed, 48 cells held in place
   global route of the 17 nets alone on M6-M7, then detailed route: 0 markers (two passes)

.. list-table:: Routed wire of the tree's nets after the tree step (um)
   :header-rows: 1

   * - net
     - total
     - on M6 and M7
   * - ``clock_trunk``, ``net28267`` (trunk and its repair buffer)
     - 101.4, 93.2
     - 101.2, 91.6
   * - ``column_tree_root_clk``
     - 253.9
     - 252.6
   * - ``column_tree_west_repeater_clk``, ``column_tree_east_repeater_clk``
     - 127.1, 125.5
     - 125.2, 124.7
   * - ``column_tree_west_clk``, ``column_tree_east_clk``
     - 251.9, 277.5
     - 250.7, 275.8
   * - ``column_tap_0_clk`` to ``column_tap_3_clk``
     - 40.0, 36.7, 53.3, 65.5
     - 37.6, 35.9, 48.0, 64.1
   * - free branch ``free_copy_0_clk``, ``_1``, ``_2``, ``_8``, ``_9``, ``_10``
     - 127.9, 126.7, 126.0, 13.4, 36.2, 59.1
     - 127.6, 125.7, 125.7, 12.5, 35.1, 58.5

Global route and its repair, against the same placement with the tree routed among the signal nets (flow of 0f487ca):

.. list-table::
   :header-rows: 1

   * - figure
     - tree among the signal nets
     - tree routed first
   * - M6 capacity (after the grid and the tree's wires)
     - 3,556,070
     - 3,555,663
   * - overflow, total wirelength
     - 0, 1,236,894 um
     - 0, 1,236,381 um
   * - slew repair
     - 339 violations, 149 buffers
     - 352 violations, 172 buffers
   * - worst setup after repair
     - -20.35 ps
     - +11.18 ps
   * - hold buffers, worst hold after repair
     - 5, +3.76 ps
     - 254, +4.90 ps

The symmetric tree costs hold buffers: with the west branch on M4 the west lanes and the registers beside them came late, which helped the paths from west to east; the design review's case T2 names the effect.

A fifth start reached detailed routing and stopped at 9 router markers after ten passes: M2 spacing between the rails and the four column taps, the nets that the tree builder gives its non-default rule (double spacing), where their wire, kept from the tree step, meets its pins. The router reads a rule on a wire that it keeps as a spacing demand it cannot mend, as it did on the reloaded routed top of the routed hold ECO. The route stage now takes the rule off the nets that keep their wires for the detailed routing and gives it back after (``top_route_pre.tcl``, ``top_route_post.tcl``, commit 4a13038).

Routed top of commit 4a13038
----------------------------

Detailed routing: 17,888 markers after the first pass (15,266 with the tree among the signal nets), 1,505 after the second, 0 after the fifth; 67 minutes at eight threads (44 before), peak 11.2 GB. The finish stage's threshold-flavour ECO, on the top's own extraction with the flow's SDC:

.. list-table::
   :header-rows: 1

   * - figure
     - tree among the signal nets (89e9718 run)
     - tree routed first, before the ECO
     - after the ECO
   * - worst setup at SS
     - -5.74 ps
     - -85.78 ps
     - +10.73 ps
   * - worst hold at FF
     - -18.25 ps
     - -39.02 ps
     - -28.75 ps
   * - pins over the slew limit
     -
     - 62
     - 2
   * - capturing pins under 3 ps of hold, left to the routed hold ECO
     - 10
     -
     - 45

The hold misses at FF lie on paths between the spine's stages (``u_point_bus`` and ``u_fill_bus`` stage to stage, ``u_tile_arb`` into ``u_merge``), where the symmetric tree no longer delays the launching register; the design review's case T2 names the effect. The setup misses before the ECO were input paths (``feat_in_data`` into ``u_fill_bus.beat_data``), measured from the registers' mean arrival, which the routed tree moved.

The routed hold ECO, which reads the sign-off's functional SDC on the same extraction, found the top at -39.16 ps of setup at SS (the input budgets count from the top registers' mean clock arrival, which the routed tree moved against the capturing registers of ``feat_in_data``) and -28.75 ps of hold at FF; its 45 delay cells took the hold at FF to -6.16 ps before routing them (89e9718 run: 10 cells, +3.02 ps). So this top would not pass the sign-off's slack check as it stands; it was not put through ``signoff run``.

At global route, the tree step's estimate and the router's now agree on the tree (``make top-clock-report``, SS, ps):

.. list-table::
   :header-rows: 1

   * - part
     - tree step
     - global route, tree among the signal nets (89e9718)
     - global route, tree routed first
   * - pin to the root gate's output
     - 113.0
     - 127.0
     - 110.9
   * - root gate to the lane pins
     - 193.1 to 201.3
     - 212.2 to 226.3
     - 197.5 to 206.5

Routed and flat (``make check-shape``, ``make check-cells``, ``make top-clock-report``, ``make flat-timing FLAT_MODES=func`` on the finished top; the shift mode was not run):

.. list-table::
   :header-rows: 1

   * - figure
     - tree among the signal nets (0f487ca, same placement)
     - tree routed first (4a13038)
   * - trunk and H-tree on M6 and M7
     - 50.6% (734 of 1,450 um in 11 nets), FAIL
     - 98.8% (1,407 of 1,425 um), PASS
   * - root gate to the lane pins, routed, SS (midway between the derates)
     - 219.7 to 249.3 ps (89e9718 run)
     - 222.7 to 262.6 ps (lanes 1 and 6 latest)
   * - flat insertion SS / TT / FF
     - 672.35 / 543.23 / 475.18 ps
     - 669.42 / 538.97 / 477.64 ps
   * - flat lane skew SS / TT / FF
     - 97.34 / 88.23 / 87.57 ps
     - 107.91 / 95.90 / 93.98 ps (SS over 100)
   * - flat setup SS, hold SS / TT / FF
     - +12.19; +11.87 / +8.93 / +2.95 ps
     - -40.79; +7.22 / +2.74 / +1.31 ps
   * - hold-buffer area, SLVT share (top)
     - 1.8%, 5.6% (89e9718 run)
     - 1.8%, 5.7%

The layers are met, but the routed tree is still 20 to 60 ps slower than global route estimated it (197.5 to 206.5 ps), most on the west branch to lanes 1 and 6, although it now runs on M6; why was not traced in this session (the wires' coupling to the buses routed beside them afterwards is the first suspect, since global routing saw the tree's tracks as blocked but the signal nets fill the neighbouring ones). Insertion did not improve, the lane skew went over its limit and setup at SS missed, so the flow goes back to routing the tree among the signal nets; the scripts of the trial are in commit 4a13038.

.. figure:: volcano_ppu_clock_spine_tree_first.png

   The spine of the trial's finished top with its clock tree (``make top-pictures`` on the build of commit 4a13038).

Routed H-tree against its estimate
----------------------------------

The routed top of commit 4a13038 took 222.7 to 262.6 ps from the root gate to the lane pins at SS where global route had estimated 197.5 to 206.5 ps. It was traced net by net on that top's ``6_final.odb``, ``6_final.def`` and the flow's ``6_final.spef`` (OpenRCX with the platform's rules; the trial was never signed off, and on the sign-off run at 89e9718 sign-off's SS extraction is byte for byte the flow's apart from its date line), with ``scripts/clock_tree_report.tcl`` on scaled copies of that SPEF, ps at SS midway between the derates.

The routed wires are segment for segment the tree step's wires, with no detour and at most 1.5 um a net below M6. The five branch nets (``column_tree_root_clk``, both repeaters' nets, ``column_tree_west_clk``, ``column_tree_east_clk``) carry no non-default rule, in the tree step's database and in the final DEF; only the four column taps carry the tree builder's. The detailed router therefore put bus wires on the adjacent M6 tracks (32 nm edge to edge):

.. list-table::
   :header-rows: 1

   * - net
     - M6 wire with a neighbour at 32 nm (one side / both)
     - extracted C (fF/um), coupling share
   * - root
     - 76.8% / 21.3%
     - 0.208, 72%
   * - west repeater
     - 100.0% / 81.6%
     - 0.281, 75%
   * - west
     - 99.0% / 49.2%
     - 0.245, 73%
   * - east repeater
     - 55.5% / 0.0%
     - 0.179, 70%
   * - east
     - 43.2% / 7.3%
     - 0.183, 45%

The estimate uses M6 at 11.86 ohm/um and 0.176 fF/um; the extraction gives 13.0 ohm/um. A fit over both extractions below gives 0.156 fF/um for a wire with free tracks beside it and 0.065 fF/um more for each side with a neighbour at 32 nm; a neighbour at 96 nm (one track further out) adds nothing. The summed cell delays to lane 1 are 130.1 ps at global route and 130.2 ps routed, so the increase is in the wires:

.. list-table::
   :header-rows: 1

   * - lanes
     - global route
     - routed
     - C scaled to the estimate
     - C and R scaled to the estimate
     - re-extracted without the 32 nm neighbours
   * - 0 / 7
     - 197.5 / 197.7
     - 248.2 / 248.9
     - 208.5 / 209.1
     - 201.5 / 202.1
     - 183.6 / 184.3
   * - 1 / 6
     - 198.1 / 198.2
     - 262.2 / 262.6
     - 215.8 / 216.2
     - 208.2 / 208.5
     - 183.7 / 184.1
   * - 2 / 5
     - 203.2 / 203.1
     - 225.2 / 224.7
     - 216.3 / 215.7
     - 209.0 / 208.4
     - 193.3 / 192.8
   * - 3 / 4
     - 206.5 / 206.3
     - 222.7 / 223.1
     - 214.3 / 214.7
     - 207.3 / 207.7
     - 195.0 / 195.4

For lanes 1 and 6 the coupling accounts for 46.4 ps of the 64 ps, the higher resistance for 7.6 ps, and 10.1 ps remain because the coupling sits on the far halves of the root and west nets while the estimate spreads it evenly. Shield wires would not help, since timing grounds the coupling at its full value. M7 does not apply, as it runs north to south on the top. The fix taken is the one with the largest measured gain: the nets from the port to the lanes' leaves carry the tree builder's rule of double spacing, the one on the column taps (``flow/scripts/top_route_pre.tcl``, set before detailed routing: set before global routing, it stopped the repair after global route in three trials, signal 11 in the router's pin access), which the release top's flow also lacked (its west repeater ran on M4 with 76% coupling). The figures without neighbours assume that the removed nets route elsewhere at no cost; their own timing, the FF corner and flat timing were not measured in this trace.

Tree routed first with one-track strips (trial after release 1.1)
-----------------------------------------------------------------

The tree routed first met the layer target in the trial of commit 4a13038, but its routed branches came out slower than global route had estimated, because the flow took the spacing rule off the kept wires for the detailed routing (the router reads a rule on a kept wire as markers it cannot mend) and the bus wires then took the next tracks. This trial keeps the signal wires off without the rule: before the detailed routing, each M6 and M7 segment of a kept tree wire gets an obstruction one wire wide on the next track on either side, at the layer's minimum spacing, so that no signal wire comes nearer than the second track, as the double-spacing rule would keep it. The strips stop 0.3 um short of every point of a tree wire on the layer, keep the layer's spacing from the other kept tree wires and from the grid's straps, and are removed after the routing, so the layout has no shape of them. The scripts are in ``flow/trials/top_tree_first_strips.patch`` (the tree route of commit 4a13038, the segment reading of its repair, and the strips in ``top_route_pre.tcl`` and ``top_route_post.tcl``); they are not part of the flow.

Both starts ran on a copy of the working build folder's placement, which is byte for byte the placement of the release 1.2 sign-off run (``3_place.odb``), with the lane views of that build (byte for byte those of the release run), seven threads up to global route, then seven (first start) or four (second start) for the routing and finish; both were run beside the release run, as the record of that run says. Figures are ps at SS midway between the derates unless named otherwise.

First start: 16 of 41 tree nets routed alone on M6 and M7 at the end of the tree step (0 markers after two passes); global route 0 overflow, 303 hold buffers, setup +12.02 and hold +3.21 ps on global-route parasitics after repair; 96 strips of 3,439.4 um in all beside 76 segments for the detailed routing, which converged to 0 markers in 57 minutes (17,291 markers after the first pass, 15,950 in the build after release 1.1 without strips); the finish stage's threshold-flavour ECO ended at setup +10.19 ps (flow SDC) with 2 pins over the slew limit, and the routed hold ECO added one cell and read setup +0.81 ps on sign-off's functional SDC. On the finished top:

- ``make check-shape``: trunk and H-tree 99.1% on M6 and M7, PASS (every other item PASS).
- ``make flat-timing FLAT_MODES=func``: insertion 603.02 / 485.07 / 433.41 ps at SS / TT / FF (FAIL at SS), lane skew 88.76 / 85.86 / 86.38 ps, setup -0.88 / +109.72 / +148.73 ps (at SS a scan hop from ``u_lane4`` into ``u_config.upper_chain_valid``'s scan input, timed in func), hold +9.98 / +7.22 / +3.30 ps. The lanes' latest clock pin is 588.8 ps; the latest pins are 53 top registers of column 0 (603.0 ps), which lie behind one repair buffer of the register tree (``wire28913``), as in the release run (below).
- ``make top-clock-report`` (final stage on the flow's SPEF): root gate to the lane pins 194.5 to 216.2 ps routed against 197.4 to 205.6 at global route. Lanes 1 and 6 came 18 ps over: the west repeater's stage took 58.6 ps against 45.8 estimated, and the west branch to column tap 1 63.9 against 53.8.

A count of the neighbours of each tree wire on M6 and M7 on the routed database (the next and the second track, one thread) showed why: the strips kept every signal wire off the next track (0.0 to 0.8 um of signal wire there per net, 119 to 369 um on the second track), but the west repeater's net and the west branch ran 125.2 um side by side on adjacent tracks, both kept wires of the tree's own route, which had no spacing rule between them (the strips stop where another kept wire stands).

Second start: the same, with the tree builder's double-spacing rule on the tree's nets for their own route only (taken off again after it, 12 of 16 nets). On the tree step's database no tree net then has another tree wire on its next track (0.0 um for each), and the west repeater's net and the east branch came 10 and 23 um longer (136.0 and 297.1 um). Global route: setup -2.09 and hold +5.00 ps after repair, 351 hold buffers.

The second start's detailed routing ran first on four threads beside the release run and was stopped at 21:13 with its first pass unfinished (it had also been paused for 26 minutes while the routed ECO of commit abd3af2 was tried on a copy), to leave the cores to the release run, and started again from the global route on ten threads at 21:34, after it. Detailed routing: 130 strips of 3,802.2 um beside 102 segments; 17,781 markers after the first pass, 1,483 after the second, one M2 spacing marker at a lane's pin (``feat_in_data[9]`` at ``u_lane4``, not a tree net) for several passes, then 0; 48 minutes. The finish stage's threshold-flavour ECO ended at setup +10.57 ps (flow SDC) with 2 pins over the slew limit; the routed hold ECO of the flow of 83fffc6 (without the setup and slew step of abd3af2) read setup +3.95 ps on sign-off's SDC and added five delay cells, routed clean. On the finished top (``make check-shape``, ``make flat-timing FLAT_MODES=func``, ``make top-clock-report`` stages on the routed database with the finish stage's extraction):

- trunk and H-tree 99.3% on M6 and M7, ``check-shape`` PASS;
- root gate to the lane pins 193.1 to 200.6 / 201.2 to 209.3 / 190.6 to 198.8 ps at the tree step / global route / routed: lanes 1 and 6 now 191.1 and 191.4 ps (first start 215.6 and 216.2, release 1.2 201.4 and 201.6);
- flat, func: insertion 592.00 / 474.65 / 419.59 ps at SS / TT / FF (PASS), lane skew 74.68 / 71.16 / 71.11 ps, setup +2.22 / +117.80 / +164.07 ps (at SS the same func-timed scan hop into ``u_config.upper_chain_valid``), hold +6.02 / +4.20 / +3.30 ps; ``make flat-timing`` PASS. The top's latest register is 592.0 ps and the lanes' 573.8 ps.

So the tree routed first, with double spacing among its own nets and one-track strips beside them, meets both clock targets of the specification on the release's placement, with flat setup at SS down to +2.22 ps. The shift mode was not run in flat timing, and the top was not put through a full ``signoff run``: the two slew pins that its threshold-flavour ECO left would need the routed ECO's slew step of commit abd3af2, which this build's flow (83fffc6 with the patch) lacks. ``signoff run signoff/volcano_ppu.toml --only slack,clocks,electrical -j 8`` on that top (22:44 to 22:51): slack PASS (setup +4.0 ps at SS on the scan hop ``u_lane4/scan_out[3]`` to ``u_config.upper_chain_valid``, the worst output +34.3 ps, hold +3.6 ps at FF on the input ``feat_in_data[461]``), clocks PASS (port skew 34.2 / 26.6 / 22.1 ps at SS / TT / FF against 47.15), electrical FAIL (one pin over the slew limit, ``wire30065/A`` at 323.3 ps against 320). The other sign-off checks were not run. It is the candidate for the next release.

In the flow (release 1.3)
-------------------------

The trial's second start went into the flow in commit 1b07349 (``flow/scripts/top_tree_route.tcl`` at the end of the tree step, the segment reading in ``top_grt_repair.tcl``, the strips in ``top_route_pre.tcl`` and ``top_route_post.tcl``), with the tree hook's late-leaf feed (run record: Top clock tree, section Late leaves behind a repair buffer) and the routed ECO's later steps. The release 1.3 run built it at the flow's eight threads on the placement of release 1.2, byte for byte. Its tree route routed 16 of the 41 nets to the lanes and the free branch (12 with double spacing for their own route) and held 47 cells; the detailed route kept the 16 nets' wires beside 128 strips (3,803 um) and ended with no marker (``make top-clock-report`` on the release build, SS midway):

.. list-table::
   :header-rows: 1

   * - part (ps at SS)
     - trial, second start (7 threads to global route)
     - release 1.3 run (8 threads)
   * - pin to the root gate's output: tree step / global route / routed
     - 113.0 / 115.4 / 103.2
     - 113.0 / 115.4 / 103.2
   * - root gate to the lane pins: tree step / global route / routed
     - 193.1 to 200.6 / 201.2 to 209.3 / 190.6 to 198.8
     - 193.1 to 200.6 / 201.2 to 209.3 / 190.8 to 197.8
   * - trunk and H-tree on M6 and M7 (``check-shape``)
     - 99.3%
     - 99.3%
   * - flat insertion at SS / TT / FF
     - 592.0 / 474.7 / 419.6
     - 586.0 / 469.6 / 418.3
   * - flat lane skew at SS
     - 74.7
     - 73.4

The global route and the routed tree match the trial within 1 ps, so the thread count moved nothing here. Insertion gained 6 ps over the trial from the late-leaf feed; the latest clock pin is now a merge capture register of column 3, not column 0's tail.
