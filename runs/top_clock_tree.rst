Top clock tree
==============

The top was taken through its clock tree with the views of the routed lane (port-register latency 266.5 ps at SS from the lane's clk pin) and, before that, in a trial work folder with views of the lane's clock-tree database. Arrivals are at the slow corner with placement parasitics and the M6 clock RC, reckoned as the sign-off SDC helper does, and include the BUFx2 that the SDC puts on ``clk``.

Trials
------

.. list-table::
   :header-rows: 1

   * - tree
     - top registers (ps)
     - lanes' port registers (ps)
     - hold endpoints before repair
   * - builder's tree from the root gate, lane tree scripted after it, global balance
     - mean 648, one merge register 806 against its neighbour at 631
     - 3,282 (pins 3,277, views from placement with a 2 pF clock pin)
     - 9,603, repair stopped at its buffer limit (RSZ-0060)
   * - the same with the wake-up registers and the gate's enable register off the builder's tree
     - mean 586
     - 678
     - not measured
   * - the same with a delay chain ahead of each merge gate
     - mean 610
     - 676
     - 3,364
   * - column taps: the builder's trees below four column taps and below each gate, balance by column
     - 662 / 684 / 706 (min, mean, max)
     - 676 to 688
     - 588

With one builder tree from the root gate, the registers of the merge sat behind their gates on short branches, while their ungated neighbours hung from a tree that spans the whole 1,000 um spine through five buffers in series. Scan hops between such neighbours missed hold by up to 155 ps, and repair ran out of buffers. With a tap for each lane column, each builder tree covers a quarter of the spine, and the spread of the top's registers fell to 44 ps.

The first trials also clocked the root gate's enable register from the trunk at the gate while the wake-up registers that feed it were on the late free branch, which left the enable's input path from the west end with about 370 ps; the enable register now sits with the wake-up registers on the free branch, and the enable net crosses half the spine to the gate.

Build
-----

.. code-block:: text

   clock tree: column taps carry 596 620 1764 1040 sinks
   clock tree: column 0, round 3, registers 654.9 ps, lane port registers 653.9 ps (pins + 266.5), 0 lane and 3 register stages
   clock tree: column 3, round 3, registers 629.6 ps, lane port registers 626.8 ps (pins + 266.5), 0 lane and 4 register stages
   clock tree: round 2, free-clock registers 651.5 ps, top registers 653.3 ps, 18 stages

The lanes' port registers meet the column's registers within 7 ps in every column, and the wake-up registers meet the top's mean within 2 ps. One merge gate's branch stays 53 ps later than the ungated registers, which a chain cannot correct.

Open points
-----------

- The SDC's BUFx2 drives the pin of ``clk`` into about 180 um of trunk, since no row stands in the channel below the pin, and the buffer meant to stand by the pin was legalised to the spine's edge. The port alone takes 195 ps at SS, against the 130 ps that the clocking budget gives the trunk, its driver and the root gate together.
- Register arrivals of about 650 ps at SS leave the flat insertion over its 595 ps budget. Flat timing gives the figure.
- The enable of the root gate misses its gating check by 460 ps before global routing, as a 500 um net without repeaters; repair after global routing buffers it.

Global route and first flat estimate
------------------------------------

Global routing left no overflow (11.2% of the tracks used). Repair then met setup on every path but the scan outputs and inserted 2,555 hold buffers, which is 12.6% of the top's cell area (``make check-cells`` on ``5_1_grt.odb``).

.. code-block:: text

   worst slack max -296.91    (scan_out[3], func, SS)
   worst slack min 1.20
   FIGURE top_hold_buffer_area_pct 12.6 (limit 10)

Flat timing was run on the top's global-route database, with placement-estimate parasitics for the top and the lane's extracted SPEF (``make flat-timing FLAT_TOP_NETLIST=build/h_flat/grt/volcano_ppu.v FLAT_TOP_SPEF=build/h_flat/grt/volcano_ppu.spef FLAT_CORNERS="SS FF"``). The estimate takes clock wires at the platform's 51 ohm/um, not the 12 to 19 ohm/um of M5 to M7, so its clock figures are high. The shift runs did not finish before this record.

.. code-block:: text

   func SS: setup_wns -406.85  hold_wns -0.42    clock_insertion_max 1073.85  lane_skew 147.52
   func FF: setup_wns -271.68  hold_wns -103.59  clock_insertion_max  793.31  lane_skew 135.54
   worst FF hold: u_clock.gate_enable -> u_config.idle_count[2], u_clock.reset_sample -> u_clock.top_rst_n

At FF the wake-up registers' delay chain, balanced at SS, runs ahead of the gated tree, so their paths into the gated registers miss hold. The detailed route of the top was still running when this record was written.

Routed top
----------

Detailed routing ended with no marker in 62 minutes on eight threads. ``signoff run signoff/volcano_ppu.toml --only timing`` (lanes by their views) and ``make flat-timing FLAT_MODES=func FLAT_CORNERS="SS FF"`` (extracted SPEF of both levels) gave:

.. code-block:: text

   fail output_setup/func/SS: -0.29113 ns, u_lane3/scan_out[3] to scan_out[3]; 5 of 315 endpoints miss
   fail setup/func/SS: -0.21852 ns, scan_in[4] to u_fill_bus.data_stage[3][147]$_DFF_P_/SI; 6 of 26271 endpoints miss
   fail hold/func/FF: -0.012666 ns, u_fill_bus.data_stage[0][123]$_DFF_P_/QN to u_merge.g_column[0].stage_word[278]$_DFF_P_/SI
   fail setup/shift/SS: -4.8585 ns, scan_en to u_merge.res_out_data[253]$_DFF_P_/SE; 5023 of 36867 endpoints miss
   fail slew/func/SS: 180 pins over; worst u_fill_bus.data_stage[3][147]$_DFF_P_/SI 0.5116 ns (at most 0.32)

   mode   corner   setup WNS   setup TNS   hold WNS   hold TNS  insertion  lane skew  top spread  clk slew
   func   SS         -284.81    -1226.65       9.25       0.00     888.81     168.90      114.16    194.55
   func   FF         -114.12     -323.75     -13.04     -35.17     621.05     153.36      155.07    190.30
   shift  SS        -7752.68  -137902607.64    9.25       0.00     888.81     168.90      114.16    194.55
   shift  FF        -2579.21   -22033935.33  -13.04     -35.17     621.05     153.36      155.07    190.30

In ``shift`` the setup misses come from ``scan_en``, which reaches every scan enable without a buffer tree, and hold at FF is the same 13 ps as in ``func``. Flat, the functional paths that miss are the root gate's enable (-62.6 ps), ``res_out_ready`` (-3.7 ps) and one merge stage (-0.7 ps); the rest are scan ports. The mean register arrival is 742 ps at SS, of which 88 ps is the SDC's driver and the port wire. ``make scan-shift-top`` passed on the final netlists: 8 of 8 chains of 8,042 flops. ``make check-shape`` reads M7 as the top's highest signal layer and 10.02 um channels; ``make check-cells`` 12.6% hold-buffer area at the top.

Second routed top (commit 706f290)
----------------------------------

The tree step of the second top (log ``4_1_cts.log``), at SS with placement parasitics:

.. code-block:: text

   clock tree: column taps carry 597 701 1682 1040 sinks
   clock tree: 8 buffers for far leaf sinks
   clock tree: round 1, ungated registers 550.1 ps, worst gated branch 35.6 ps off, 0 stages
   clock tree: column 0, round 3, registers 677.6 ps, lane port registers 674.0 ps (pins + 266.5), 0 lane and 4 register stages
   clock tree: column 1, round 3, registers 665.0 ps, lane port registers 672.6 ps (pins + 266.5), 0 lane and 3 register stages
   clock tree: column 2, round 3, registers 657.0 ps, lane port registers 653.9 ps (pins + 266.5), 0 lane and 4 register stages
   clock tree: column 3, round 3, registers 644.6 ps, lane port registers 649.3 ps (pins + 266.5), 0 lane and 4 register stages
   clock tree: round 2, free-clock registers 674.1 ps, top registers 668.2 ps, 19 stages
   clock tree: u_clock.gate_enable$_DFF_P_ from free_delay_8_clk, 396.0 ps at the stage, 585.3 ps at its clock pin

The far-sink buffers removed the five clock pins at 191 ps of the first top (sign-off now finds one clock pin over 60 ps at TT). The enable register's new clock wire runs from the middle of the free chain to the register at the west end without a buffer, since the tree's wire repair had already run: 190 ps of it at SS before routing, and 607 ps of slew at SS in sign-off. Hold repair after the tree found 6,207 endpoints inside its 15 ps margin and left one (u_clock.sleep's scan input, from the enable register, -50 ps within the margin).

Third top (flow changes after commit ae4a994)
---------------------------------------------

Four changes to the tree step, from the second top's sign-off: the columns are brought to one target (the latest column's mean) by a chain ahead of each early tap; the free branch copies the path from the root gate to the column-0 register nearest the wake-up registers, cell for cell and place for place, so that it holds the same share of wire delay as the gated tree; the root gate's enable register stands beside the free-branch stage that clocks it, and the flow's design repair buffers its data wires again after the move; the hold cells HB1xp67 to HB4xp67 are free only while timing repair runs (at the top they had been free for the whole flow, and ended as 76 of the 172 output port buffers). Design repair in the clock tree and global route stages also aims 20% inside the slew and capacitance limits. The tree step (log ``4_1_cts.log``), at SS with placement parasitics:

.. code-block:: text

   clock tree: column taps carry 596 620 1764 1040 sinks
   clock tree: 16 buffers for far leaf sinks
   clock tree: round 1, ungated registers 534.4 ps, worst gated branch 52.3 ps off, 0 stages
   clock tree: column 0, round 3, registers 655.4 ps, lane port registers 654.2 ps (pins + 266.5), 0 lane and 3 register stages
   clock tree: column 1, round 3, registers 660.9 ps, lane port registers 653.8 ps (pins + 266.5), 0 lane and 4 register stages
   clock tree: column 2, round 3, registers 639.8 ps, lane port registers 633.8 ps (pins + 266.5), 0 lane and 4 register stages
   clock tree: column 3, round 3, registers 630.7 ps, lane port registers 626.9 ps (pins + 266.5), 0 lane and 4 register stages
   clock tree: round 1, column means 666.5 668.6 646.7 637.5 ps, target 668.6 ps, column stages 0 0 0 0
   clock tree: round 2, column means 666.5 668.6 663.5 671.0 ps, target 671.0 ps, column stages 0 0 1 2
   clock tree: free branch copies 12 cells of the path to u_input.skid_valid$_SDFF_PN0_, 1 um from the wake-up registers
   clock tree: round 3, free-clock registers 665.9 ps, top registers 669.3 ps, 11 extra stages
   clock tree: at FF, free-clock registers 418.8 ps, top registers 414.2 ps
   clock tree: u_clock.gate_enable$_DFF_P_ from free_copy_8, 394.3 ps at the stage, 394.6 ps at its clock pin

The column means include the gated registers below each tap, so they stand above the per-column figures, which count the tap's own registers. The copied branch alone reached the wake-up registers 185 ps early (its cells drive one load each where the gated tree's drive many), so 11 small buffers beside the registers make up the rest; at FF the wake-up registers then stand 4.6 ps after the top's mean (51 ps before it in the second top's sign-off). A first trial of this step, without design repair after the enable register's move, left that register's wire to the root gate's enable unbuffered (-371 ps at placement parasitics) and was stopped at global route. Repair after the tree met setup (+12.5 ps within the 10 ps margin) and hold (921 hold buffers).

