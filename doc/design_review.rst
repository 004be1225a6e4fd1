Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the statement of work and the plan. Each finding below was shown with a failing case. The table keeps the case, its severity, the fix that is now in the specification and the bench run or script that covers it. A second reading of the plan added S1 and S2.

Bench runs are named as in the verification plan (Volcano-PPU verification). Scripts are the project's own checks under ``scripts/``, and ``signoff`` is the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lane holds 100 points in three bins and the next word is a configuration word. The batch can only close on a further point, the word waits for the drain, and the block hangs. Without a configuration word the last points of a frame are never painted.
     - high
     - ``pt_flush`` closes every open batch. The top raises it before a configuration word and after 64 cycles without ``pt_in_valid``.
     - bench ``frame_end``, ``config``
   * - R2
     - A reset while the root gate is closed reaches no gated register, and at power-up the gate's enable comes from unreset registers.
     - high
     - ``rst_n`` is sampled on the free clock and forces the gate on through the reset pipeline, with ``pt_in_ready`` low. The minimum reset length (16 cycles) follows from the pipeline depth.
     - bench ``resets`` (reset while idle), four-state simulation, gate-level runs from random starts
   * - R3
     - A reset with four requests outstanding leaves up to 512 beats due on a stream with no ready and no tag, so every later fill is offset.
     - high
     - The source shares ``rst_n`` and sends no beat of an earlier request after a reset. A beat with nothing outstanding is dropped.
     - bench ``resets`` (reset in mid-fill with the source reset, stray beat)
   * - R4
     - A point in the overlap of cameras 2 and 3 is inside one image and outside the other. Both results carry the same index, so the last one written wins.
     - high
     - The consumer writes a result to the slot (index, camera mod 2). Neighbouring cameras differ in parity, 7 and 0 included.
     - bench ``overlap``
   * - R5
     - ``scan_en`` held constant in both modes leaves every path from it untimed, and an ICG whose test enable is held at 1 passes no edge in OpenSTA, so shift gets no hold repair.
     - medium
     - Case analysis holds ``scan_en`` at 0 in ``func`` only. In ``shift`` it is free with its port budget, and hold repair runs with ``shift`` loaded.
     - ``signoff`` timing in ``shift`` at the fast corner, scan shift simulation
   * - R6
     - A lane holding its request until it sees a grant is granted twice, since the request is still crossing the registered spine. The extra fill lands in the set being painted.
     - high
     - A request is a one-cycle pulse for each free set, and the arbiter keeps a pending count for each lane, two at most.
     - bench ``one_lane``, assertion on the pending count
   * - R7
     - A configuration word one cycle behind a point for lane 0 sees every ``busy`` low and writes the matrix as the point enters projection.
     - medium
     - The drain raises ``pt_flush``, waits for every credit, then for the ``busy`` round trip, then for every ``busy`` low. The ``busy`` path is no longer than the credit path.
     - bench ``config``
   * - R8
     - With two lanes busy a fill must start 128 cycles after its request, so a source slower than about 114 cycles lowers the rate.
     - medium
     - The interface bounds the source at 256 cycles. The workload keeps eight lanes busy, where four outstanding requests hide that bound, and the two-lane figure is reported on its own.
     - bench ``workload`` (``points_per_kcycle``), ``two_lanes``
   * - R9
     - A credit returns about 12 cycles after the point left the top, so a FIFO of 4 passes a run of points to one lane at a third of a point a cycle.
     - medium
     - The FIFO holds 16 points, more than the credit loop.
     - bench ``one_lane`` (long runs to one lane)
   * - R10
     - ``pt_in_valid`` fed gated input registers and a wake-up register beside the root, 180 ps apart, against a 47 ps window for port registers.
     - high
     - ``pt_in_valid`` and ``rst_n`` are sampled at the west end by free-clock registers on a branch built to the gated port registers' latency. The wake signal reaches the root registered.
     - ``signoff`` clocks check at the top, flat timing script
   * - R11
     - Repeated M7 costs 42 to 52 ps per 100 um at the slow corner, so the first clock sub-budgets broke the 595 ps limit.
     - medium
     - 130 ps trunk and gate, 185 ps H-tree, 240 ps in the lane, with LVT clock buffers.
     - insertion-delay and skew script on flat timing at every corner
   * - R12
     - Spine registers on a short local tree arrive 130 to 200 ps before the lanes' port registers and need 2 to 5 hold buffers on each of 587 inputs of every lane, beyond the 10% cap.
     - medium
     - Lane-facing spine registers are balanced to the lanes' port-register arrival within 30 ps, and SRAM clock pins run about 50 ps early.
     - flat hold at the fast corner in both modes, hold-buffer area script
   * - S1
     - A backlogged lane has both staging batches full and 16 points in its FIFO when ``pt_flush`` arrives. No batch is open, so the flush closes nothing, and the 16 points later form a batch that never closes.
     - high
     - The top raises ``pt_flush`` only after every accepted point has left ``ppu_input``. The lane keeps the flush pending and acts on it once its FIFO and projector are empty.
     - bench ``batch_close`` (backlogged lane with a configuration word)
   * - S2
     - A lane's partial batch waits as long as other lanes keep the input busy, since neither the flush nor a full batch comes. Its results can be held for a whole sweep.
     - medium
     - A batch closes 4,096 cycles after its first point. The interface states the bound.
     - bench ``batch_close`` (partial batch under traffic for other lanes)

