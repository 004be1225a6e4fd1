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

The views are those of the release 1.3 run (commit 19a4381; the lane is that of release 1.2, byte for byte), measured with ``make lane-budgets`` on the release build (runs, Lane budgets of release 1.3, generated). The same script on the release 1.4 build (commit bd5b1d1) wrote the same tables line for line (run record Release 1.4 sign-off run, section After the run). For an input the inside use is the setup at the lane's pin in its Liberty view plus the port-register latency (below), and for an output it is the clock to output at 4 fF less that latency, with no transition at the pins. Both exclude the 30 ps uncertainty, so the room inside is 347 ps. The worst bit of each group is given. The views give no arc to ``pt_data[36]`` to ``pt_data[43]``, which are left out.

.. list-table::
   :header-rows: 1

   * - ports
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``pt_valid``, ``pt_second``, ``pt_data``
     - 169.6
     - 108.5
     - 78.8
   * - ``pt_flush``
     - 239.2
     - 177.6
     - 146.7
   * - ``fill_valid``
     - 259.7
     - 173.3
     - 139.0
   * - ``fill_data``
     - 199.1
     - 131.4
     - 97.9
   * - ``res_credit``
     - 144.8
     - 103.8
     - 82.3
   * - ``rst_n``
     - 144.5
     - 92.4
     - 67.2
   * - ``cfg_in_valid``, ``cfg_in_data``
     - 161.9
     - 102.1
     - 71.7
   * - ``scan_in``
     - 181.6
     - 120.7
     - 87.8
   * - ``pt_credit``
     - 260.7
     - 179.2
     - 133.0
   * - ``tile_req_valid``, ``tile_req_x``, ``tile_req_y``
     - 132.5
     - 91.3
     - 67.9
   * - ``res_valid``, ``res_data``
     - 193.8
     - 128.5
     - 91.3
   * - ``busy``
     - 181.3
     - 127.0
     - 95.6
   * - ``cfg_out_valid``, ``cfg_out_data``
     - 235.6
     - 178.4
     - 148.7
   * - ``scan_out``
     - 112.3
     - 78.4
     - 59.3

