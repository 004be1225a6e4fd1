# Volcano-PPU

Volcano-PPU is the lidar-to-camera point painting subsystem of an automotive sensor-fusion chip. It routes each lidar point by azimuth to the lanes of the one or two cameras that see it, projects it through the camera's 3x4 matrix, sorts points by image tile, and returns the bilinear-interpolated INT8 feature vector (32 channels) at the point's pixel. It is built in ASAP7 at 1.06 GHz (943 ps) as one top level, `volcano_ppu`, and one hardened lane, `ppu_lane`, placed eight times.

![Top floorplan: eight lanes about the spine, cell density in the spine](runs/volcano_ppu_floorplan.png)

**The latest sign-off run is that of commit 89e9718** (`make signoff` in a clean clone with an empty build folder, 17:12 to 20:40 UTC on 2026-12-26; run record: Sign-off run at 89e9718). Before the top's sign-off step the clone moved to commit 9373532, which changes only records, documents and pending rows. **Both levels are signed off: `ppu_lane` SIGNOFF PASS (29 checks) and `volcano_ppu` SIGNOFF PASS (30 checks)**, drc, LVS, equivalence, the gate-level bench, clocks, slack, IR drop and the lock among them. Two of the project's own checks still fail: flat clock insertion at SS (668.2 ps against 595) and the share of the trunk and H-tree wire on M6 and M7 (61.8% against 80%); both stand in `signoff/pending` with their attempts (section Status).

**Since that run the top's flow has changed in one step, which is not signed off yet.** The scan enable tree now numbers its buffers the same in every run, so that a rebuild of one commit repeats the top (run record: Top rebuild repeatability), A trial routed the trunk and H-tree first, alone on M6 and M7 (section Clock tree routed first, below); it met the layer target but not the timing, and the flow routes the tree among the signal nets again. Release 1.1 and its `make signoff` are still to come.

## Targets and measured results