Review of the clocking change
-----------------------------

The clock structure was changed for the fourth routed top: the trunk buffer beside the pin in rows at the top of the middle channel, a repeated H-tree with one leaf buffer for each lane, SLVT tree cells at both levels and hold margins of 5 ps. Before it was built, concrete cases were worked through the statement of work and the specification with the change alone, with no other file read. The findings, with the run that covers each:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - case
     - severity
     - action
     - covered by
   * - C1
     - The chain hop from lane 1 to lane 2 (and lane 6 to lane 5) crosses columns, so its launch and capture clocks diverge at the root node, about 390 ps at SS and 210 ps at FF a side. Derates and uncertainty need about 29 ps of hold, while the data path is about 20 ps and the channels hold no cells for hold buffers. The lane's budgets give no minimum delay.
     - blocking
     - None in the design yet. Flat timing judges the hop at every corner, and hold repair at the top sees the lanes' views.
     - flat hold at FF of the chain hops ``u_lane1`` to ``u_lane2`` and ``u_lane6`` to ``u_lane5``
   * - C2
     - Spine and lane port registers diverge at the tap (about 275 ps at SS and 150 to 165 ps at FF a side), and the 30 ps balance window adds to the derate, so a 5 ps margin may leave misses that only flat timing sees.
     - should fix
     - Margins derived path by path from flat against stand-alone hold (specification, Sizes and margins). Flat hold at FF is the measure.
     - flat hold at FF in both modes, hold-buffer area by level
   * - C3
     - The top's register tree must reach the lanes' port registers below the tap, and delay stages ahead of an early column's tap also delay that column's lanes.
     - should fix
     - The column's registers are balanced to its lanes through ``top_delay_c`` between the tap and the register tree; only the column-to-column stages sit ahead of the tap.
     - clock tree step of the fourth top, flat lane skew
   * - C4
     - The split adds up to 595 ps, but the H-tree has no slack (about 180 ps needed against 185) and M4 routing adds about 25 ps. At FF, wire-heavy and cell-heavy branches balanced at SS drift about 20 ps apart.
     - should fix
     - SLVT tree cells at both levels. The H-tree's nets are not yet held to M6 and M7 by the flow; ``check-shape`` measures their layers.
     - flat insertion at SS, TT and FF, ``check-shape`` (``top_clock_tree_layer_pct``)
   * - C5
     - The root gate's enable register, clocked 250 ps ahead of the mean, takes that time from every status path into it, and the stage picked differs by corner.
     - should fix
     - Kept; its paths are judged flat.
     - flat setup at SS into ``u_clock.gate_enable``, flat hold at FF out of it
   * - C6
     - The free and gated branches diverge at the trunk end, about 240 ps a side at FF, so 32 ps of hold is needed between them, and padding buffers do not track wire.
     - should fix
     - The free branch copies the gated path cell for cell beside the original cells, and its balance is printed at SS and FF.
     - clock tree step at SS and FF, flat hold at FF into ``ppu_input``
   * - C7
     - The root gate's test enable must be ``scan_en``, shift hold from the early enable register into gated flops can be large, and cross-column chain shares diverge at the root.
     - should fix
     - The root gate's test enable is ``scan_en`` in the RTL (``ppu_clock``). Shift hold is judged flat and in sign-off.
     - flat hold at FF in ``shift``, scan shift simulation of every chain
   * - C8
     - The rows at the head of the middle channel need rails and a connection to the grid, and the lane core of 40,784 um2 sits slightly below the 40,900 um2 that 52% needs.
     - note
     - The rows are made by the tap step before the grid, so the grid's rails and straps cover them.
     - sign-off grid and IR checks, ``check-shape`` (lane utilization)
   * - C9
     - Not defined: where the lane skew is measured, the idle power corner, the SLVT tree's leakage, the clock pin's load and the flat SLVT count.
     - note
     - Lane skew is the spread of arrivals over all lanes' registers (integration notes, Clock). The flat SLVT share is ``all_slvt_cell_pct`` of ``check-cells``.
     - ``make flat-timing``, ``make check-cells``

