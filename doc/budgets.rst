Volcano-PPU lane budgets
========================

Every port of ``ppu_lane`` is registered at the lane's edge, so every path across the lane's boundary runs flop to flop in one cycle. It goes from a spine register of the top to a port register of the lane, from a port register back to the spine, or from one lane's chain output register to the next lane's chain input register across a 10 um channel. Each of these paths is timed twice, inside the lane when the lane is signed off alone and outside it when the top is signed off with the lanes as views. We therefore split the period between the two sides, leave the lane a hold margin, and give the top the clock latency of the lane's port registers to balance against. The figures of the lane come from the routed lane of commit dbf830a and its views, those of the top from the third routed top (commit 076a031), unless a section names a later run. In the release run of commit c5dc179 (run record: Release 1.0 sign-off run) the lane's port registers sit 224.1 / 178.6 / 155.3 ps after its ``clk`` pin at SS / TT / FF, the lane meets setup by 12.2 ps and hold by 4.8 ps alone, its port registers spread 22.5 ps about their mean at SS, the top's registers arrive at a mean of 599.2 / 474.5 / 407.1 ps, and every port path of the block meets its budget. In the sign-off run at a07fabb (run record: Sign-off run at a07fabb) the lane's figures are the same, the top's registers arrive at a mean of 567.5 / 451.9 / 390.8 ps, and every port path of the block meets its setup budget; at FF two inputs miss hold (``pt_in_cfg`` by 5.8 ps, ``feat_in_data[229]`` by 3.6 ps). In the release 1.1 run of commit b1b0c56 (run record: Release 1.1 sign-off run) the lane's figures are again the same, the top's registers arrive at a mean of 568.0 / 452.3 / 391.1 ps, and every port path of the block meets its setup and hold budgets at every corner (top sign-off PASS). The sections below were not rewritten with those figures.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - mode
     - outside the lane, input and output delay
     - inside the lane
     - minimum delay
   * - ``func``
     - 566 ps (60% of 943 ps)
     - 377 ps
     - 0
   * - ``shift``
     - 4,000 ps (40% of 10 ns)
     - 6,000 ps
     - 0

The delays count from the clock arrival at the lane register nearest the mean over all the lane's registers, midway between early and late, at each corner. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF. Both sides also carry the 30 ps setup and 8 ps hold uncertainty, so the hierarchical checks count the uncertainty twice on a boundary path, where flat timing counts it once.

Why 60% lies outside
~~~~~~~~~~~~~~~~~~~~

The inside of a port path is short by construction. The port register normally stands by its pin, so an input path is the pin's wire, the register's setup and the uncertainty, and an output path is the register's clock to output and the wire to the pin with its 4 fF. The outside holds the rest of the crossing:

- the offset between the spine register's clock and the lane's port registers, which the top's tree balances within 30 ps at SS, while each port register may stand 47 ps from the mean at any corner;
- the spine register's clock to output;
- the wire from the spine register to the lane's pin. A column's stage serves both lanes of the column, whose pins of one bit stand at the same x since the lower row is mirrored about the x axis, so a stage between them reaches each across half of the 40 um spine. Paths that gather or spread along the spine run further (``busy``, ``tile_req_*`` and the scan chains), and ``fill_data`` drives two lanes from each stage;
- the hold cells that the top's repair may put on a short path for the fast corner, up to 201 ps at SS for one ``HB4xp67`` (on the third routed top's feature inputs);
- the top's own 30 ps of setup uncertainty.

The lane's side is one register and a short wire, while the outside can hold a few hundred um of wire, repeaters and a hold cell, so we give it 60% (565.8 ps, rounded to 566) and the lane 40% (377 ps). The measured use of both sides follows.

Inside use, from the lane's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views are those of the routed lane of commit dbf830a. For an input the inside use is the setup at the lane's pin in its Liberty view plus the port-register latency (below), and for an output it is the clock to output at 4 fF less that latency. Both exclude the 30 ps uncertainty, so the room inside is 347 ps. The worst bit of each group is given.

