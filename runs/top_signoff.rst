Top sign-off
============

First full run
--------------

``signoff run signoff/volcano_ppu.toml -j 8`` on the routed top of commit 993baea (lanes as the views of the routed lane of commit dbf830a), with the pending list of commit 6e93a6a, which then held only timing and electrical rows for the top. The run took 91 minutes, 89 of them in drc (853 windows).

.. code-block:: text

   PASS  lock, size, placement, design, structure, crossings, grid, macros, parasitics, corners, coverage,
         bench, power, exceptions, constrained, sdc, routing, mutants, lvs, drc (3 of 3, 5349 s), goals
   OPEN  electrical   7 of 13 items passed     (slew, on the pending list)
   OPEN  slack        19 of 30 items passed    (scan ports, scan_en, FF hold; on the pending list)
   FAIL  equiv        fail macros: 8 of 5240 macro inputs differ from the synthesised netlist: u_lane7/scan_in[0] ...
   FAIL  rtl          error registers: 1 of 10595 registers' next states are undecided, with differences elsewhere:
                      u_config.chain_data[62]
                      fail macros: 8 of 5240 macro inputs differ from the RTL: u_lane7/scan_in[0] ...
   FAIL  gatesim      0 of 22 items passed: lane_result.sv:133: Assertion failed in volcano_ppu_tb.dut.u_u_lane6.u_result
                      (from seed2, and from all ones)
   FAIL  ir           drop/VDD: 2.1267 % (at most 2), 14.9 mV at u_lane4; drop/VSS: 2.1436 % (at most 2), 15 mV at u_lane3
   FAIL  clocks       slew/func/TT: 191.12 ps (at most 60), u_point_bus.data_stage[1][30]$_DFF_P_/CLK; 5 of 10572 pins over
                      slew/shift/TT: the same
                      port_skew/func/TT/clk: 0.06472 ns (at most 0.04715), u_clock.input_seen$_DFF_P_/CLK at 0.5012,
                      mean 0.5659; 2 of 969 port registers over
                      port_skew/func/FF/clk: 0.08415 ns (at most 0.04715), u_clock.input_seen at 0.3934, mean 0.4775
   FAIL  levels       ppu_lane: build/signoff/ppu_lane/report.json says OPEN, but changed since: rtl/lane_sort.sv ...
   ERROR record       runs/signoff.csv has no row for volcano_ppu
   SIGNOFF FAIL volcano_ppu (not signed off): 21 passed; failed: gatesim, equiv, rtl, ir, clocks, levels, record;
                open: slack, electrical

Power on the workload: 437.5 mW (lanes 8 x 51.1 mW from the lane's own run).

Causes and what was done
------------------------

- equiv and rtl, macros: each top chain now runs through a share of the top's flops into its lane's ``scan_in[0]``, which the synthesised netlist and the RTL tie to the port ``scan_in[k]``. The lane reads that pin only while ``scan_en`` is high, so ``[[inserted]]`` now holds ``ppu_lane/scan_in[0]`` at 0 as well as ``scan_en`` (commit c5035f6). ``signoff run --only equiv`` with that setting: PASS, 6 of 6 items. In rtl the undecided register ``u_config.chain_data[62]`` counted as an error only because other points differed.
- gatesim: the top's gate-level runs simulate the lanes from their RTL, starting from random register states, and the lane's simulation-only check in ``lane_result`` fired at the first edge, before any reset had reached it. The checks of ``lane_result``, ``lane_sort`` and ``lane_prefetch`` now wait for the first reset (commit 0bb9e8c); the lane's netlist is byte-for-byte unchanged, so the routed lane stands.
- levels: follows from that RTL change; the lane's sign-off run is repeated on the same routed lane.
- ir: the eight lanes set the drop; the grid's M8 and M9 straps now stand at a 10.8 um pitch (runs/top_ir_drop.rst).
- clocks, port skew: ``u_clock.input_seen`` and ``u_clock.reset_sample`` (``valid_sample`` and ``reset_sample`` in the RTL) sit on the free branch, whose delay chain of BUFx4f stages is balanced to the top's registers at SS. The chain is all cell delay, while the gated tree has long M6 and M7 wires, so at TT and FF the chain runs 65 and 84 ps ahead of the mean, against a 47 ps window. Not fixed in this round: adding delay cannot bring SS, TT and FF all within the window (a chain late enough for FF would be 62 ps late at SS); the free branch needs wire like the tree's.
- clocks, slew: five register clock pins at 191 ps at TT against the SDC's 60 ps; not yet traced.
- record: the next run is made with ``--record``.