Review of the tree routed first
-------------------------------

A change to route the trunk and the H-tree at the end of the tree step, alone on M6 and M7, was built first as a trial (run record: Top clock tree routed first) and is in the flow since release 1.3, with double spacing among the tree's own nets for their route and one-track strips beside their wires for the detailed routing of the signal nets (specification, Clocking). Before the trial was built, the cases below were worked through the statement of work and the specification with the change alone, using the kit's Liberty and layer RC in a small timing model of the tree that leaves out coupling, detours, delay stages and the register trees' load, so its delays are lower bounds.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - case
     - severity
     - action
     - covered by
   * - T1
     - With the tree on M6 and M7 the model reads 82 ps from the pin to the root gate's output and 181 ps from there to a lane pin at SS (190 ps with the 5% late derate), against 130 and 185 ps. Root to leaf is about 397 um, not 375. To the lanes' latest register rather than their mean, the budget's own figures reach 585 ps nominal and 614 ps derated.
     - should fix
     - The budget table is measured at the tree step, at global route and routed, and flat timing judges the latest clock pin with the late derate.
     - ``make top-clock-report`` (three stages), flat insertion at SS
   * - T2
     - The hops from lane 1 to lane 2 and lane 6 to lane 5 part at the root node, about 250 ps a side at FF, so the derates take about 25 ps of hold. The old M4 west branch delayed the launching lanes by about 40 ps, which helped these west-to-east hops; a symmetric tree removes that help. No cell may stand in the channels.
     - should fix
     - None in the design. Flat hold at FF judges every hop.
     - flat hold at FF of the chain hops
   * - T3
     - The free branch copies the gated path to column 0. Routed later among the signal nets, its upper nets would land on M4 about 40 ps later than the gated copy on M6, at SS and FF alike, while the padding buffers scale with the corner.
     - blocking
     - The free branch's nets to the wake-up and enable registers are routed with the tree, on M6 and M7.
     - tree route step log, flat hold at FF and setup at SS between free and gated registers
   * - T4
     - The tree takes 2 to 4 M6 tracks at any point of the spine against about 40 spare at the tightest column. A bus bit pushed to M4 costs about 13.5 ps per 125 um at SS.
     - note
     - The spine's M6 use is read again at global route.
     - ``make spine-tracks`` on the global route, setup at SS on the feature stream
   * - T5
     - The pre-routed wires must reach the final layout unchanged, or the M4 fallback returns unseen.
     - should fix
     - The cells on the tree's nets are held in place, and the nets leave global routing without guides, so the detailed router keeps their wires.
     - ``check-shape`` (``top_clock_tree_layer_pct``) on the final database
   * - T6
     - With the platform's clock wire estimate (51 ohm/um) the same tree reads 460 ps to the lane pin at SS; the tree step must use the RC of the layers it is routed on.
     - note
     - The tree step estimates clock wires with M6's RC.
     - ``make top-clock-report``, tree step against routed
   * - T7
     - Wording: the statement of work asks for one tap per lane, where the specification names one tap per column and one leaf per lane; the node-to-tap span is 125.8 um against "125 um or less".
     - note
     - The lane's leaf buffer is its tap in the statement of work's sense.
     - none