.. list-table::
   :header-rows: 1

   * - ports
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``pt_valid``, ``pt_second``, ``pt_data``
     - 184.0
     - 115.6
     - 81.5
   * - ``pt_flush``
     - 223.8
     - 166.8
     - 137.4
   * - ``fill_valid`` (into the fill clock gate's enable)
     - 229.1
     - 170.8
     - 138.2
   * - ``fill_data``
     - 185.3
     - 124.0
     - 91.4
   * - ``res_credit``
     - 96.8
     - 64.7
     - 47.9
   * - ``rst_n``
     - 142.5
     - 87.7
     - 60.7
   * - ``cfg_in_valid``, ``cfg_in_data``
     - 191.0
     - 119.6
     - 83.7
   * - ``scan_in``
     - 165.5
     - 104.4
     - 71.9
   * - ``pt_credit``
     - 236.9
     - 178.0
     - 142.4
   * - ``tile_req_valid``, ``tile_req_x``, ``tile_req_y``
     - 174.6
     - 123.8
     - 95.1
   * - ``res_valid``, ``res_data``
     - 231.1
     - 159.5
     - 118.6
   * - ``busy``
     - 171.0
     - 120.6
     - 91.7
   * - ``cfg_out_valid``, ``cfg_out_data``
     - 315.7
     - 233.9
     - 188.8
   * - ``scan_out``
     - 111.0
     - 75.9
     - 55.9

Every group fits, and ``cfg_out_data`` comes nearest. Its registers are not at the edge. On the routed lane of commit dbf830a the register of bit 36 stands at x = 125.3 um, about 123 um from its pin on the east edge, and the lane's own sign-off gives that output +48.2 ps of setup slack at SS. That slack also shows that the lane's reference register stands about 17 ps after the mean of its port registers at SS. ``scan_en`` has no arc in the views, which come from the functional constraints with ``scan_en`` held at 0, so its timing into a lane is judged only in the lane's own ``shift`` mode and in flat timing.

Outside use, from the top
~~~~~~~~~~~~~~~~~~~~~~~~~

We timed the third routed top's final netlist and SPEF (commit 076a031) with the lane's views and the top's functional constraints, at SS for setup and at FF for hold, in a session of OpenSTA of its own (not a make target). For an input the outside use is the data arrival at the lane's pin less the top's mean register arrival (742.0 ps at SS), to which the tree balances the lanes' port registers. For an output it is what the period leaves after the 30 ps uncertainty, the slack and the lane's own part measured from the same mean. Each row gives the path of least setup slack in its group.

.. list-table::
   :header-rows: 1

   * - ports
     - path of least slack
     - outside use at SS (ps)
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - ``pt_valid``, ``pt_second``
     - point-bus stage of column 3 to ``u_lane4``
     - 316.5
     - 423.6
     - 57.8
   * - ``pt_flush``
     - point-bus stage of column 3 to ``u_lane3``
     - 281.1
     - 401.0
     - 155.2
   * - ``pt_data``
     - point-bus stage of column 3 to ``u_lane4``
     - 436.3
     - 310.7
     - 55.7
   * - ``fill_valid``
     - ``u_fill_bus.g_lane[7].valid_stage[0]`` to ``u_lane7``
     - 545.2
     - 139.3
     - 106.5
   * - ``fill_data``
     - fill-bus stage of column 1 to ``u_lane1``
     - 476.2
     - 245.0
     - 41.0
   * - ``res_credit``
     - merge credit of lane 4 to ``u_lane4``
     - 227.0
     - 594.9
     - 42.3
   * - ``rst_n``
     - column reset register to ``u_lane3``
     - 408.8
     - 354.7
     - 110.7
   * - ``scan_in``
     - top chain share to ``u_lane0``
     - 283.3
     - 465.7
     - 63.9
   * - ``cfg_in_valid``, ``cfg_in_data``
     - ``u_lane0`` to ``u_lane1`` across the channel
     - 349.9
     - 391.5
     - 59.1
   * - ``pt_credit``
     - ``u_lane3`` to its credit stage
     - 342.3
     - 311.3
     - 94.2
   * - ``tile_req_valid``, ``tile_req_x``, ``tile_req_y``
     - ``u_lane7`` to its first tile-request stage
     - 507.1
     - 182.7
     - 40.6
   * - ``res_valid``, ``res_data``
     - ``u_lane6`` to its merge capture gate
     - 184.3
     - 463.2
     - 23.2
   * - ``busy``
     - ``u_lane4`` to its busy stage
     - 477.8
     - 228.0
     - 44.4
   * - ``scan_out``
     - ``u_lane3`` to a chain flop at the west end
     - 703.6
     - 67.5
     - 75.0

Every path across the boundary meets setup and hold with the views, the worst hold being +23.2 ps on ``res_data`` at FF. Two groups come near or beyond the outside share. The valid stage of ``fill_valid`` for ``u_lane7`` is clocked from the tap of column 1 and drives lane 7's pin through three buffers, 545.2 ps of the 566. Each chain's tail flop stands beside its ``scan_out`` pin at the west end, so the scan output of a lane in the east column runs the length of the spine (703.6 ps). It meets setup only because the lane's side of that path takes 141.9 ps of its 377, and a lane whose scan output used its full share would break it in ``func``.

Hold
----

The minimum delays of 0 let an input change at the lane's mean clock arrival. The views show how early it may really change. The latest hold time at a lane's pin, counted from the port registers' mean arrival, is -17.2, -14.7 and -11.9 ps at SS, TT and FF (``fill_data``), so an input may change up to about 12 ps before that mean and still meet hold inside. The top keeps its side by balancing the spine registers to that mean and by its own hold repair.

Hold repair in the lane's flow left a margin of 15 ps until the fourth routed lane (``HOLD_SLACK_MARGIN`` in the lane's clock-tree settings), for hold inside the lane that was taken to read 4 to 6 ps worse in flat timing than alone. The runs did not bear that out. The worst hold path of the lane is the same alone and flat (``u_tile_buffer.g_capture[0].captured[95]`` to ``u_interp.g_channel[3].value_q[0][11]``):

