# Volcano-PPU

Volcano-PPU is the lidar-to-camera point painting subsystem of an automotive sensor-fusion chip. It routes each lidar point by azimuth to the lanes of the one or two cameras that see it, projects it through the camera's 3x4 matrix, sorts points by image tile, and returns the bilinear-interpolated INT8 feature vector (32 channels) at the point's pixel. It is built in ASAP7 at 1.06 GHz (943 ps) as one top level, `volcano_ppu`, and one hardened lane, `ppu_lane`, placed eight times.

The design is **not signed off**. The lane is routed to GDS and its full `signoff run` ends SIGNOFF OPEN (24 checks pass; rtl, routing and electrical stand in `signoff/pending`). The top has been routed three times; the third routed top, which `make` now builds (commit 076a031), had one full `signoff run`: SIGNOFF OPEN, 25 checks pass, including drc, LVS, equivalence, the RTL check, the gate-level bench and IR drop; slack, clocks and electrical are open with their rows in `signoff/pending`, and levels is open while the lane is. `make signoff` has run from an empty build folder (commit ae4a994, the second routed top); its top sign-off step was killed for memory and run again alone (runs/top_signoff.rst). RTL freeze is declared at commit 993baea (Volcano-PPU specification, RTL freeze), with one change since, to simulation-only checks.

![Routed lane, M2 to M7](runs/ppu_lane_final.png)

![Routed top, M2 to M7](runs/volcano_ppu_final.png)

## Targets and measured results

Figures are from the runs named. The lane's come from its sign-off runs on the routed lane of commit dbf830a (runs/lane_signoff.rst; the second run at commit 0bb9e8c gave the same figures). The top's come from the third routed top, built from commit 076a031 (runs/top_signoff.rst): its full `signoff run`, and flat timing from `make flat-timing` with the extracted SPEF of both levels.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| lane setup and hold, every mode and corner | not negative | setup +6.2 ps (func SS), hold +1.1 ps (FF) | runs/lane_signoff.rst | dbf830a |
| top setup and hold, lanes as views | not negative | func SS setup -62.3 ps (`feat_in_data` into the fill bus, 3 endpoints); hold -11.6 ps at FF (5 endpoints, 4 of them `feat_in_data`), -4.6 ps at TT (1); shift setup met; pulse width met | `signoff run` | 076a031 |
| top clock tree | lane port registers within 30 ps of the spine registers | within 8 ps in every column at SS, column means within 8 ps of each other (clock tree step) | runs/top_clock_tree.rst | 076a031 |
| port skew (sign-off clocks check) | 47 ps | met at both levels (top: 60 ps at SS and 51 ps at FF on the second routed top) | `signoff run` | 076a031, dbf830a |
| sustained rate, eight lanes | `bench_points_per_kcycle` >= 500 | 500 | bench `workload` | 0bb9e8c |
| rate with two lanes busy | no goal | 250 | bench `two_lanes` | 0bb9e8c |
| lane cells | planned 52,000 (locked), 26,000 in the plan | 47,257 at synthesis, 54,609 placed | runs/lane_signoff.rst | dbf830a |
| lane utilization, aspect | 52%, about 1.4:1 | 49.1%, 1.39 | `make check-shape` | dbf830a |
| lane clock | 240 ps in the lane | 340 ps mean at SS with the SDC's BUFx2 on `clk`, 266.5 ps at the port registers from the pin | runs/lane_clock_tree.rst | dbf830a |
| SRAM clock lead | about 50 ps | 30 to 55 ps | runs/lane_clock_tree.rst | dbf830a |
| clock-pin slew at TT | 60 ps | lane 47 ps; top 60.36 ps on one pin (`u_point_bus.g_lane[4].credit_stage[2]`), every other pin within 60 ps | `signoff run` | dbf830a, 076a031 |
| IR drop | 2% | lane 0.92%; top 1.82% (2.13% on the first routed top) | `signoff run` | dbf830a, 076a031 |
| power on the workload | no limit | lane 51.1 mW, of which 39.3 mW SRAM (estimate); top 437.5 mW with eight lanes | `signoff run` | dbf830a, 076a031 |
| coverage | 90% lines and branches | lane 100% / 100%, top 99.6% / 99.5% | `signoff run` | 0bb9e8c |
| mutants, lane | 85% of 30, 70% of 20 in control | 93%, 95% | runs/lane_signoff.rst | 0bb9e8c |
| four-state simulation after reset | no unknown control output | 1,924 cycles, none unknown (synthesised netlists) | `make fourstate` | 076a031 |
| scan shift, lane | every chain | 4 of 4 (1,680, 1,680, 1,680, 1,681 flops), final netlist | `make scan-shift-lane` | dbf830a |
| scan shift, top | every chain | 8 of 8 chains of 8,042 flops (head and tail beside the pins), final netlists, Verilator, 258 s | `make scan-shift-top` | 076a031 |
| hold-buffer area | under 10% at each level | lane 6.0%; top 12.1% (8,475 hold buffers of 864.8 um2) | `make check-cells` | dbf830a, 076a031 |
| SLVT share | 28% at most | lane 9.6%, top 3.1%, whole block 9.0% | `make check-cells` | 076a031 |
| channels between lanes | 12 um at most | 10.02 um | `make check-shape` | 076a031 |
| routing layers | lane M1 to M5, top to M7 | lane M5, top M7 | `make check-shape` | 076a031 |
| idle power ratio | 15% | 0.93% on the final netlists with their SPEF (standard cells 1.42 mW idle, 153.1 mW busy; SRAM power 238.4 mW busy, estimate); 0.89% on the second routed top; 5.05% on the synthesised netlists | `make power-ratio` | 076a031 |
| flat timing, both levels | setup and hold not negative, insertion 595 ps, lane skew 100 ps | func: setup -75.6 ps at SS (`feat_in_data`), +83 ps at TT, +132 ps at FF; hold +7.4 / +5.2 / -7.2 ps (SS / TT / FF); shift: setup met at every corner, hold as func; insertion 880 / 705 / 611 ps; lane skew 141 / 138 / 135 ps | `make flat-timing` | 076a031 |