Review of the clocking change after release 1.1
-----------------------------------------------

The lane's tree trim and BUFx16f levels, the H-tree's spacing rule and the far sinks' feed were reviewed before they were built, by working concrete cases through the statement of work and the specification with the change alone, with no other file read. The findings, with the run that covers each:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - case
     - severity
     - action
     - covered by
   * - K1
     - The budget table adds up to 595 ps at the registers' mean, midway between the derates, while flat timing checks the late arrival (5% above) at the latest clock pin: 555 ps of parts take 27.8 ps of derate, which leaves 12.2 ps of the margin for the latest pin's offset. With the lane about 27 ps earlier and the H-tree at its routed 249.3 ps, the latest pin comes to 615 to 634 ps late; at its global-route 226.4 ps, 591 to 610 ps.
     - blocking
     - The lane's latest clock pin comes 44 ps earlier at the tree step (the trim and BUFx16f levels), the far sinks stand at their leaf level, and the H-tree's nets carry the spacing rule so that they route as estimated.
     - flat insertion at SS at the latest clock pin of every lane and top register; ``make top-clock-report`` at global route and routed
   * - K2
     - The lane's tree-step figure of 281.2 ps includes the lane SDC's 60 ps driving cell, which the budget row of 240 ps from the pin does not.
     - note
     - The specification gives both (about 221 ps from the pin).
     - flat timing, lane pin to the registers' mean and to the latest pin
   * - K3
     - Every fixed figure of the change (SRAM lead, 12 ps gate tolerance, 47 ps port window) is set at SS; their FF values are not given.
     - should fix
     - Measured at FF in the build.
     - flat clock arrivals at FF; sign-off clocks check at FF
   * - K4
     - The top balances to the lanes' port-register latency from the lane's views, so views of the old lane would use 27 ps of the 30 ps window.
     - should fix
     - The top is built on views written from the changed lane (the abstract stage follows the lane's finish).
     - flat port-register arrival of the lanes against the top's lane-facing registers at SS and FF
   * - K5
     - Spine-to-lane hold within a column needs about 73 ps of skew cover at SS (30 ps window, 12 ps gate residual, 23 ps OCV, 8 ps uncertainty), against about 74 ps before.
     - note
     - None beyond hold repair.
     - flat hold at FF and SS on the spine-to-lane ports; hold-buffer area by level
   * - K6
     - The chain hops between columns need about 119 ps of skew cover at SS (141 ps before, since the lane's spread shrinks); a lane view without the lane's internal clock derate would read them 22 ps better than flat.
     - should fix
     - Judged flat.
     - flat hold at SS and FF on every chain hop against the top alone
   * - K7
     - A far sink's buffer fed from its leaf driver's input net adds more than 40 um to that net; if that net were on a lane's path it would load the lanes and count against the layer target.
     - should fix
     - The feeding nets are listed in the tree step's log; none may be a column tap or H-tree net.
     - tree-step log of the build; far-sink arrival against their leaf's mean
   * - K8
     - A gated branch may now stay up to 12 ps off the mean (10 before).
     - note
     - Kept: one stage of 18 ps would leave 6 ps the other way, and the stages cost hold buffers (run record: Top clock tree, section Far leaves and the gate tolerance).
     - gated-branch errors in the tree step's log at SS; sign-off port skew
   * - K9
     - SRAM pins 43 ps before the mean leave less than the 50 ps that the fakeram inputs need, and as little as 8.5 ps against the earliest registers, and the register-to-SRAM inputs lose the lead from their setup.
     - should fix
     - Hold on the SRAM inputs is repaired with the rest; the inputs' setup is judged by sign-off.
     - lane sign-off hold at FF and setup at SS on the SRAM input pins; lane hold-buffer area
   * - K10
     - The free branch copies the gated path so as to track its wire delay; with the rule on the gated path only, it would no longer track it routed.
     - should fix
     - The free branch's copied nets carry the same rule (``top_grt_pre.tcl``).
     - free-clock registers against the column-0 register at SS and FF, routed; flat hold at FF on ``u_clock``
   * - K11
     - The root gate's enable path keeps about 650 ps of setup room; the lane's earlier mean may move the free-branch stage that the enable register takes.
     - note
     - None.
     - setup and hold of ``u_clock.gate_enable`` at SS and FF after the tree step and flat
   * - K12
     - Lane port budgets, port skew and lane skew stay within their limits if the routed lane spread stays near 35 ps (lane skew about 64 to 74 ps).
     - note
     - None.
     - sign-off port budgets and port skew of the lane; flat lane skew at SS, TT and FF
   * - K13
     - The rule takes three M6 tracks a tree net along the spine, where 40 were free at the tightest column; the global-route count was a poor guide to spacing before.
     - should fix
     - Judged at global and detailed route.
     - global-route overflow and M6 use along the spine, detailed-route markers
   * - K14
     - The layer target (80% of each tree net on M6 and M7) is met by no step of the flow; the rule may push a net to M4 and M5 more often.
     - blocking
     - Open; ``check-shape`` measures it.
     - ``make check-shape`` (``top_clock_tree_layer_pct``)
   * - K15
     - The rule's gain was measured on the tree routed first; in the flow of release 1.1 the routed H-tree exceeded its global-route figure by at most 22.9 ps, which is the most the rule can recover there.
     - should fix
     - Measured in the build.
     - ``make top-clock-report``, global route against routed, each lane

Results of the runs
-------------------

On the third routed top (built from commit 076a031) with the routed lane of commit dbf830a (runs/top_signoff.rst):

- R2: the four-state simulation passes (1,924 cycles on the synthesised netlists); the gate-level runs of the sign-off command pass at both levels (22 of 22 at the top, from random starts).
- R5: ``shift`` hold at FF is not met: in sign-off -11.6 ps on 5 endpoints (four ``feat_in_data`` inputs into the fill bus and one point-bus stage), flat -7.2 ps; the same misses as in ``func``. On the second routed top it was -35.5 ps on 13 endpoints.
- R10: the clocks check passes on port skew at every corner (the second routed top missed it by 13 ps at SS and 4 ps at FF); it fails only on one clock pin at 60.36 ps against 60 ps at TT.
- R11: clock insertion is 880 ps at SS flat (705 at TT, 611 at FF) against 595 ps.
- R12: the clock tree step balanced each column's lanes to its registers within 8 ps at SS and the four columns to each other within 8 ps; flat, the lanes' registers spread over 141 ps at SS (the limit for all lanes is 100 ps, and one lane alone spreads 118 ps).

On the fourth routed top (flow of commit 1cbcaa1) with the fourth routed lane (flow of commit d5e44b6), the findings of the clocking review read:

- C1: flat hold at FF has no path between lanes among its worst; the worst flat hold paths are ``u_lane3``'s result registers into ``u_merge`` at SS and TT (-6.3 and -3.9 ps) and a lane's own capture path at FF (-4.0 ps).
- C2: flat hold misses at SS and TT are on a lane-to-spine path, which the top alone meets with the lanes' views, so the 5 ps margin does not cover that divergence there. Hold buffers are 2.1% of the top's cell area and 3.8% of the lane's.
- C3, C4: the column means came within 7.6 ps of each other at the tree step; flat insertion is 674.4 / 536.5 / 474.4 ps at SS / TT / FF against 595 ps, and lane skew 84.2 / 70.9 / 71.9 ps against 100 ps. The trunk and H-tree nets run 42.4% on M6 and M7.
- C5: flat setup at SS has no miss into ``u_clock.gate_enable`` or the root gate.
- C6: the free-clock registers stood 3.0 ps after the top's mean at FF at the tree step (360.3 against 357.3 ps).
- C7: all eight chains shift on the final netlists; flat hold in ``shift`` equals ``func`` (-6.3 / -3.9 / -4.0 ps).
- C8: the sign-off grid and IR checks pass (IR 1.97% at the top), and the lane's utilization is 52.2%.

In the sign-off run at a07fabb (run record: Sign-off run at a07fabb), whose tree step measures the columns at the lanes' port registers:

- C3: no column stage stands ahead of a tap (column means 528.0 / 527.5 / 533.2 / 535.7 ps at the lanes' port registers at the tree step); flat lane skew is 96.8 / 87.7 / 87.1 ps against 100 ps, where release 1.0, whose column stages (3, 2, 1, 1) delayed the western lanes, read 135.3 / 116.3 / 109.7 ps.
- C4: flat insertion is 672.5 / 543.3 / 475.3 ps at SS / TT / FF against 595 ps; at SS the latest register is one of the top's own, and the lanes' registers end at 648.9 ps. The trunk and H-tree nets run 61.8% on M6 and M7.
- C1, C2: flat hold at FF is -9.5 ps, the top's own sign-off miss (``u_clock.input_seen`` to ``u_config.state[1]``), read flat; SS and TT meet it (+13.0 and +8.9 ps).
- C7: all eight chains shift on the final netlists; flat hold in ``shift`` equals ``func``.

In the sign-off run at 89e9718 (run record: Sign-off run at 89e9718), whose top finish stage ends with the routed hold ECO:

- C1, C2: flat hold is met at every corner (+12.4 / +8.9 / +2.2 ps at SS / TT / FF) in both modes; the top alone reads +2.2 ps at FF on the same path (``u_fill_bus.g_lane[7].valid_stage[2]`` to ``[1]``). Hold buffers stay 1.8% of the top's cell area and 3.8% of the lane's; the ECO added 10 cells. The 7 endpoints that missed in the run at a07fabb had lost their hold after global route through the clock wires' estimate, the free branch 25 ps earlier at FF with the extracted wires (C6's divergence between the free and gated branches, read at the wires rather than at the tree step).
- C3, C4: flat lane skew 97.2 / 88.1 / 87.5 ps against 100 ps; flat insertion 668.2 / 539.6 / 472.7 ps against 595 ps, the latest clock pin at SS one of the top's registers. The trunk and H-tree nets run 61.8% on M6 and M7; holding the clock nets without register pins to M6 and M7 at global route was tried and reverted (run record: Top clock tree).
- C7: all eight chains shift on the final netlists; flat hold in ``shift`` equals ``func``.

In the trial build of the tree routed first (commit 4a13038 on the placement of commit 0f487ca; run record: Top clock tree routed first), which was not put through sign-off:

- T1, T6: at global route the tree step's estimate and the router's agree within 5 ps on every lane (pin to the gate's output 113.0 against 110.9 ps, gate to the lane pins 193.1 to 201.3 against 197.5 to 206.5 ps at SS), where with the tree among the signal nets global route read 127.0 and 212.2 to 226.3 ps. Routed, the gate to the lane pins took 222.7 to 262.6 ps (lanes 1 and 6 latest), 20 to 60 ps over the global route's figure, and flat insertion read 669.4 ps at SS; why the routed tree is slower was not traced.
- T2, T3: hold at FF on the routed top is -39.0 ps before the threshold-flavour ECO and -28.75 ps after it, on stage-to-stage paths of the spine's buses; the routed hold ECO's 45 cells left -6.16 ps before their routing. Global route's repair inserted 254 hold buffers, against 5 with the tree among the signal nets, both by the repair's closing line, which counts only its last pass (counted in the database, global route added 360 to the top of release 1.1). The free branch's long nets are on M6 (``free_copy_0_clk`` to ``_2_clk``, 126 to 128 um each).
- T4: at the spine's tightest M6 column 334 signal nets and 198 free tracks after the tree's wires, against 324 and 203 with the tree among the signal nets (``make spine-tracks``); no overflow.
- T5: the 17 nets kept their wires through global and detailed routing; ``check-shape`` reads 98.8% of the tree's wire on M6 and M7 (PASS).
- Flat lane skew rose to 107.9 ps at SS and setup missed by 40.8 ps, so the flow does not route the tree first.

In the build with the clock changes after release 1.1 (run record: Build with the clock changes after release 1.1), which is not a release run:

- K1, K15: flat insertion is 591.2 / 489.3 / 438.8 ps at SS / TT / FF at the latest clock pin, late arrival (PASS, 3.8 ps to spare at SS). The routed H-tree took 201.1 to 215.0 ps from the root gate to the lane pins against 217.8 to 243.5 ps at global route in the same build, so the rule recovered more than the release's 22.9 ps of excess: global route counts the default spacing's capacitance.
- K2: flat, the lane pin to its registers' mean is 211.0 ps and to its latest clock pin 232.5 ps at SS, midway.
- K3: flat lane skew at FF 77.8 ps; the lane's port skew at FF 23.7 ps (limit 47).
- K4: the top was balanced to the new views (port registers 208.9 ps after the lane pin at SS); at the tree step the columns' lane port registers stood at 512.7 to 520.3 ps and the top's registers at 498.6 to 525.4 ps.
- K5, K6: flat hold is met at every corner in both modes (+11.67 / +7.22 / +3.30 ps at SS / TT / FF); hold buffers are 1.8% of the top's cell area.
- K7: the ten far-sink buffers hang on the tree builder's inner nets of the column trees (``clknet_*``), none on a tap or H-tree net (tree step's log).
- K8: at the tree step the gated branches stood 10.5 ps early to 2.8 ps late against the ungated registers, with no stage.
- K9: the lane's sign-off passes hold at every corner (worst +0.6 ps at FF, on the input ``cfg_in_data[36]``, not an SRAM pin) and setup (+14.3 ps at SS).
- K10: with the free branch's copies carrying the rule, flat hold at FF is +3.30 ps; the top's sign-off clocks check passes.
- K11: flat setup at SS is +9.50 ps, not on the gate's enable.
- K12: the lane's port skew is 19.0 / 21.0 / 23.7 ps and flat lane skew 80.7 / 77.5 / 77.8 ps.
- K13: detailed routing ended with no marker (six passes); global route had no overflow.
- K14: the trunk and H-tree run 30.1% on M6 and M7 (``check-shape`` fails): global route put the root and east branches on M4.

In the release 1.2 sign-off run (commit abd3af2, run record: Release 1.2 sign-off run), the same flow on a new placement on the new lane LEF, with the routed ECO's setup and slew step:

- K1, K15: flat insertion is 599.5 / 483.2 / 425.7 ps at SS / TT / FF (FAIL at SS by 4.5 ps). The latest pins are 53 top registers of column 0 behind one repair buffer of its register tree, which the balance of means does not see; the lanes' latest register is 578.2 ps. Routed, the root gate to the lane pins took 191.1 to 202.3 ps.
- K3, K12: flat lane skew 78.1 / 75.3 / 76.0 ps; port skew lane 19.0 / 21.0 / 23.7 ps, top 25.5 / 20.0 / 26.8 ps.
- K5, K6, K10: flat hold +13.41 / +7.22 / +3.30 ps; top hold at FF +3.7 ps; hold buffers 2.4% of the top's cell area.
- K9: the lane's sign-off as in the build after release 1.1 (the same lane, byte for byte): hold +0.6 ps at FF, setup +14.3 ps.
- K11: flat setup at SS +7.80 ps; the top's +8.9 ps on the output ``treq_tile_y[1]``.
- K13: detailed routing ended with no marker; global route had no overflow.
- K14: the trunk and H-tree run 44.3% on M6 and M7 (``check-shape`` fails).

In the release 1.3 sign-off run (commit 19a4381, run record: Release 1.3 sign-off run), with the tree routed first in the flow on the placement of release 1.2:

- T1, T6, K1, K15: the tree step's estimate, global route and the routed tree give 113.0 / 115.4 / 103.2 ps from the pin to the root gate's output and 193.1 to 200.6 / 201.2 to 209.3 / 190.8 to 197.8 ps from there to the lane pins at SS; flat insertion is 586.0 / 469.6 / 418.3 ps at SS / TT / FF (PASS).
- T2, K5, K6, K10: flat hold is met at every corner in both modes (+3.26 / +4.57 / +3.30 ps); no chain hop between lanes is among the worst, which at SS and TT are ``res_data`` of lanes 3 and 4 into the merge's capture registers, held by the routed ECO to 15 ps with the lanes' views (C2).
- T3: the free branch's nets are among the 16 nets that the tree step routes; flat setup at SS is +10.71 ps and no path between the free and the gated registers is among the worst.
- T5, K14: the 16 nets kept their wires to the final database; the trunk and H-tree run 99.3% on M6 and M7 (``check-shape`` PASS).
- K3, K12: flat lane skew 73.4 / 69.4 / 69.2 ps.
- K13: detailed routing ended with no marker beside the 128 strips; global route had no overflow.