Every group fits. ``pt_credit`` (260.7 ps) and ``fill_valid`` (259.7 ps, into the fill clock gate's enable) come nearest, with 86 ps of the 347 left. ``scan_en`` has no arc in the views, which come from the functional constraints with ``scan_en`` held at 0, so its timing into a lane is judged only in the lane's own ``shift`` mode and in flat timing.

Outside use, from the top
~~~~~~~~~~~~~~~~~~~~~~~~~

``make lane-budgets`` timed the final netlist and SPEF of the release 1.3 top with the lanes' views and the top's functional constraints, at SS for setup and at FF for hold, each corner in an OpenROAD session of its own. For an input the outside use is the data arrival at the lane's pin less the top's mean register arrival (509.5 ps at SS), to which the tree balances the lanes' port registers. For an output it is what the period leaves after the 30 ps uncertainty, the slack and the lane's own part measured from the same mean. Each row gives the path of least setup slack in its group.

.. list-table::
   :header-rows: 1

   * - ports
     - path of least slack
     - outside use at SS (ps)
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - ``pt_valid``, ``pt_second``
     - ``u_point_bus.g_lane[3].second_stage[3]$_DFF_P_`` to ``u_lane3/pt_second``
     - 289.4
     - 476.6
     - 43.7
   * - ``pt_flush``
     - ``u_point_bus.flush_stage[3]$_DFF_P_`` to ``u_lane3/pt_flush``
     - 295.6
     - 388.6
     - 144.7
   * - ``pt_data``
     - ``u_point_bus.data_stage[3][11]$_DFF_P_`` to ``u_lane3/pt_data[11]``
     - 455.8
     - 311.7
     - 40.4
   * - ``fill_valid``
     - ``u_fill_bus.g_lane[0].valid_stage[0]$_DFF_P_`` to ``u_lane0/fill_valid``
     - 560.8
     - 97.6
     - 100.2
   * - ``fill_data``
     - ``u_fill_bus.data_stage[0][124]$_DFF_P_`` to ``u_lane0/fill_data[124]``
     - 521.5
     - 214.7
     - 53.1
   * - ``res_credit``
     - ``u_merge.g_lane[3].credit$_SDFF_PN0_`` to ``u_lane3/res_credit``
     - 251.7
     - 533.8
     - 60.8
   * - ``rst_n``
     - ``u_clock.column_rst_n[0]$_DFF_P_`` to ``u_lane0/rst_n``
     - 494.7
     - 279.0
     - 188.3
   * - ``scan_in``
     - ``u_merge.g_column[1].g_later.skid_data[18]$_DFF_P_`` to ``u_lane1/scan_in[0]``
     - 233.1
     - 552.7
     - 47.2
   * - ``cfg_in_valid``, ``cfg_in_data``
     - ``u_lane1/cfg_out_data[27]`` to ``u_lane2/cfg_in_data[27]``
     - 265.3
     - 505.7
     - 49.2
   * - ``pt_credit``
     - ``u_lane3/pt_credit`` to ``u_point_bus.g_lane[3].credit_stage[3]$_DFF_P_/D``
     - 346.5
     - 282.3
     - 112.9
   * - ``tile_req_valid``, ``tile_req_x``, ``tile_req_y``
     - ``u_lane7/tile_req_x[3]`` to ``u_tile_arb.g_lane[7].tile_stage[0][9]$_DFF_P_/D``
     - 499.9
     - 261.0
     - 47.5
   * - ``res_valid``, ``res_data``
     - ``u_lane7/res_valid`` to ``u_merge.g_lane[7].u_capture_gate.u_icg/ENA``
     - 160.9
     - 508.8
     - 15.0
   * - ``busy``
     - ``u_lane3/busy`` to ``u_point_bus.g_lane[3].busy_stage[3]$_DFF_P_/D``
     - 542.1
     - 127.0
     - 77.6
   * - ``scan_out``
     - ``u_lane4/scan_out[0]`` to ``u_lane4/scan_in[1]``
     - 161.0
     - 611.3
     - 79.0

Every path across the boundary meets setup and hold with the views, the worst hold being +15.0 ps on ``res_valid`` at FF, the routed ECO's margin for paths that a lane launches. ``fill_valid`` comes nearest its outside share, 560.8 ps of the 566 (``u_fill_bus.g_lane[0].valid_stage[0]`` to ``u_lane0``). Setup into the top's scan inputs is a false path in ``func`` (specification, Test), so 8 of the ``scan_out`` row's 32 path ends are timed for hold alone and its worst setup path is now a lane's hop through the top back into itself (161.0 ps); in release 1.2 the row's worst went from ``u_lane3`` to a chain flop at the west end (703.6 ps). Some lane pins have no setup path from the top and are left out of their rows: 1 of 16 ``pt_second`` and ``pt_valid`` pins, 64 of 512 ``pt_data`` pins and 40 of 520 ``cfg_in`` pins (runs, Lane budgets of release 1.3).

Hold
----

The minimum delays of 0 let an input change at the lane's mean clock arrival. The views show how early it may really change. The latest hold time at a lane's pin, counted from the port registers' mean arrival, is -67.0, -43.8 and -29.1 ps at SS, TT and FF (``cfg_in_data[36]``), so an input may change up to about 29 ps before that mean and still meet hold inside by the views; release 1.2's tables, from the views of dbf830a, read -17.2, -14.7 and -11.9 ps. The views carry no derate and no hold uncertainty, and the lane's own sign-off reads that input at +0.6 ps of hold at FF with its constraints, so the view's figure is not a margin of the lane's sign-off; the two were not reconciled further. The top keeps its side by balancing the spine registers to that mean and by its own hold repair.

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
     - lane views and sign-off, release 1.3 run (19a4381)
   * - TT
     - 168.8
     - 195.9
     - lane views and sign-off, release 1.3 run (19a4381)
   * - FF
     - 148.6
     - 167.0
     - lane views and sign-off, release 1.3 run (19a4381)

The clocking budget gives the lane's tree 240 ps at SS (specification, Clocking), and the port registers take 208.9 ps (224.1 ps in release 1.1, 266.5 ps on the routed lane of dbf830a, whose tree was LVT). The mean over all registers includes the ``BUFx2`` that the lane's constraints put on ``clk`` and the pin's wire. The top's tree uses the SS figure alone, so at TT and FF the balance rests on the two trees scaling alike across corners. With the views of the release 1.3 run at FF every path between the spine and a lane holds by at least 15.0 ps (table above).

What the top assumes of each lane
---------------------------------

.. list-table::
   :header-rows: 1

   * - assumption
     - lane
     - top
     - run
   * - every port registered at the edge, 566 ps outside and 377 ps inside
     - inside use at most 260.7 ps at SS (``pt_credit``)
     - outside use at most 560.8 ps at SS (``fill_valid``)
     - ``make lane-budgets``, release 1.3 run (19a4381)
   * - port-register latency at SS, against which the spine registers are balanced within 30 ps
     - 208.9 ps
     - the top registers' mean within 12 ps of its lanes' port registers in every column, column means within 8 ps of each other (512.2 to 519.6 ps)
     - clock tree step, release 1.3 run (19a4381)
   * - the lane's tree within 240 ps at SS
     - 208.9 ps to the port registers
     - flat insertion 586.0 ps against 595 ps (the latest pin a merge capture register of column 3; the lanes' latest register 572.8 ps)
     - flat timing, release 1.3 run (19a4381)
   * - the lanes' registers within 100 ps of each other at every corner
     - 66.0 ps within one lane at SS (flat, late arrival, each lane; release 1.2 run, the same lane)
     - 73.4, 69.4 and 69.2 ps (SS, TT, FF) over eight lanes
     - lane sign-off and flat timing, release 1.3 run (19a4381)
   * - hold met inside the lane with the input changing at the mean arrival
     - +0.6 ps at FF alone (the input ``cfg_in_data[36]``)
     - +3.3 ps at FF flat (inside the lanes and on a scan hop of the top)
     - lane sign-off and flat timing, release 1.3 run (19a4381)
   * - IR drop inside the lane at most 1.0%, leaving 2.0% to the top
     - 0.54%
     - 1.97% (VDD), 1.90% (VSS)
     - lane sign-off and top sign-off, release 1.2 run (abd3af2)
   * - power of each lane on the workload (estimate, from the memory views)
     - 51.9 mW, 39.3 mW of it in the memories
     - 442.2 mW for the block
     - lane sign-off and top sign-off, release 1.2 run (abd3af2)

Every row and the per-port tables above come from the release 1.3 run (commit 19a4381), the per-port tables by ``make lane-budgets`` on its build.
