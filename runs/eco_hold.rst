Routed hold ECO
===============

Aim: mend the hold misses that the threshold-flavour ECO leaves on the routed top (release top: 13 endpoints at FF, worst -5.4 ps; the trial with the column balance by the lanes: 7 endpoints, worst -10.9 ps), where no slower flavour is left or allowed, by a delay cell before each capturing pin, routed in place.

Stage: ``flow/scripts/eco_hold.tcl`` in the top's finish stage (Makefile, ``final.done``), after ``eco_vt.tcl`` and before the final report, on ``6_1_fill.odb``; settings in ``mk/eco.mk``. It reads the database, the extraction that the finish stage made for the threshold-flavour ECO (``objects/eco_vt.spef``; the flavour swaps change no wire) for the slow and fast corners, then the sign-off's functional SDC, so that the port budgets count from the mean clock arrival on that extraction as in sign-off. For each capturing pin under 3 ps of hold it puts a ``BUFx2_ASAP7_75t_R`` before the pin (``insert_buffer -load_pins``) and steps it through ``HB1xp67``, ``HB2xp67`` and ``HB3xp67`` (RVT) while the pin stays under the margin and the cell's input keeps 15 ps of setup. The new cells are legalised with every other cell locked; the two nets at each cell keep their guides plus guides on M1 to M3 over the gcells of the new pins, and lose their wires; every other net keeps its wire and guides.

Trials
------

All on copies of routed tops (``6_1_fill.odb`` after the threshold-flavour ECO, with its ``eco_vt.spef``), ``make top-eco-hold-trial``, four threads (trial 4: eight).

.. list-table::
   :header-rows: 1

   * - trial
     - top
     - SDC, cells
     - routing
     - result
   * - 1
     - release top (c5dc179)
     - the flow's SDC; 8 cells (7 BUFx2, 1 HB2xp67), own timing -5.39 to +4.00 ps
     - fill put back before routing; the router's own schedule (``detailed_route``, 64 iterations)
     - pass 0: 29.4 min, 120 markers (M2 metal spacing 101, M1 15, eolKeepOut 3, short 1); pass 1: 29.0 min, 115 markers (M2 100, M1 15); stopped
   * - 2
     - column balance by the lanes (trial of commit b63bd13)
     - sign-off's functional SDC; 9 cells (7 BUFx2, 1 HB1xp67, 1 HB2xp67), own timing -10.93 to +3.06 ps (sign-off read -10.93 before)
     - fill left out while routing; the router's own schedule
     - pass 0: 30.1 min, 128 markers (M2 metal spacing 96, M1 15, short 8, eolKeepOut 9); stopped
   * - 3
     - as 2
     - as 2
     - fill left out; one incremental pass on 14-gcell tiles, then up to 8 passes in the router's DRC mode (``eco_detailed_route``, commit 82550ba)
     - pass 0: 15.7 min (at a lower priority beside other runs), 113 markers (M2 metal spacing 95, M1 metal spacing 15, M2 short 3); the first DRC-mode pass stood at 111 after 10% and 6 min; stopped
   * - control
     - as 2, before the ECOs: the route stage's own ``5_2_route.odb``, nothing changed
     - the flow's SDC; no cell
     - the router's own schedule (``detailed_route -droute_end_iter 1``, which still went on to pass 1)
     - pass 0: 25.9 min, 110 markers (M2 metal spacing 95, M1 metal spacing 15); stopped in pass 1
   * - control 2
     - the top of the sign-off run at commit a07fabb: its route stage's ``5_2_route.odb``, nothing changed
     - the flow's SDC; no cell
     - the router's first pass only (``detailed_route -droute_end_iter 0 -output_drc``), four threads
     - 28.2 min, 110 markers (M2 metal spacing 95, M1 metal spacing 15), marker report written
   * - 4
     - the top of the sign-off run at commit a07fabb (``6_1_fill.odb`` after its threshold-flavour ECO)
     - sign-off's functional SDC; 9 cells (7 BUFx2, 2 HB1xp67), own timing -9.49 to +3.30 ps at FF, setup unchanged at +16.08 ps at SS
     - as 3, with the non-default rules of the clock tree's 62 nets dropped for the routing (commit 89e9718 gives them back before the database is written; this trial ran the script before that line was added and wrote the database without them)
     - pass 0 ended at 0 markers (at most 7 during the sweep); 513 s for the whole stage at eight threads, peak memory 15.8 GB; database written