.. list-table::
   :header-rows: 1

   * - corner
     - lane alone (ps)
     - flat, eight lanes (ps)
     - flat less alone (ps)
   * - SS
     - +4.3
     - +9.1 to +10.2
     - +4.8 to +5.9
   * - TT
     - +4.4
     - +6.1 to +7.2
     - +1.7 to +2.8
   * - FF
     - +1.1
     - +1.0 to +2.3
     - -0.1 to +1.2

The lane alone is from its sign-off (routed lane, commit dbf830a), the flat figures from the hold path reports of ``make flat-timing`` on the third routed top (commit 076a031) with that lane. Flat reads at most 0.1 ps worse (``u_lane2`` at FF) and up to 5.9 ps better. No path between the spine and a lane is among the 20 worst hold paths at FF in that run, the last of which has +7.5 ps. The margin was therefore lowered to 5 ps at both levels (specification, Hold margins). The fourth routed lane (commit d5e44b6), repaired to 5 ps, reads +4.0 ps at its global route and -6.1 ps at FF in its sign-off, on 8 internal paths from the capture registers into the interpolator, with hold buffers at 3.8% of its cell area (6.0% before). The detailed route's parasitics, not the flat difference, set that miss.

Clock latency
-------------

The top balances the spine registers of each column against the mean clock arrival at the lane's port registers (the registers fed by an input or feeding an output, 1,005 of them), counted from the lane's ``clk`` pin. The lane's views give it for each corner.

.. list-table::
   :header-rows: 1

   * - corner
     - port registers from ``clk`` (ps)
     - all registers, with the driving cell (ps)
     - run
   * - SS
     - 208.9
     - 253.0
     - lane views and sign-off, release 1.2 run (abd3af2)
   * - TT
     - 168.8
     - 195.9
     - lane views and sign-off, release 1.2 run (abd3af2)
   * - FF
     - 148.6
     - 167.0
     - lane views and sign-off, release 1.2 run (abd3af2)

The clocking budget gives the lane's tree 240 ps at SS (specification, Clocking), and the port registers take 208.9 ps (224.1 ps in release 1.1, 266.5 ps on the routed lane of dbf830a, whose tree was LVT). The mean over all registers includes the ``BUFx2`` that the lane's constraints put on ``clk`` and the pin's wire. The top's tree uses the SS figure alone, so at TT and FF the balance rests on the two trees scaling alike across corners. With the views of dbf830a at FF every path between the spine and a lane held by at least 23.2 ps (table above); that table was not measured again on the fourth top.

What the top assumes of each lane
---------------------------------

.. list-table::
   :header-rows: 1

   * - assumption
     - lane
     - top
     - run
   * - every port registered at the edge, 566 ps outside and 377 ps inside
     - inside use at most 315.7 ps at SS (``cfg_out_data``)
     - outside use at most 545.2 ps at SS (``fill_valid``), beyond it on ``scan_out`` (703.6 ps)
     - lane views (dbf830a), top with views (076a031)
   * - port-register latency at SS, against which the spine registers are balanced within 30 ps
     - 208.9 ps
     - the top registers' mean within 9 ps of its lanes' port registers in every column, column means within 8 ps of each other (512.2 to 519.6 ps)
     - clock tree step, release 1.2 run (abd3af2)
   * - the lane's tree within 240 ps at SS
     - 208.9 ps to the port registers
     - flat insertion 599.5 ps against 595 ps (the latest pins are top registers; the lanes' latest register 578.2 ps)
     - flat timing, release 1.2 run (abd3af2)
   * - the lanes' registers within 100 ps of each other at every corner
     - 66.0 ps within one lane at SS (flat, late arrival, each lane)
     - 78.1, 75.3 and 76.0 ps (SS, TT, FF) over eight lanes
     - lane sign-off and flat timing, release 1.2 run (abd3af2)
   * - hold met inside the lane with the input changing at the mean arrival
     - +0.6 ps at FF alone (the input ``cfg_in_data[36]``)
     - +3.3 ps at FF flat (``u_lane5``, inside the lane)
     - lane sign-off and flat timing, release 1.2 run (abd3af2)
   * - IR drop inside the lane at most 1.0%, leaving 2.0% to the top
     - 0.54%
     - 1.97% (VDD), 1.90% (VSS)
     - lane sign-off and top sign-off, release 1.2 run (abd3af2)
   * - power of each lane on the workload (estimate, from the memory views)
     - 51.9 mW, 39.3 mW of it in the memories
     - 442.2 mW for the block
     - lane sign-off and top sign-off, release 1.2 run (abd3af2)

The first row and the per-port tables above (inside and outside use, hold across the boundary) come from the lane's views of commit dbf830a and the third routed top (076a031) and were not measured again on the lane and top of release 1.2; the other rows are from the release 1.2 run.