Every SRAM-based timing and power figure rests on the fakeram views, which are typical only, and is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ppu_pkg` holds the sizes |
| `sim/` | the project's behavioural models of the two SRAM macros and of the clock gate cell |
| `tb/` | the self-checking top-level bench, the four-state bench and the power-window helpers |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (see `model/gen_cases.py`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration by level and stage, and the project's Tcl hooks |
| `mk/` | make targets of the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | run table, run records, layout pictures and the recorded sign-off figures |
| `scripts/` | the project's own checks, the CI script and the sign-off script |

## Tools

The build needs the tools of the machine image: Yosys 0.69 (with `read_slang`), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout and the ASAP7 platform of the flow. Sign-off is the installed `signoff` command, which the project needs and does not copy; only SIGNOFF PASS counts as signed off.

## Building and testing

`build/` may be a link to a cache folder; a fresh checkout creates it as a plain folder. Every stage is redone when the content of its inputs changes, and each level reads `config.mk` up to placement, `backend.mk` for the clock tree and (the lane) `route.mk` for routing.

- `make test` runs what CI runs (`.ci/run` calls it): `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane through placement with its floorplan and constraint checks, and `signoff run --early` on the placed lane. It ends with a line `N passed, N failed`. The top's flow needs the routed lane's views, so it is left out of CI.
- `make signoff` (`scripts/signoff.sh`) builds the lane to GDS and its views, then runs the lane's `signoff run` beside the top's build, then the top's `signoff run` beside the project's own checks, and ends with `N passed, N failed`. The flow runs on eight threads (`NUM_CORES`, the count that the recorded builds used; at that count the lane's rebuild from an empty folder gave the recorded netlist and views byte for byte, while the top's netlist came out the same and its routing slightly different), the lane's run on six and the top's on ten. Two sign-off runs of the top at once, with the own checks beside them, exceeded this machine's 47 GB once; run one top sign-off at a time.
- `make lane-final`, `make lane-abstract`, `make top-final` build the levels; `make fourstate`, `scan-shift-lane`, `scan-shift-top`, `check-cells`, `check-shape`, `flat-timing` and `power-ratio` run the own checks, each with a `-fails` target that feeds it a bad input.

Hand-off views: GDS, netlist, SPEF and SDC of each level in `build/<level>/results/asap7/<level>/base/6_final.*`, the lane's LEF and Liberty for SS, TT and FF in `build/ppu_lane/abstract/`, each written in a session of its own from an SDC without driving cells, with its port-register latency.

## Status

Closed:

- Specification, interface, design review and verification plan; eleven bench runs pass; `workload` gives 500 points per 1,000 cycles.
- Mutants and coverage meet their bars at both levels, and coverage is part of CI.
- Lane: clock tree (x4 LVT clock gates, SRAM clocks 30 to 55 ps early), global routing with no overflow, detailed routing, GDS, views for SS, TT and FF with the port-register latency, and a full `signoff run` (twice, the second after the checks' reset guard): 24 checks pass, including setup and hold in both modes at every corner, clocks, DRC, LVS, equivalence, the gate-level bench and IR drop (runs/lane_signoff.rst).
- Top: eight scan chains, each from a register beside its `scan_in` pin through a share of the top's flops and its lane's four chains to a register beside its `scan_out` pin (all eight shift correctly on the final netlists); a `scan_en` buffer tree; the clock tree built from the floorplan (trunk, root gate at the spine centre, column taps, lanes balanced to the spine registers within 8 ps, the four columns brought to one target, a free branch copied from the gated path, the root gate's enable register beside its stage, far sinks of the builder's clusters buffered); global routing with no overflow; detailed routing with no marker (47 min); GDS.
- Top sign-off: the third routed top had one full `signoff run`, SIGNOFF OPEN: 25 checks pass, among them drc (853 sampled windows), equivalence, the RTL check, the gate-level bench (22 runs), LVS, IR drop (1.82%) and port skew; the first routed top had a full run too (runs/top_signoff.rst).
- `make signoff` ran from an empty build folder at commit ae4a994 (the second routed top): both levels built from RTL (the lane's netlist and views byte for byte those recorded), the lane's sign-off OPEN as recorded, and every own check ran; its top sign-off step was killed by the kernel's out-of-memory killer while another sign-off run shared the machine, and was run again alone: SIGNOFF OPEN, 25 passed, open slack, clocks, electrical and levels (setup -86.4 ps at SS, hold -34.5 ps at FF; its routing differs from the recorded second top's, which read -99.0 and -35.5 ps).
- Own checks, each with a failing-input target, run on the final netlists and databases: four-state simulation (passes), scan shift (lane 4 of 4, top 8 of 8), cell mix and layout shape, flat timing at SS, TT and FF in both modes, idle power ratio.
- `make test` passes on a clean clone with an empty HOME (4 passed, 0 failed, commit 4d94573, 20 minutes; the later commits change records, docs and the wording of one pending row).
- RTL freeze at commit 993baea; the one change since (simulation-only checks wait for the first reset) leaves the lane's netlist unchanged.

Open (each with its row in `signoff/pending` where sign-off judges it):

- Top timing on the third routed top: `feat_in_data` into the fill bus's input registers misses setup at SS on 3 endpoints (-62.3 ps; each carries a 201 ps hold cell that repair after global routing added) and hold at FF on 4 others (-11.6 ps) and at TT on 1 (-4.6 ps); one point-bus stage misses hold at FF by 6.0 ps. The likely fixes are one-cell changes on the routed top (a smaller hold cell on the setup misses, a hold cell on the hold misses), for an ECO step that the top does not have yet.
- Top electrical: 40 pins over the 320 ps slew limit at SS (worst 405 ps) and 1 at TT (322 ps), after repair at global-route parasitics with a 20% margin. One clock pin at 60.36 ps against the 60 ps clock-slew limit at TT.
- Top hold-buffer area 12.1% against 10% (8,475 hold buffers); a 5 ps hold margin in place of 15 gave 6.4% at global route in a trial (runs/top_clock_tree.rst), not yet routed.
- Lane misses on the pending list: the rtl check cannot pair 39 registers of `lane_sort`'s unpacked arrays (outputs all proved equal; the arrays will be declared packed), 4 M4 spacing markers between the macro rows (needs a wider row gap), and 24 to 40 pins over the 320 ps slew limit after routing. An ECO on the routed lane was tried four times and is not part of the build: the detailed router reworked the whole lane each time, and the repair sized its new buffers without parasitics (runs/eco_trials.rst). The top's 20% slew margin at global route has not been tried on the lane.
- Clock insertion is over budget at every corner, 880 ps flat at SS against 595 ps, and lane skew is 141 ps against 100 ps (one lane alone spreads 118 ps): the lane's tree takes 266.5 ps to its port registers (240 planned), and the SDC's BUFx2 on `clk` drives about 180 um of trunk, since the channel under the pin has no rows for a buffer.
- Lane utilization ends at 49.1% against the planned 52%.
- `make signoff` has not run end to end on the flow of the third routed top (commit 076a031); that top was built and signed off stage by stage.