Global route left no overflow (11.2% of the tracks used). Repair after it: 246 slew violations (with the 20% margin) repaired by 118 buffers, setup repaired to +10.4 ps, then hold repair (2,398 endpoints inside its margin, 31 minutes) ended at:

.. code-block:: text

   worst slack max -24.37
   worst slack min -4.51

A trial of the same flow with a 5 ps hold margin instead of 15 (``HOLD_SLACK_MARGIN=5`` on the ORFS command line, tree and global route from the third top's placement, own work folder, seven threads): hold repair after the tree found 1,383 endpoints inside the margin (6,531 with 15 ps); after global route ``make check-cells`` on ``5_1_grt.odb`` reads 4,235 hold buffers, 6.4% of the top's cell area, against 8,475 and 12.1% for the third top at the same stage, with worst slack -18.3 ps setup and -11.9 ps hold at global-route parasitics (third top: -24.4 and -4.5). It was not routed; the build keeps 15 ps.

Fourth top: pin buffer, repeated H-tree and lane leaves (commit f4bbf06)
------------------------------------------------------------------------

The clock insertion of the third top was 880 ps at SS flat against 595 ps. At its tree step the clk port's BUFx2 (from the SDC) drove 180 um of wire to the trunk buffer, which had been legalised to the spine's edge because the channel under the north pin has no rows: 225 ps from the pin to the root gate, against 130 ps planned with the gate. Two trials ran the new tree step on the old lane's views (``old3`` copies of the lane of dbf830a), three threads, own work folders, arrivals at SS with placement parasitics read by the sign-off SDC helper at each pin.

- Trial 9: the pin moved to the west edge at the spine's centre line (on M6), the trunk's first buffer in the spine beside it and a repeater midway to the root gate; SLVT tree cells and gates; one leaf buffer for each lane. From the third top's placement with the pin moved by script.
- Trial 10: the pin back at the centre of the north edge, over the middle channel. The channels keep their rows (tapcell's minimum row width 6 um instead of 14), and placement blockages close every channel row except the top 16 um of the middle channel, where the trunk's first buffer stands. A repeater midway on each of the root node's two 250 um branches. Floorplan and placement again, with the third top's die.

.. list-table:: Clock arrival at SS, tree step (ps)
   :header-rows: 1

   * - pin
     - third top
     - trial 9 (west pin)
     - trial 10 (north pin, channel buffer)
   * - trunk buffer input
     - 183.9
     - 11.5
     - 11.5
   * - root gate CLK
     - 224.8
     - 206.4
     - 92.3
   * - root gate GCLK
     - 246.4
     - 230.3
     - 114.8
   * - column taps, output
     - 456.9 to 469.6
     - 393.0 to 420.3
     - 310.5 to 316.5
   * - lane clk pins
     - 469.0 to 478.8
     - 416.0 to 444.0
     - 332.6 to 341.2

From the west pin the trunk runs 500 um, and the repeated trunk cost 160 ps to the gate, so trial 9 gained only 30 ps at the lanes. Trial 10 brings the trunk, its buffer and the gate to 115 ps (budget 130) and the gate to the lanes' pins to 222 ps (budget 185): the root node to each mid node still takes 100 ps over 250 um with its repeater. Column means after balancing stood at 596 to 608 ps with the old lane's 266.5 ps to its port registers. At global route (5 ps hold margin): no overflow, worst slack -6.8 ps setup and +5.0 ps hold, 263 slew violations repaired by 209 buffers, and ``check-cells`` on ``5_1_grt.odb`` reads 2,674 hold buffers, 4.2% of the top's cell area (third top 12.1%). Trial 10's flow is the build's.

The fourth top's own tree step (flow of commit 1cbcaa1, fourth routed lane's views, eight threads), at SS with placement parasitics:

.. code-block:: text

   clock tree: round 2, column means 552.5 551.5 544.9 547.1 ps, target 552.5 ps, column stages 2 1 1 0
   clock tree: round 2, free-clock registers 559.4 ps, top registers 551.3 ps, 8 extra stages
   clock tree: at FF, free-clock registers 360.3 ps, top registers 357.3 ps
   clock tree: u_clock.gate_enable$_DFF_P_ from free_copy_6, 292.9 ps at the stage, 293.5 ps at its clock pin

Repair after the tree inserted 807 hold buffers. Sign-off reads the top's mean register arrival at 581.2 / 462.3 / 398.3 ps (SS / TT / FF) and flat timing the insertion at 674.4 / 536.5 / 474.4 ps (runs/top_signoff.rst).

Release top and a trial of the column balance
---------------------------------------------

The release top (``make signoff`` at commit c5dc179; run record: Release 1.0 sign-off run) differs from the fourth top from synthesis on, since it reads the views of the ECO'd lane. Its tree step, at SS with placement parasitics:

.. code-block:: text

   clock tree: round 1, column means 514.9 527.0 537.7 541.7 ps, target 541.7 ps, column stages 0 0 0 0
   clock tree: round 2, column means 552.0 547.5 537.7 541.7 ps, target 552.0 ps, column stages 2 1 0 0
   clock tree: round 3, column means 552.0 547.5 558.8 562.8 ps, target 562.8 ps, column stages 2 1 1 1
   clock tree: round 4, column means 568.4 564.1 558.8 562.8 ps, target 568.4 ps, column stages 3 2 1 1

Each round adds a 16 ps stage to a column that is more than 10 ps early, which overshoots, and the target follows the latest column up: three rounds added 27 ps to the insertion. The column means are taken over the top's registers that each column tap reaches through any buffer or gate (``column_of``), while the lanes, which hang from the same taps, had been balanced to the column's registers below the tap alone. After routing, the column taps read 415.4 / 396.1 / 344.7 / 348.3 ps and the lanes' ``clk`` pins 439 / 420 / 370 / 380 ps by column (an STA session on the final netlist and SPEF with the lanes' slow views), and flat timing reads lane skew 135.3 ps and insertion 730.3 ps at SS (fourth top 84.2 and 674.4 ps).