In trials 1 and 2 the markers grew across the whole sweep of pass 0 (6 at 10%, 53 at 40%, 120 at 100% in trial 1), although only 16 and 18 nets were without a wire, and the full rip-up of pass 1 left them (120 to 115). So they stand where the router does not rip up, and they are not caused by the fill, since trial 2 routed without it. The control settles it: the router reads 110 markers of the same kinds on the routed top exactly as its own route stage wrote it (that stage ended at 0 markers, and sign-off's drc passed on the release top), so nearly all the markers are the router's reading of a reloaded routed level, not the ECO's. Trial 3 added 3 M2 shorts to them. The threshold flavours are not the cause either: the LEF masters of the R, L and SL flavours of 14 cells that the ECO swaps have the same pins and obstructions apart from the implant layer (a comparison of the masters' geometry in the database). Neither trial wrote the router's marker report, so where the markers stand was not read.

Control 2 wrote the report. Every one of the 110 markers is a metal-spacing marker on M1 or M2 between a net that carries one of the tree builder's non-default rules (``CTS_NDR_*``: double spacing, 36 nm on M1 to M3 against the layer's 18 nm) and a rail, a cell or another net, at the clock wires' connections to the cells' pins; the 62 nets with such a rule are the top's clock-tree nets (a script over the report and the database's rules, not committed). The route stage itself had ended at none, so the router holds these wires to the rule's spacing only when it reads them back. Trial 4 drops the rules for the ECO's routing: pass 0 then ended clean and the database was written. Sign-off's drc checks the layers' own rules, not the tree's non-default spacing.

The script writes the database only when the routing is clean; otherwise it leaves it as the threshold-flavour ECO wrote it and says so in its log (``6_0_eco_hold.log``). It was in the top's finish stage from commit 82550ba to a07fabb; since no trial had routed clean, and a pass over the whole top took about 30 minutes at four threads, the finish stage stopped calling it at a07fabb. After trial 4 it is in the finish stage again (commit 89e9718), at eight threads, the flow's count, with the clock tree's rules dropped for its routing and given back before the database is written. What the first full build with it gives is in the run record of the sign-off run that follows it. A new wire of the ECO may come within the layer's own spacing of a clock wire, where the tree's rule asks for double; the stage does not check that.

In the sign-off run at 89e9718
------------------------------

The first full build with the stage in its finish step (``make signoff`` from an empty build folder; run record: Sign-off run at 89e9718), eight threads. The stage's own timing (its extraction, sign-off's functional SDC) before and after, then sign-off's reading of the finished top:

.. list-table::
   :header-rows: 1

   * - figure
     - after the threshold-flavour ECO
     - after the routed hold ECO
     - sign-off
   * - hold at FF, worst
     - -10.20 ps (``u_config.state[1]``), 10 pins under 3 ps
     - +3.02 ps (``u_fill_bus.g_lane[7].valid_stage[1]``)
     - +2.16 ps, same endpoint
   * - hold at SS, worst
     - +10.22 ps
     - +17.50 ps
     - +16.8 ps
   * - setup at SS, worst
     - +16.47 ps
     - +16.47 ps
     - +17.4 ps
   * - cells added
     -
     - 10 (8 BUFx2, 1 HB1xp67, 1 HB2xp67, RVT)
     -
   * - routing
     -
     - 20 nets, 0 markers, 556 s, peak 16.0 GB
     - drc pass (808 of 4,040 windows, as the command samples them)

Flat timing on the finished top reads hold +2.16 ps at FF in both modes (was -9.49 ps in the run at a07fabb).

Spacing of the new wires to the clock tree's wires
--------------------------------------------------

