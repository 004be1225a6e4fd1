# Volcano-PPU

Volcano-PPU is the lidar-to-camera point painting subsystem of an automotive sensor-fusion chip. It routes each lidar point by azimuth to the lanes of the one or two cameras that see it, projects it through the camera's 3x4 matrix, sorts points by image tile, and returns the bilinear-interpolated INT8 feature vector (32 channels) at the point's pixel. It is built in ASAP7 at 1.06 GHz (943 ps) as one top level, `volcano_ppu`, and one hardened lane, `ppu_lane`, placed eight times.

![Top floorplan: eight lanes about the spine, cell density in the spine](runs/volcano_ppu_floorplan.png)

**Release 1.1 is commit b1b0c56.** `make signoff` ran once in a clean clone of that commit with an empty build folder and the lock beside it (06:04 to 10:47 UTC on 2026-12-27; run record: Release 1.1 sign-off run). **Both levels are signed off: `ppu_lane` SIGNOFF PASS (29 checks) and `volcano_ppu` SIGNOFF PASS (30 checks)**, drc, LVS, equivalence, the gate-level bench, clocks, slack, IR drop and the lock among them. Two of the project's own checks fail: flat clock insertion at SS (672.4 ps against 595) and the share of the trunk and H-tree wire on M6 and M7 (50.6% against 80%); both stand in `signoff/pending` with their attempts (section Status). The commits after b1b0c56 add run records, two trials outside the flow with their make targets (section Trials after release 1.1) and documents; no input of any flow stage changed.

## Targets and measured results