Trial (tree step only, not in the flow): the same placed top (``3_place.odb`` of the release build, lanes' views of the release), with the column means taken from the lanes' port registers (the mean of each column's two lane ``clk`` pins plus the lane's 224.1 ps) instead of the top's registers. The change to ``flow/scripts/top_cts_post.tcl``, in a copy named by ``POST_CTS_TCL`` on the command line:

.. code-block:: tcl

   # in place of the loop over [top_arrivals] that fills by_column:
   set means {}
   foreach column {0 1 2 3} {
     set pins [list [dict get $::lane_clock_pins $column] [dict get $::lane_clock_pins [expr {7 - $column}]]]
     lappend means [expr {[mean_of [lmap iterm $pins {slow_arrival [[$iterm getInst] getName]/clk}]] + $lane_latency}]
   }

.. code-block:: text

   clock tree: round 1, column means 528.0 527.5 533.2 535.7 ps, target 535.7 ps, column stages 0 0 0 0
   clock tree: round 2, free-clock registers 538.1 ps, top registers 534.6 ps, 9 extra stages

The lanes of the four columns then stand within 8.2 ps of one another with no column stage, and the top's registers' mean falls from 565.7 to 534.6 ps at the tree step (31 ps less insertion). The trial stopped after the balancing, in the post-tree repair, because its copy of the script could not find ``hold_cells.tcl`` beside it; it was neither routed nor signed off. Whether the fill bus's registers then keep their port skew, which the column-level balance was added for on the second top, is not known yet: the next top build with this change must show it at global route before detailed routing.

Column means from the lanes, routed (trial on the release placement)
--------------------------------------------------------------------

The change of the trial above went into ``flow/scripts/top_cts_post.tcl`` (commit b63bd13): the column means are the lanes' port registers (each column's two lane ``clk`` pins plus the lane's latency); the top registers' column means are printed beside them. Run: a copy of the release build (placement, lanes and their views of commit c5dc179), then ``make top-grt``, ``top-route`` and ``top-final`` with the flow of commit c76cf31 plus this change, 8 threads (4 for the finish stage). Tree step at SS, placement parasitics:

.. code-block:: text

   clock tree: round 1, column means 528.0 527.5 533.2 535.7 ps (lanes' port registers), 514.9 527.0 537.7 541.7 ps (top registers), target 535.7 ps, column stages 0 0 0 0
   clock tree: round 2, free-clock registers 538.1 ps, top registers 534.6 ps, 9 extra stages

Global route: 0 overflow; repair added 5 hold buffers (release top: 112) and reported worst setup -20.35 ps and hold +3.76 ps after its incremental route (release top: +10.08 and +4.99). Detailed route: 0 markers. The finish stage's threshold-flavour ECO took setup from -5.23 to +10.10 ps and hold from -19.03 to -10.93 ps (298 cells to another flavour) on its own extraction with the flow's SDC.

Sign-off on the finished trial (``signoff run signoff/volcano_ppu.toml --only slack,clocks,electrical``, 5 threads) and ``make flat-timing`` on it, against the release top:

.. list-table::
   :header-rows: 1

   * - figure
     - release top (c5dc179)
     - trial
   * - sign-off clocks (port skew, clock-pin slew)
     - pass
     - pass
   * - sign-off setup, worst over modes and corners
     - +1.2 ps
     - +18.9 ps
   * - sign-off hold, FF
     - -5.4 ps, 13 endpoints
     - -10.9 ps, 7 endpoints (``u_clock.input_seen`` to ``u_config.state[1]``)
   * - sign-off slew, SS
     - 2 pins, 347.2 ps
     - 2 pins, 321.8 ps
   * - flat insertion, SS / TT / FF
     - 730.3 / 586.4 / 508.2 ps
     - 672.8 / 543.7 / 475.6 ps
   * - flat lane skew, SS / TT / FF
     - 135.3 / 116.3 / 109.7 ps
     - 97.2 / 88.1 / 87.5 ps
   * - flat setup, func SS / TT / FF
     - +1.18 / +100.35 / +144.90 ps
     - +12.19 / +108.47 / +158.89 ps
   * - flat hold, func FF
     - -5.75 ps
     - -10.93 ps

Lane skew meets its 100 ps at every corner, and insertion meets 595 ps at TT and FF; at SS it stays 78 ps over. Port skew still passes, so the fill bus's input registers did not need the old column-level balance. Hold at FF is worse (worst path ``u_clock.input_seen`` to ``u_config.state[1]``, then ``u_fill_bus.g_lane[7].valid_stage[1]`` and ``u_input.skid_cfg``); why these paths lost hold against the release top was not traced. The finish stage's ECO found no further flavour move for them, so what is left needs added delay (the routed hold ECO, ``flow/scripts/eco_hold.tcl``).

Clock nets on M6 and M7 at global route (trial, not in the flow)
----------------------------------------------------------------

Why the top lost hold at FF: an STA session on the global-route database of the sign-off run at commit a07fabb (``5_1_grt.odb``, global-route parasitics, fast corner) read ``u_clock.input_seen`` to ``u_config.state[1]`` at +14.22 ps and ``u_fill_bus.g_lane[7].valid_stage[2]`` to ``[1]`` at +6.49 ps, where sign-off read -9.49 and -9.21 ps. On the first path the launch clock (the free branch) reached its register at 384.0 ps at global route and at 359.1 ps in sign-off, the capture clock (column tap 0) at 425.3 and 429.0 ps: the free branch's long stages from ``wire28268`` to ``free_copy_3`` came out 22.7 ps faster with the extracted wires, and the west branch repeater's net, routed wholly on M4 and M5, 18 ps slower. Global-route repair had left both paths above its 5 ps margin, so the hold miss comes from the clock wires' estimate at global route, not from repair. The tree step estimates every clock wire with M6's resistance, while the global router gave the clock nets M4 to M7.

Trial (commit 9631d2c, reverted in d27f184): ``flow/volcano_ppu/route.mk`` set ``MIN_CLK_ROUTING_LAYER`` to M6 for the routing stages and a hook before global route set the router's clock range to M6-M7, which the router gives to every clock net that drives no register's clock pin (trunk, H-tree, taps, delay chains, the register trees' inner levels). Run: a copy of the a07fabb build, ``make top-grt``, 8 threads; only the global-route stage ran again.

- Global route took 790 s (73 s before): 30 extra iterations against overflow, then the router dropped the non-default rule of ``clknet_0_gate_branch_14`` and ended with no overflow.
- The column tree's east branch ``column_tree_east_clk`` (from ``column_tree_east`` at x 755 um to ``column_tap_2`` at x 620 um) was routed on M2 and M3 in a staircase along the spine; at SS the input slew of ``column_tap_2`` was 403 ps and the stage 170 ps.
- Repair after global route inserted 393 hold buffers (a07fabb: 5) and ended at worst setup -61.67 ps on ``treq_tile_x[3]`` and ``[1]``, launched below column tap 2 (a07fabb: -20.35 ps), hold +5.00 ps.

The spine's M6, the range's only horizontal layer, carries the buses between the columns, and the router found no room on it along the spine for that branch. The trial was stopped at global route and the flow keeps M4 as the clock nets' lowest layer.

Top registers after the lanes' latest clock pin
-----------------------------------------------

Flat timing of the rebuild with the repeatable flow (commit 0f487ca, ``make flat-timing``, ``func`` at SS, late arrivals from ``clock_arrivals.txt``; the release 1.1 run wrote the same file byte for byte) and the final netlist of that build: ten of the top's register clock pins stand after the lanes' latest clock pin (652.2 ps, the SRAM clock pin of ``u_lane6``'s ``g_set[1].g_bank[1]``), the latest at 672.4 ps. Each of the ten hangs on a far-leaf buffer (``far_leaf_0``, ``_3``, ``_4``, ``_6``, ``_7``, ``_8``), the BUFx4f that the tree hook puts beside sinks more than 40 um from their leaf driver so that their slew stays within limits (section Build). ``far_leaf_6`` at (171.2, 181.4) um, for one, is fed by ``clknet_leaf_21_column_tap_0_clk_regs``, whose driver stands 45 um east at (216.4, 182.0) um, so its sink gets a buffer stage and 45 um of wire after the leaf level that the column balance measured. The far-leaf buffers are placed before the gated branches and the columns are balanced, and that balance works on means, which the 16 far sinks among some 10,500 registers hardly move, so they stay a stage late. Not tried: feeding each far-leaf buffer from its leaf driver's input net, beside the leaf, so that the far sinks stand at the leaf level; every other top register stands at or before the lanes' latest clock pin, so with the ten brought to it the flat insertion would be set by the lanes (652.2 ps at SS on this build, still 57 ps over the limit).

Trial (``make top-far-leaf-trial`` and ``make top-far-leaf-trial-grt`` at commit 978d695: the flow's tree hook with that commit's ``flow/trials/top_far_leaf.patch`` on a copy of the placed top of the repeatable flow, four threads; not part of the flow): each far-leaf buffer, still beside its far sinks, hangs from the net that feeds their leaf driver instead of from the leaf driver's output. ``make top-clock-summary`` at the tree step (placement estimate, M6 clock RC) and after global routing (the router's routes), SS, midway between early and late, ps:

.. list-table::
   :header-rows: 1

   * - figure
     - flow, tree step / global route
     - trial, tree step / global route
   * - top registers: mean / latest
     - 535.4 / 586.7; 582.4 / 641.2
     - 536.9 / 565.9; 589.7 / 623.2
   * - the 16 registers behind far-leaf buffers: earliest / latest
     - 557.5 / 586.7; 606.1 / 641.2
     - 520.6 / 557.4; 573.9 / 609.0
   * - the other top registers: latest
     - 556.0; 614.5
     - 565.9; 623.2
   * - lanes' port registers (clk pin + 224.1): mean / latest
     - 533.8 / 538.4; 569.8 / 577.6
     - 533.8 / 538.4; 577.0 / 582.8
   * - hold buffers at the tree step; added at global route (counted in the databases)
     - 746; 360
     - 837; 326
   * - worst setup / hold after global route's repair
     - -20.35 / +3.76
     - +10.04 / +3.75

The far sinks now stand at the top registers' mean, and the top's latest register comes 18 ps earlier after global routing (623.2 against 641.2 ps), but the global route moved the lanes' port registers 7 ps later and the other top registers 9 ps later. The trial was not routed, so its flat insertion was not measured. This record first gave the hold buffers of global route's repair as 5 for the flow and 326 for the trial, from the repair's closing line; that line (RSZ-0032) counts only the repair's last pass, which the flow's repair ran five times. Counted in the databases, global route added 360 hold buffers to the flow's top and 326 to the trial's.

Far leaves and the gate tolerance
---------------------------------

The trial's extra hold buffers are at the tree step (837 against 746), and they do not come from the far leaves. Each hold buffer chain of the three tree-step databases was traced to its worst path, and its launch and capture registers were sorted by clock branch:

.. list-table::
   :header-rows: 1

   * - hold buffers at the tree step, by path
     - flow
     - far-leaf trial
     - with the 12 ps gate tolerance
   * - into three merge gate branches that the trial delayed
     - 39
     - 164
     - 38
   * - launched from those branches
     - 29
     - 0
     - 27
   * - to or from a far-leaf register
     - 6
     - 7
     - 7
   * - from input ports (fill bus 240, input 76)
     - 336
     - 332
     - 337
   * - other scan hops
     - 336
     - 334
     - 342

No hold buffer served a path to or from a lane's port register. The far-leaf buffers on the parent nets moved the ungated registers' mean from 422.0 to 422.6 ps, which took three merge gates (``u_merge.g_lane[1]`` and ``[3]`` capture, ``g_lane[4]`` head) from 10.0 ps to 10.1 to 10.5 ps early, past the 10 ps limit of the gated-branch balance. Each got a delay stage of about 18 ps and ended 8 ps late, so the scan hops into their 855 registers from the registers beside them needed hold buffers, and their stages also made the latest register that was not a far sink 10 ps later (565.9 against 556.0 ps).

A gated branch now gets a stage only when it is more than 12 ps off, three quarters of a stage, and the far-leaf feed is in the flow (``flow/scripts/top_cts_post.tcl``). On the same placement and lane views (the flow's tree hook at this commit on a copy of the placed top of the repeatable flow, four threads, ``make top-clock-summary``, SS midway):

.. list-table::
   :header-rows: 1

   * - figure
     - flow of release 1.1
     - far-leaf trial
     - far leaves and 12 ps tolerance
   * - tree step: top registers' mean / latest
     - 535.4 / 586.7
     - 536.9 / 565.9
     - 535.6 / 557.7
   * - tree step: gate stages; hold buffers
     - 0; 746
     - 3; 837
     - 0; 751
   * - tree step: worst setup / hold
     - +11.14 / +3.06
     - +11.44 / +3.43
     - +13.28 / +3.24
   * - global route: latest top register after the lanes' latest port register
     - +63.6
     - +40.4
     - +40.8
   * - global route: worst setup / hold after repair
     - -20.35 / +3.76
     - +10.04 / +3.75
     - +10.69 / +3.72
   * - hold-buffer area after global route
     - 1.8%
     - 1.9%
     - 1.8%

The global route moved the subtrees below column taps 0, 1 and 3 by 27 to 41 ps against the flow's between these runs, with the tree step's figures the same apart from the far-leaf feeds, so only figures within one run compare there. In both trials the latest register after global routing hangs on ``clkbuf_leaf_21_column_tap_0_clk_regs``, whose far sinks moved to ``far_leaf_6``: the far buffer's 45 um wire now loads the parent net, which makes that leaf 6.0 ps later at the tree step. Not tried: a buffer beside the leaf driver for that wire, or a smaller last stage for the gated branches, most of which stand 5 to 9 ps early. Neither trial was routed.

Late leaves behind a repair buffer
----------------------------------

In the release 1.2 run the 53 latest clock pins of the block (up to 599.5 ps at SS, flat) were top registers at the east end of column 0. At the tree step of that run (4_cts.odb, placement estimate, clock wires at M6's RC, a one-thread trace of the register tree below ``column_tap_0``) their five leaf buffers hung from ``wire28913``, a BUFx16f that the builder's repair of long clock wires had put on a 213 um net from the branch buffer ``clkbuf_1_1_0_column_tap_0_clk_regs`` (BUFx8 at x = 89 um), while the leaves stand at x = 193 to 239 um. Their registers (58) arrived 38.5 to 40.5 ps after the column's mean, while every other leaf of the four columns stood within 25 ps of its column's. The balance of means at the tree step did not see the tail, and no other column had a repair buffer in its register tree.

The tree hook now finds leaf buffers more than 20 ps after their column's mean behind such a repair buffer, feeds them from one new buffer at their centroid, of the branch buffer's type and driven from the net above the branch, and then brings them to the column's mean with delay stages (``flow/scripts/top_cts_post.tcl``, section LATE LEAVES). A first build with a BUFx16f as the new buffer took them from 459.7 to 390.8 ps, 30 ps before the mean, since it skipped two slow stages; with the branch's BUFx8 they came to 402.2 ps and one delay stage took them to 436.1 ps, 7.8 ps after the column's mean of 428.3 ps (log lines ``clock tree: late leaves of wire28913``). The column's register mean then stood 6.5 ps before its lanes' port registers, within the 10 ps of the lane balance.

Both builds below are the flow's tree step (eight threads) and global route on the placement of the release 1.2 run with its lane views; the trial of the tree routed first (second start, seven threads) shares them. Arrivals from ``make top-clock-summary`` at SS midway between the derates:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 run
     - tree routed first (trial)
     - tree routed first and late leaves (this flow)
   * - tree step: top registers' mean / latest
     - 518.7 / 563.3
     - 518.7 / 563.3
     - 518.0 / 548.5
   * - tree step: lanes' port registers, latest
     - 522.5
     - 522.5
     - 522.5
   * - global route: top registers' mean / latest
     - 566.0 / 643.7
     - 541.9 / 605.2
     - 540.9 / 572.3
   * - global route: lanes' port registers, latest
     - 564.5
     - 533.6
     - 533.6
   * - hold buffers in global route's repair (its closing line)
     - 293
     - 351
     - 347

At the tree step the latest top registers are now those of two gated merge branches of ``u_merge.g_lane[4]`` in column 3 (``capture_gate``, ``head_gate``), which the gated-branch balance gave one delay stage each and left about 5 ps after the ungated mean. The global route of the tree-first trial and of this flow read the tree's own routes, and the release 1.2 run's global route counts the tree among the signal nets, so only the last two columns compare there: the late leaves took the top's latest register from 71.6 to 38.7 ps after the lanes' latest port register, for four hold buffers fewer.

Routed in the release 1.3 run (same placement and tree step, commit 19a4381), flat timing at SS reads the former tail at 533.1 to 553.5 ps (``u_clock.column_rst_n[0]`` to ``[3]``, 596.5 ps in release 1.2), and the latest clock pin of the block is now ``u_merge.g_lane[4].capture_data[153]`` at 586.0 ps, late arrival, behind the capture gate of ``u_merge.g_lane[4]`` and its delay stage; the lanes' latest register is 572.8 ps (``u_lane4``) and the top's registers' mean 546.0 ps. Hold buffers are 2.2% of the top's cell area (``check-cells``, 2.4% in release 1.2). The gated-branch balance gave six branches a stage at this tree step against one in release 1.2, since the ungated mean rose by 1.1 ps (424.5 to 425.6 ps) and their errors crossed the 12 ps tolerance: the new buffer loads the register tree's root net of column 0. Those branches now stand about 5 ps after the mean, which set the latest pin above and the tightest flat hold paths (run record: Routed hold ECO, section Slew on input ports and lane-launched hold).