The stage routes its nets with the clock tree's non-default rules dropped (62 nets, double spacing on every metal layer) and gives the rules back before it writes the database, so a new wire could stand at the layer's own spacing beside a rule-carrying clock wire. ``make eco-clock-spacing`` (``scripts/eco_clock_spacing.tcl``) measures every segment and via enclosure of the nets that the stage changed against the wires of every rule-carrying net on the same layer, edge to edge, and fails where a pair stands under the rule's spacing; ``make eco-clock-spacing-fails`` gives it a 0.2 um M2 segment 18 nm beside a rule-carrying clock wire (reported below the rule, 18 against 36 nm) and a top whose nets lost their rules (refused).

On the final top of the sign-off run at 89e9718 (10 cells, 20 nets):

.. code-block:: text

   ECO cells: 10, ECO nets: 20, rows: 65
   shape pairs closer than 0.5 um: 0
   pairs of ECO net and rule net on a layer below the rule's spacing: 0
   worst spacing: 3672.0 nm, _00261_ to clknet_0_gate_branch_12 on M4

The rules sit only on the upper levels of the tree (the taps, the gates' branches and the tree builder's inner nets); the 574 leaf nets beside the registers carry none, and the ECO's wires stand beside registers, so their nearest rule-carrying wire is 3.7 um away. The check does not read the wires' patches (167 on the 72 nets compared), which cannot change this result at 3.7 um.

The ten ECO cells and their wires fall in 14 of the sign-off drc's windows (tiles of 9.97 x 9.90 um, 808 of the die's 4,040 drawn), all of which were run. No judged violation is reported in them; the markers there belong to the rules that the kit's own cells also break, as everywhere on the die.

Slew on input ports and lane-launched hold
------------------------------------------

The first top with the tree routed first (the flow of commit 7d3f2e8, working build on the placement of the release 1.2 run) came out of the finish stage with one pin over the slew limit, ``wire22039/A`` at 329.5 ps at SS in both modes (``signoff run --only slack,clocks,electrical,lvs``: electrical FAIL, the rest PASS). ``wire22039`` is a BUFx12f of the design repair that stands 128 um from its input port ``feat_in_data[210]`` at the east edge, so its input net has no driver inside the block: the SDC's BUFx2 drives the port, and the slew step, which resizes the driver, found none and left the pin. The step now gives such a pin's own buffer the next size with less input capacitance (BUFx12f at 2.18 fF to BUFx10 at 1.12 fF), kept only where hold and setup at its pins stay above their keeps or their own figures. On the same top the step resized it and two BUFx3 drivers, and electrical passed (13 of 13 items).

Flat timing of that top met hold at every corner, but at SS only by +0.15 ps, on ``u_lane4/res_data[198]`` into ``u_merge.g_lane[4].capture_data[198]``, and the 20 worst flat hold paths at SS and TT were all ``res_data`` of lanes 3 and 4 into the merge's capture registers. The stage, which times the top with the lanes as their views, read that path at +14.5 ps at SS and +11.2 ps at FF: the view's clock-to-output arc from the lane's ``clk`` pin is 297.8 ps at SS, against 286.5 ps through the lane's own tree and output stage flat. Those capture registers hang on the merge's capture gates of column 3, which the gated-branch balance gave one delay stage each at this tree step (12.6 and 12.1 ps early, just over its 12 ps tolerance, then 5 ps late). Pins whose worst hold path a lane launches are now held to 15 ps in the stage (``ECO_HOLD_LANE_MARGIN``), other pins to 3 ps as before.

.. list-table::
   :header-rows: 1

   * - finish stage on the same routed top
     - capturing pins given a delay cell
     - cells resized for slew
     - pins over the slew limit
     - hold after the stage, SS / FF (ps, lanes as views)
   * - flow of commit 7d3f2e8
     - 4
     - 2
     - 1 (``wire22039/A``, 329.5 ps)
     - +6.83 / +3.29
   * - with the lighter input buffer
     - 4
     - 3
     - 0
     - +6.83 / +3.29
   * - and the 15 ps lane margin (commit 264d784)
     - 43 (39 launched by a lane)
     - 3
     - 0
     - +6.83 / +3.29

The 43 cells routed clean in 605 s with 92 nets. The stage's database names top-level bit nets with their escapes (``res_data\[1338\]``), which the copy of the extraction did not find at first; the lookup now tries the name as it stands.