Every figure in this table comes from the sign-off run at commit 89e9718 (`make signoff` from an empty build folder, run record: Sign-off run at 89e9718): the levels' `signoff run`, the project's own checks and flat timing, which reads both levels' final netlists with their extracted SPEF (`make flat-timing`). Figures of the sign-off run at a07fabb stand in brackets where they differ.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock compared) | lane `signoff run` | 89e9718 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (lock compared) [OPEN: slack] | top `signoff run` | 89e9718 |
| lane setup and hold, every mode and corner | not negative | setup +12.2 ps (func SS), hold +4.8 ps (FF) | lane `signoff run` | 89e9718 |
| top setup and hold, lanes as views | not negative | setup +17.4 ps (func SS, the output `treq_tile_y[2]`) [+16.4]; hold +2.2 ps at FF (`u_fill_bus.g_lane[7].valid_stage[2]` to `[1]`) [-9.5 on 7 endpoints], +9.6 ps at TT, +16.8 ps at SS; shift setup +3,910 ps | top `signoff run` | 89e9718 |
| flat timing, both levels | setup and hold not negative | setup +12.2 / +108.9 / +158.5 ps (SS / TT / FF); hold +12.4 / +8.9 / +2.2 ps [-9.5 at FF] | `make flat-timing` | 89e9718 |
| clock insertion, flat | 595 ps at every corner | 668.2 / 539.6 / 472.7 ps [672.5 / 543.3 / 475.3]; the latest clock pin at SS is one of the top's registers | `make flat-timing` | 89e9718 |
| skew across all lanes, flat | 100 ps | 97.2 / 88.1 / 87.5 ps | `make flat-timing` | 89e9718 |
| lane tree | 240 ps from the pin to the port registers at SS | 224.1 ps (SS), 178.6 (TT), 155.3 (FF) | lane views | 89e9718 |
| port skew (sign-off clocks check) | 47 ps | lane 22.5 / 19.2 / 17.4 ps, top 29.4 / 25.9 / 28.6 ps at SS / TT / FF | `signoff run` | 89e9718 |
| hold-buffer area | under 10% at each level | lane 3.8%, top 1.8% | `make check-cells` | 89e9718 |
| SLVT share | 28% at most | lane 10.7%, top 5.6%, whole block 10.3% | `make check-cells` | 89e9718 |
| slew | 320 ps (Liberty) | none over at either level (top's worst 319.7 ps at SS) | `signoff run` | 89e9718 |
| lane outline | 52%, about 1.4:1, die at most 41,800 um2 | 52.2%, 1.40, 41,673 um2 | `make check-shape`, lane `signoff run` | 89e9718 |
| top outline | die at most 400,000 um2 | 1006.968 x 395.86 um, 398,618 um2 | top `signoff run` (goals) | 89e9718 |
| channels between lanes | 12 um at most | 10.03 um | `make check-shape` | 89e9718 |
| routing layers | lane M1 to M5, top to M7; trunk and H-tree on M6/M7 | lane M5, top M7; trunk and H-tree 61.8% on M6/M7 (80% asked in every net) | `make check-shape` | 89e9718 |
| IR drop | lane 1%, top 2% | lane 0.60%, top 1.97% | `signoff run` | 89e9718 |
| drc | no marker in the judged rules | lane pass (90 of 450 windows, as the command samples them), top pass (the deck's 258 rules, 2,947 s) | `signoff run` | 89e9718 |
| sustained rate, eight lanes | `bench_points_per_kcycle` >= 500 | 500 | bench `workload` | 89e9718 |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | lane 100% / 100%, top 99.6% / 99.5%; mutants lane 28/30 and 19/20, top 29/30 and 20/20 (survivors in the verification plan) | `signoff run` | 89e9718 |
| scan shift | every chain | lane 4 of 4, top 8 of 8 (final netlists) | `make scan-shift-lane`, `scan-shift-top` | 89e9718 |
| routing markers | none | lane 0, top 0 (detailed route and the routed hold ECO) | flow | 89e9718 |
| idle power ratio | 15% | 1.06% (standard cells 1.67 mW idle; SRAM 238.4 mW busy, estimate) | `make power-ratio` | 89e9718 |
| power on the workload | | lane 51.8 mW, block 441.5 mW (estimate: SRAM views) | `signoff run` | 89e9718 |

Every SRAM-based timing and power figure rests on the fakeram views, which are typical only, and is an estimate.

## Sign-off run at 89e9718

The flow of commit 89e9718 differs from that of the sign-off run at a07fabb in the top's finish stage alone: after the threshold-flavour ECO, the routed hold ECO (`flow/scripts/eco_hold.tcl`) puts one delay cell before each capturing pin still under 3 ps of hold and routes only the nets it changes, with the clock tree's non-default rules dropped for that routing (run record: Routed hold ECO). In this run it added 10 cells (8 BUFx2, one HB1xp67, one HB2xp67), routed 20 nets with no marker in 556 s, and took the top's hold at FF from -10.2 to +2.2 ps; setup and every other figure stayed as in the run at a07fabb. The 7 endpoints had lost their hold between global route and sign-off through the clock wires' estimate: at FF the free branch reached `u_clock.input_seen` 25 ps earlier with the extracted wires than global route had estimated (run record: Top clock tree, section Clock nets on M6 and M7 at global route). A trial that held the clock nets without register pins to M6 and M7 at global route, to make the estimate and the routed tree agree and to meet the layer target, routed the column tree's east branch on M2 and M3 along the spine and was reverted.

After the run, `signoff run --only slack,clocks,electrical,record --record` on its folder wrote its figures to `runs/signoff.csv` (slack, clocks and electrical PASS).

The sign-off run at a07fabb (run record: Sign-off run at a07fabb) had read lane SIGNOFF PASS and top SIGNOFF OPEN, open on those 7 hold endpoints (-9.5 ps at FF).

## Clock tree routed first (trial build)

A trial routed the trunk and the H-tree at the end of the tree step, alone on M6 and M7, before any signal net (run record: Top clock tree routed first). Its build (commit 4a13038, on the placement of commit 0f487ca, eight threads) against a build of the same placement with the tree routed among the signal nets (commit 0f487ca), neither put through `signoff run`:

| figure | tree among the signal nets (0f487ca) | tree routed first (4a13038) |
|---|---|---|
| trunk and H-tree wire on M6 and M7 (`make check-shape`) | 50.6% (FAIL) | 98.8% (PASS) |
| global route: worst setup / hold after repair, hold buffers | -20.35 / +3.76 ps, 5 | +11.18 / +4.90 ps, 254 |
| detailed route markers | 0 | 0 (with the taps' rule off for the routing) |
| flat insertion SS / TT / FF | 672.4 / 543.2 / 475.2 ps | 669.4 / 539.0 / 477.6 ps |
| flat lane skew SS / TT / FF | 97.3 / 88.2 / 87.6 ps | 107.9 / 95.9 / 94.0 ps |
| flat setup SS, hold FF | +12.2 / +3.0 ps | -40.8 / +1.3 ps |

The routed tree stayed 20 to 60 ps slower than global route estimated, most on the west branch, so insertion did not improve, lane skew went over 100 ps and setup missed at SS; the flow does not route the tree first (commit of this record). The trial's scripts are in commit 4a13038.

## Release 1.0

Release 1.0 is commit **c5dc179** (run record: Release 1.0 sign-off run): lane SIGNOFF PASS; top SIGNOFF FAIL on two out-of-date entries, with 13 hold endpoints at FF (-5.4 ps) and 2 slew pins open. What chip integration takes from a release: the GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of `volcano_ppu` and of `ppu_lane` from `make views`, with the integration notes (doc/integration.rst, now with the figures of the sign-off run at 89e9718) and the lane budgets (doc/budgets.rst). Every SRAM figure is an estimate on typical-only views.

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
- Each level's finish stage runs a metal-free ECO after the fill step (`flow/scripts/eco_vt.tcl`, settings in `mk/eco.mk`): on the level's own extraction it moves cells to a slower threshold flavour of the same layout to mend hold (both levels, 5 ps margin, 15 ps of setup kept) and, at the top, to a faster one for setup (10 ps margin) and slew, keeping 10 ps of hold. No cell is added or moved, so no wire changes (runs, Metal-free ECO by threshold flavour). At the top the routed hold ECO follows (`flow/scripts/eco_hold.tcl`, since commit 89e9718): on the same extraction, read with the sign-off's functional SDC, it puts one delay cell (BUFx2 or HB1 to HB3, RVT) before each capturing pin under 3 ps of hold, keeping 15 ps of setup at the cell's input, legalises the new cells with every other cell locked, and routes only the nets they change, on eight threads; the clock tree's non-default rules are dropped for that routing and given back before the database is written, and the database is written only when the router ends with no marker (run record: Routed hold ECO). `make top-eco-hold-trial` runs it on a copy of a finished top. `make lane-eco` and `make top-eco` run an older ECO stage with repair and incremental routing on a routed level (runs, ECO on the routed lane, trials); it is not part of `make` either: on the routed lane of dbf830a it cleared every slew miss but left 1,066 router markers after one repair pass.

Hand-off views (`make views`): for each level in `build/<level>/views/`, the GDS, netlist, LEF, Liberty at SS, TT and FF (each written in a session of its own from an SDC without driving cells, with the port-register latency), SPEF for each corner (the platform has one extraction model, so the three are the same) and the SDC of each mode. `make check-views` reads each LEF back against its GDS and times one input and one output path of each Liberty against the routed netlist. Chip integration is described in the integration notes (doc/integration.rst).

## Status

Figures from the sign-off run at commit 89e9718 unless named otherwise. The flow has changed since (top rebuild repeatability, tree routed first), and that flow is not signed off yet.

Closed:

- Specification, interface, integration notes, lane budgets, design review (R1 to R12, S1, S2, C1 to C9 on the clocking change, T1 to T7 on the tree routed first) and verification plan; twelve bench runs pass, among them `reset_sweep`; `workload` gives 500 points per 1,000 cycles.
- Both levels are signed off at 89e9718: `ppu_lane` SIGNOFF PASS (29 checks) and `volcano_ppu` SIGNOFF PASS (30 checks), each with the lock compared, in `make signoff` from an empty build folder (run record: Sign-off run at 89e9718). The lane is byte for byte that of release 1.0 (netlist, DEF, Liberty views).
- Lane: die 241.542 x 172.53 um at 52.2%, SLVT clock tree (224.1 ps from the pin to the port registers at SS), hold repaired to 5 ps at global route and again, after routing, by the threshold-flavour ECO of the finish stage.
- Top at 89e9718: setup +17.4 ps and hold +2.2 ps at the worst corner, port skew (29.4 ps at SS against 47), no slew or capacitance miss, drc (2,947 s), LVS, equivalence, the rtl check, the gate-level bench (24 runs), IR drop (1.97%), the lane's level and goals; hold-buffer area 1.8%. The routed hold ECO's new wires stand at least 3.7 um from any clock wire that carries a non-default rule (`make eco-clock-spacing`; run record: Routed hold ECO).
- Flat at 89e9718: setup and hold met at every corner (hold +2.2 ps at FF), lane skew meets its 100 ps at every corner (97.2 / 88.1 / 87.5 ps), insertion meets 595 ps at TT and FF.
- A rebuild of one commit repeats the top: the scan enable tree numbered its new buffers in an order that followed memory addresses, so two builds of one commit differed from global placement on (fixed in commit 0f487ca). Three builds from one floorplan, at eight threads and twice at three threads, now give byte-identical databases through global route (run record: Top rebuild repeatability).
- Hand-off views of both levels (`make views`) read back by `make check-views`; integration notes with the generated pin map; pictures of each level's floorplan and clock tree in runs/ (from the 89e9718 run); the top's early sign-off run in CI.
- Own checks in the 89e9718 run: scan shift top 8 of 8 chains and lane 4 of 4, four-state simulation, idle power ratio 1.06%, `check-cells` pass.
- `make test` on a clean clone with an empty HOME: 6 passed, 0 failed at commit 732c932 (17 minutes, five cores) and at commit a412ebc, which takes the trial out of the flow (24 minutes, five cores); the later commits add the trial's picture, its record's figure and README text only.

Open (each with its row in `signoff/pending`, where rows without a colon are the project's own checks; the rows give the attempts made):

- Flat insertion: 668.2 ps at SS against 595 (TT 539.6 and FF 472.7 meet it) at 89e9718; 672.4 ps on the rebuild with the repeatable flow (commit 0f487ca) and 669.4 ps with the tree routed first. The lanes' latest clock pin is a tile bank's SRAM pin, 268.6 ps after the lane's pin (nominal), and the root gate to the west lanes' pins takes 247 to 249 ps against 185 planned. `make flat-timing` fails on this alone.
- The trunk and H-tree nets run 50.6% on M6 and M7 by the path-traced measure (61.8% by the earlier measure) against 80% in every net; the trial that routed them first met it (98.8%) at the cost of setup and lane skew (`make check-shape` fails on this alone).
- Release 1.1 (`make signoff` from a clean clone at the release commit, hand-off views, integration notes from that run) is not made; the top of the current flow has not been through `signoff run`.
- The SRAM clock chains of the lane did not settle at the tree step: two tile banks stand 35 and 43 ps after the registers' mean (runs, Lane sign-off); from the lane's pin its latest clock pin is such a bank, 268.6 ps at SS (nominal) against the 240 ps that the budget gives the registers' mean (244 ps).
- RTL freeze at commit 993baea; two changes since, each with its reason in the specification (RTL freeze).