Every figure in this table comes from the release 1.1 sign-off run (commit b1b0c56, `make signoff` from an empty build folder): the levels' `signoff run`, the project's own checks and flat timing, which reads both levels' final netlists with their extracted SPEF (`make flat-timing`). The lane is byte for byte that of release 1.0 and of the sign-off run at 89e9718 (netlist, DEF but its header, Liberty, LEF); the top's final netlist and DEF are those of a rebuild of commit 0f487ca in another folder.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock compared) | lane `signoff run` | b1b0c56 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (lock compared) | top `signoff run` | b1b0c56 |
| lane setup and hold, every mode and corner | not negative | setup +12.2 ps (func SS), hold +4.8 ps (FF) | lane `signoff run` | b1b0c56 |
| top setup and hold, lanes as views | not negative | setup +14.5 ps (func SS, `u_merge.g_column[2].stage_full` to `u_merge.res_out_data[31]`; the worst output `treq_tile_y[2]` +19.9); hold +2.9 ps at FF (`u_fill_bus.g_lane[7].valid_stage[2]` to `[1]`), +10.2 ps at TT, +17.6 ps at SS; shift setup +3,905 ps | top `signoff run` | b1b0c56 |
| flat timing, both levels | setup and hold not negative | setup +12.2 / +108.9 / +160.0 ps (SS / TT / FF); hold +11.9 / +8.9 / +3.0 ps | `make flat-timing` | b1b0c56 |
| clock insertion, flat | 595 ps at every corner | 672.4 / 543.2 / 475.2 ps; the latest clock pins at SS are ten top registers behind far-leaf buffers, the lanes' latest is 652.2 ps | `make flat-timing` | b1b0c56 |
| skew across all lanes, flat | 100 ps | 97.3 / 88.2 / 87.6 ps | `make flat-timing` | b1b0c56 |
| lane tree | 240 ps from the pin to the port registers at SS | 224.1 ps (SS), 178.6 (TT), 155.3 (FF) | lane views | b1b0c56 |
| port skew (sign-off clocks check) | 47 ps | lane 22.5 / 19.2 / 17.4 ps, top 29.2 / 26.1 / 28.8 ps at SS / TT / FF | `signoff run` | b1b0c56 |
| hold-buffer area | under 10% at each level | lane 3.8%, top 1.8% | `make check-cells` | b1b0c56 |
| SLVT share | 28% at most | lane 10.7%, top 5.6%, whole block 10.3% | `make check-cells` | b1b0c56 |
| slew | 320 ps (Liberty) | none over at either level (top's worst 319.9 ps at SS) | `signoff run` | b1b0c56 |
| lane outline | 52%, about 1.4:1, die at most 41,800 um2 | 52.2%, 1.40, 41,673 um2 | `make check-shape`, lane `signoff run` | b1b0c56 |
| top outline | die at most 400,000 um2 | 1006.968 x 395.86 um, 398,618 um2 | top `signoff run` (goals) | b1b0c56 |
| channels between lanes | 12 um at most | 10.03 um | `make check-shape` | b1b0c56 |
| routing layers | lane M1 to M5, top to M7; trunk and H-tree on M6/M7 | lane M5, top M7; trunk and H-tree 50.6% on M6/M7 by the path-traced measure (80% asked in every net) | `make check-shape` | b1b0c56 |
| IR drop | lane 1%, top 2% | lane 0.60%, top 1.97% | `signoff run` | b1b0c56 |
| drc | no marker in the judged rules | lane pass (the deck's 258 rules, 1,699 s), top pass (the deck's 258 rules, 4,205 s) | `signoff run` | b1b0c56 |
| sustained rate, eight lanes | `bench_points_per_kcycle` >= 500 | 500 | bench `workload` | b1b0c56 |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | lane 100% / 100%, top 99.6% / 99.5%; mutants lane 28/30 and 19/20, top 29/30 and 20/20 (survivors in the verification plan) | `signoff run` | b1b0c56 |
| scan shift | every chain | lane 4 of 4, top 8 of 8 (final netlists) | `make scan-shift-lane`, `scan-shift-top` | b1b0c56 |
| routing markers | none | lane 0, top 0 (detailed route and the routed hold ECO) | flow | b1b0c56 |
| idle power ratio | 15% | 1.06% (standard cells 1.67 mW idle; SRAM 238.4 mW busy, estimate) | `make power-ratio` | b1b0c56 |
| power on the workload | | lane 51.8 mW, block 441.5 mW (estimate: SRAM views) | `signoff run` | b1b0c56 |

Every SRAM-based timing and power figure rests on the fakeram views, which are typical only, and is an estimate.

## Release 1.1

Release 1.1 is commit **b1b0c56** (run record: Release 1.1 sign-off run). What chip integration takes from it: the GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of `volcano_ppu` and of `ppu_lane` from `make views`, built and read back (`make check-views`) in that run, with the integration notes (doc/integration.rst, with the figures of that run) and the lane budgets (doc/budgets.rst). Every SRAM figure is an estimate on typical-only views.

Changed since release 1.0 (commit c5dc179):

- The top's tree step brings its four columns to one target measured at the lanes' port registers (the mean of each column's two lane `clk` pins plus the lanes' latency), not at the top's registers, whose delay stages had made the western lanes up to 69 ps late in release 1.0: flat insertion at SS 730.3 to 672.4 ps, lane skew 135.3 to 97.3 ps (now within 100 at every corner).
- The top's finish stage ends with the routed hold ECO (`flow/scripts/eco_hold.tcl`): one delay cell before each capturing pin still under 3 ps of hold, routed with the clock tree's non-default rules dropped for that routing and given back; in this run 9 cells, routed clean. Release 1.0's 13 hold misses at FF (-5.4 ps) are gone (+2.9 ps); its two slew pins are gone too.
- The scan enable tree numbers its buffers the same in every run, so a rebuild of one commit repeats the top (run record: Top rebuild repeatability); this run's top is byte for byte a rebuild of the same flow in another folder, through global route and in its final netlist and DEF.
- The tree-layer check measures the nets on the path from `clk` to each lane's pin, traced from the lanes, leaving out nets under 10 um as pin access (specification, Clocking).
- New reports: `make top-clock-report`, `make spine-tracks`, `make eco-clock-spacing`.
- The lane is unchanged.

Open in release 1.1: flat insertion at SS (672.4 ps against 595) and the tree's share on M6/M7 (50.6% against 80%), both in `signoff/pending` and in the integration notes; the lane's SRAM clock pins at two tile banks stand after the registers' mean (specification: about 50 ps before).

## Trials after release 1.1

Two trials judged at the tree step and at global route, outside the flow, each with its make target, patch in `flow/trials/` and run record; neither was routed, so neither has flat figures:

- Lane SRAM clock chains (`make lane-chain-trial`, `make lane-clock-summary`; run record: Lane clock tree, section SRAM clock chains). The two late tile banks came from the tree builder's clock-net repair, which ran after the last balancing round and put a buffer ahead of three chains, and the rounds did not settle because a chain was rebuilt between the measurements of one round, which left its feeding net without parasitics. With the repair inside the rounds and every chain measured before any is rebuilt, all ten SRAM clock pins stand 21.4 to 54.7 ps before the registers' mean at the tree step (the flow: two banks 38.7 and 30.3 ps after it), and the lane's latest clock pin comes 7.5 ps earlier (339.1 against 346.6 ps).
- Far-leaf buffers of the top (`make top-far-leaf-trial`, `make top-far-leaf-trial-grt`, `make top-clock-summary`; run record: Top clock tree, section Top registers after the lanes' latest clock pin). The ten top registers that stand after the lanes' latest clock pin all hang on far-leaf buffers, which follow their leaf buffer. Fed from the leaf's own feeding net instead, the far sinks come to the top registers' mean and the top's latest register 18 ps earlier after global routing (623.2 against 641.2 ps at SS), with 326 hold buffers at global route against 5.

## Clock tree routed first (trial build)

A trial routed the trunk and the H-tree at the end of the tree step, alone on M6 and M7, before any signal net (run record: Top clock tree routed first). Its build (commit 4a13038, on the placement of commit 0f487ca, eight threads) against a build of the same placement with the tree routed among the signal nets (commit 0f487ca, the flow of release 1.1), neither put through `signoff run`:

| figure | tree among the signal nets (0f487ca) | tree routed first (4a13038) |
|---|---|---|
| trunk and H-tree wire on M6 and M7 (`make check-shape`) | 50.6% (FAIL) | 98.8% (PASS) |
| global route: worst setup / hold after repair, hold buffers | -20.35 / +3.76 ps, 5 | +11.18 / +4.90 ps, 254 |
| detailed route markers | 0 | 0 (with the taps' rule off for the routing) |
| flat insertion SS / TT / FF | 672.4 / 543.2 / 475.2 ps | 669.4 / 539.0 / 477.6 ps |
| flat lane skew SS / TT / FF | 97.3 / 88.2 / 87.6 ps | 107.9 / 95.9 / 94.0 ps |
| flat setup SS, hold FF | +12.2 / +3.0 ps | -40.8 / +1.3 ps |

The routed tree stayed 20 to 60 ps slower than global route estimated, most on the west branch, so insertion did not improve, lane skew went over 100 ps and setup missed at SS; the flow does not route the tree first. The trial's scripts are in commit 4a13038.

## Earlier sign-off runs and release 1.0

- Sign-off run at 89e9718 (run record: Sign-off run at 89e9718): lane SIGNOFF PASS (29), top SIGNOFF PASS (30); flat insertion 668.2 ps at SS; the flow then differed from release 1.1's only in the scan enable tree's numbering.
- Release 1.0 is commit c5dc179 (run record: Release 1.0 sign-off run): lane SIGNOFF PASS; top SIGNOFF FAIL on two out-of-date entries, with 13 hold endpoints at FF (-5.4 ps) and 2 slew pins open.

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
| `doc/` | specification, interface, integration notes, lane budgets, design review, verification plan |
| `runs/` | run table, run records, layout pictures and the recorded sign-off figures |
| `scripts/` | the project's own checks, the CI script and the sign-off script |

## Tools

The build needs the tools of the machine image: Yosys 0.69 (with `read_slang`), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout and the ASAP7 platform of the flow. Sign-off is the installed `signoff` command, which the project needs and does not copy; only SIGNOFF PASS counts as signed off.

## Building and testing

`build/` may be a link to a cache folder; a fresh checkout creates it as a plain folder. Every stage is redone when the content of its inputs changes, and each level reads `config.mk` up to placement, `backend.mk` for the clock tree and (the lane) `route.mk` for routing.

- `make test` runs what CI runs (`.ci/run` calls it): `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane through placement with its floorplan and constraint checks, `signoff run --early` on the placed lane, and the top's early run on its synthesised netlist, which is synthesised against views written from the placed lane (their timing is not the routed lane's). It ends with a line `N passed, N failed`. The top's flow needs the routed lane's views, so it is left out of CI.
- `make` (`make all`) builds both levels to GDS with their hand-off views. `make signoff` (`scripts/signoff.sh`) builds the lane to GDS and its views, then runs the lane's `signoff run` beside the top's build, then the top's `signoff run` beside the project's own checks, the views and the pictures, and ends with `N passed, N failed`. The flow runs on eight threads (`NUM_CORES`), the lane's run on six and the top's on ten. One top sign-off run needs 8.5 to 11 GB; two at once with the own checks exceeded this machine's 47 GB once.
- `make lane-final`, `make lane-abstract`, `make top-final` build the levels; `make fourstate`, `scan-shift-lane`, `scan-shift-top`, `check-cells`, `check-shape`, `flat-timing`, `power-ratio` and `check-views` run the own checks, each with a `-fails` target that feeds it a bad input. `make pictures` draws each level's floorplan with cell density and its clock tree, `make pin-map` writes the pin table of the integration notes from the top's DEF.
- Reports with their failing inputs: `make top-clock-report` (the trunk and H-tree net by net at the tree step, after global routing and routed, with the insertion split by part), `make spine-tracks` (M4 to M7 tracks and demand along the top's spine), `make eco-clock-spacing` (the routed hold ECO's wires against the clock wires' non-default rule).
- Trials outside the flow, each on a copy of the level's placement in a folder of its own under `build/`: `make lane-chain-trial` (the lane's tree step with `flow/trials/lane_sram_chains.patch`, two threads) and `make lane-clock-summary` (registers' and SRAM clock pins' arrival after the lane's tree step; `LANE_CLOCK_SUMMARY_RESULTS` names another results folder); `make top-far-leaf-trial` and `make top-far-leaf-trial-grt` (the top's tree step with `flow/trials/top_far_leaf.patch`, then its global route, four threads) and `make top-clock-summary` (the top's registers, the far-leaf sinks and the lanes' port registers after the tree step or, with `TOP_CLOCK_SUMMARY_STAGE=grt`, after global routing). These are reports, not checks.
- Each level's finish stage runs a metal-free ECO after the fill step (`flow/scripts/eco_vt.tcl`, settings in `mk/eco.mk`): on the level's own extraction it moves cells to a slower threshold flavour of the same layout to mend hold (both levels, 5 ps margin, 15 ps of setup kept) and, at the top, to a faster one for setup (10 ps margin) and slew, keeping 10 ps of hold. No cell is added or moved, so no wire changes (runs, Metal-free ECO by threshold flavour). At the top the routed hold ECO follows (`flow/scripts/eco_hold.tcl`, since commit 89e9718): on the same extraction, read with the sign-off's functional SDC, it puts one delay cell (BUFx2 or HB1 to HB3, RVT) before each capturing pin under 3 ps of hold, keeping 15 ps of setup at the cell's input, legalises the new cells with every other cell locked, and routes only the nets they change, on eight threads; the clock tree's non-default rules are dropped for that routing and given back before the database is written, and the database is written only when the router ends with no marker (run record: Routed hold ECO). `make top-eco-hold-trial` runs it on a copy of a finished top. `make lane-eco` and `make top-eco` run an older ECO stage with repair and incremental routing on a routed level (runs, ECO on the routed lane, trials); it is not part of `make` either: on the routed lane of dbf830a it cleared every slew miss but left 1,066 router markers after one repair pass.

Hand-off views (`make views`): for each level in `build/<level>/views/`, the GDS, netlist, LEF, Liberty at SS, TT and FF (each written in a session of its own from an SDC without driving cells, with the port-register latency), SPEF for each corner (the platform has one extraction model, so the three are the same) and the SDC of each mode. `make check-views` reads each LEF back against its GDS and times one input and one output path of each Liberty against the routed netlist. Chip integration is described in the integration notes (doc/integration.rst).

## Status

Figures from the release 1.1 sign-off run (commit b1b0c56) unless named otherwise. The flow on main is that of release 1.1.

Closed:

- Specification, interface, integration notes, lane budgets, design review (R1 to R12, S1, S2, C1 to C9 on the clocking change, T1 to T7 on the tree routed first) and verification plan; twelve bench runs pass, among them `reset_sweep`; `workload` gives 500 points per 1,000 cycles.
- Both levels are signed off in release 1.1: `ppu_lane` SIGNOFF PASS (29 checks) and `volcano_ppu` SIGNOFF PASS (30 checks), each with the lock compared, in `make signoff` from an empty build folder in a clean clone (run record: Release 1.1 sign-off run). The lane is byte for byte that of release 1.0 (netlist, DEF, Liberty views).
- Lane: die 241.542 x 172.53 um at 52.2%, SLVT clock tree (224.1 ps from the pin to the port registers at SS), hold repaired to 5 ps at global route and again, after routing, by the threshold-flavour ECO of the finish stage.
- Top: setup +14.5 ps and hold +2.9 ps at the worst corner, port skew (29.2 ps at SS against 47), no slew or capacitance miss, drc, LVS, equivalence, the rtl check, the gate-level bench, IR drop (1.97%), the lane's level and goals; hold-buffer area 1.8%. The routed hold ECO added 9 cells and routed them clean; its 18 nets stand at least 4.03 um from any wire of the 62 clock nets that carry a non-default rule, none below the rule's spacing (`make eco-clock-spacing` on the release's final top, after the run; run record: Routed hold ECO for the method).
- Flat: setup and hold met at every corner (hold +3.0 ps at FF, setup +12.2 ps at SS), lane skew meets its 100 ps at every corner (97.3 / 88.2 / 87.6 ps), insertion meets 595 ps at TT and FF.
- A rebuild of one commit repeats the top: this run's top, built from RTL in a clean clone, is byte for byte a rebuild of the same flow in another folder (placement, tree step, global route, detailed route, final netlist and DEF; run record: Release 1.1 sign-off run), after the fix of commit 0f487ca (run record: Top rebuild repeatability).
- Hand-off views of both levels (`make views`) built and read back by `make check-views` in the release run; integration notes with that run's figures and the generated pin map; pictures of each level's floorplan and clock tree in runs/ from that run; the top's early sign-off run in CI.
- Own checks in the release run: scan shift top 8 of 8 chains and lane 4 of 4, four-state simulation, idle power ratio 1.06%, `check-cells`, views and `check-views`, pictures pass; `check-shape` and `flat-timing` fail (below); summary line `12 passed, 2 failed`.
- `make test` on a clean clone of the release commit b1b0c56 with an empty HOME: 6 passed, 0 failed (27 minutes, five cores, beside the release run's lane build). The later commits add run records, trials outside the flow with their make targets and scripts, the recorded figures and documents: `make test` the same way at commit e70a2b7 (the last commit that adds a make target or a script; 26 minutes) and at commit 36730b2 (26 minutes): 6 passed, 0 failed each; the commits after 36730b2 change the README and the run record only.

Open (each with its row in `signoff/pending`, where rows without a colon are the project's own checks; the rows give the attempts made):

- Flat insertion: 672.4 ps at SS against 595 (TT 543.2 and FF 475.2 meet it). The latest clock pins are ten top registers behind far-leaf buffers (672.4 ps); the lanes' latest is a tile bank's SRAM clock pin (652.2 ps, 268.6 ps nominal after the lane's pin); the root gate to the west lanes' pins takes 247 to 249 ps routed against 185 planned. `make flat-timing` fails on this alone. Two trials after the release (lane SRAM chains, far-leaf buffers) address the first two parts at the tree step and global route and are not routed.
- The trunk and H-tree nets run 50.6% on M6 and M7 by the path-traced measure against 80% in every net; the trial that routed them first met it (98.8%) at the cost of setup and lane skew (`make check-shape` fails on this alone).
- The SRAM clock chains of the lane: two tile banks stand 35 and 43 ps after the registers' mean at the tree step (runs, Lane sign-off) where the specification places them about 50 ps before; the cause is found and a trial puts all ten before the mean (runs, Lane clock tree, SRAM clock chains), but the lane was not rebuilt with it.
- The routed hold ECO's and the threshold-flavour ECO's logs carry STA-1651 'not connected' warnings on the ECO's SPEF; not traced.
- RTL freeze at commit 993baea; two changes since, each with its reason in the specification (RTL freeze).
