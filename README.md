# Volcano-PPU

Volcano-PPU is the lidar-to-camera point painting subsystem of an automotive sensor-fusion chip. It routes each lidar point by azimuth to the lanes of the one or two cameras that see it, projects it through the camera's 3x4 matrix, sorts points by image tile, and returns the bilinear-interpolated INT8 feature vector (32 channels) at the point's pixel. It is built in ASAP7 at 1.06 GHz (943 ps) as one top level, `volcano_ppu`, and one hardened lane, `ppu_lane`, placed eight times.

![Top floorplan: eight lanes about the spine, cell density in the spine](runs/volcano_ppu_floorplan.png)

**Release 1.3 (commit 19a4381) is signed off at both levels.** In its `make signoff` from an empty build folder, `ppu_lane` gave SIGNOFF PASS with 29 checks and `volcano_ppu` with 30, and the project's own checks ended `14 passed, 0 failed`. Both clock targets are met: flat clock insertion at SS is 586.0 ps against 595, and the trunk and H-tree run 99.3% on M6 and M7 against 80% in every net.

**After release 1.3** the result unit carries each point's own index, depth and outside flag at 8 channels a cycle, where results had the next point's (commit 9c65057). At the built value of 4 the change is not elaborated and the synthesised lane netlist is byte for byte release 1.3's. On a new machine, with no build folder kept, the lane was built again from RTL at commit aaf64b3 and gave SIGNOFF PASS with release 1.3's figures; the top's build at that commit was stopped before its sign-off, because this machine runs the flow about 2.5 times slower than the one of release 1.3 (run record: Sign-off run at aaf64b3). The top's sign-off at the current RTL is therefore open.

## Targets and measured results

Every figure in this table comes from the release 1.3 sign-off run (commit 19a4381, run record Release 1.3 sign-off run). Flat timing reads both levels' final netlists with their extracted SPEF. Every SRAM-based timing and power figure rests on the fakeram views, which are typical only, and is an estimate.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock compared) | lane `signoff run` | 19a4381 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (lock compared) | top `signoff run` | 19a4381 |
| lane setup and hold, every mode and corner | not negative | setup +14.3 ps (func SS), hold +0.6 ps (FF, the input `cfg_in_data[36]`, whose hold budget is 0) | lane `signoff run` | 19a4381 |
| top setup and hold, lanes as views | not negative | setup +11.3 ps (func SS, the input `feat_in_data[315]` into `u_fill_bus`; the output `treq_valid` +12.0 ps); hold +3.3 ps at FF (a scan hop into `u_merge.g_lane[2].capture_data[37]`), +6.6 ps at TT, +6.9 ps at SS; shift setup +3,930 ps | top `signoff run` | 19a4381 |
| flat timing, both levels | setup and hold not negative | setup +10.7 / +96.4 / +125.3 ps (SS / TT / FF); hold +3.3 / +4.6 / +3.3 ps; shift mode the same hold | `make flat-timing` | 19a4381 |
| clock insertion, flat | 595 ps at every corner | 586.0 / 469.6 / 418.3 ps | `make flat-timing` | 19a4381 |
| skew across all lanes, flat | 100 ps | 73.4 / 69.4 / 69.2 ps | `make flat-timing` | 19a4381 |
| lane tree | 240 ps from the pin to the port registers at SS | 208.9 ps (SS), 168.8 (TT), 148.6 (FF) | lane views | 19a4381 |
| port skew (sign-off clocks check) | 47 ps | lane 19.0 / 21.0 / 23.7 ps, top 40.8 / 30.7 / 24.9 ps at SS / TT / FF | `signoff run` | 19a4381 |
| hold-buffer area | under 10% at each level | lane 4.2% (every hold cell, 0 of them from the routed ECO; run at aaf64b3), top 2.2% (release 1.3's count of hold repair's cells alone, without the routed ECO's 43 delay cells; the count with them has not run on a routed top) | `make check-cells` | 19a4381, aaf64b3 |
| SLVT share | 28% at most | lane 10.6%, top 5.5%, whole block 10.2% | `make check-cells` | 19a4381 |
| slew | 320 ps (Liberty) | none over at either level (top's worst 319.6 ps at SS) | `signoff run` | 19a4381 |
| lane outline | 52%, about 1.4:1, die at most 41,800 um2 | 52.2%, 1.40, 41,673 um2 | `make check-shape`, lane `signoff run` | 19a4381 |
| top outline | die at most 400,000 um2 | 1006.968 x 395.86 um, 398,618 um2 | top `signoff run` (goals) | 19a4381 |
| channels between lanes | 12 um at most | 10.03 um | `make check-shape` | 19a4381 |
| routing layers | lane M1 to M5, top to M7; trunk and H-tree on M6/M7 | lane M5, top M7; trunk and H-tree 99.3% on M6/M7 by the path-traced measure (80% asked in every net) | `make check-shape` | 19a4381 |
| IR drop | lane 1%, top 2% | lane 0.54%, top 1.97% | `signoff run` | 19a4381 |
| drc | no marker in the judged rules | lane pass (the deck's 258 rules, 1,006 s), top pass (the deck's 258 rules, 2,893 s) | `signoff run` | 19a4381 |
| sustained rate, eight lanes | `bench_points_per_kcycle` >= 500 | 500 | bench `workload` | 19a4381 |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | lane 100% / 100%, top 99.6% / 99.5%; mutants lane 28/30 and 19/20, top 29/30 and 20/20 (survivors in the verification plan) | `signoff run` | 19a4381 |
| scan shift | every chain | lane 4 of 4, top 8 of 8 (final netlists) | `make scan-shift-lane`, `scan-shift-top` | 19a4381 |
| routing markers | none | lane 0, top 0 (detailed route and the routed ECO) | flow | 19a4381 |
| idle power ratio | 15% | 1.05% (standard cells 1.67 mW idle; SRAM 238.4 mW busy, estimate) | `make power-ratio` | 19a4381 |
| power on the workload | | lane 51.9 mW, block 442.2 mW (estimate: SRAM views) | `signoff run` | 19a4381 |

## After release 1.3

Commits 52262c6 to aaf64b3 and the records after them:

- `lane_result` delays the point's index, outside flag and depth by 5 - GROUPS cycles and takes them with the first group when the lane paints in fewer than 5 groups (`CHANNELS_PER_CYCLE` of 8); the interpolator's next start reloaded them one cycle before the first group came. The specification's RTL freeze section names the change. At the built value of 4 the block is not elaborated: the synthesised lane netlist is byte for byte that of 8ca9470, and the lane's sign-off at aaf64b3 compared the new RTL with the routed netlist (its rtl check: every output and 6,881 of 6,885 registers' next states proved equal, the other 4 matched in 64 random runs of 20,000 cycles).
- CI runs the bench at every `CHANNELS_PER_CYCLE` from 4 to 8 (`make channels-bench`); all twelve runs pass at each value, and `make channels-bench-fails` shows the bench at 8 failing all twelve runs on the result unit of 8ca9470.
- `check-cells` counts the routed hold ECO's delay cells (`eco_hold_<N>`) with hold repair's `hold<N>` cells, and its failing input renames cells either way.
- Interface and specification: the first reset's `pt_in_ready` figure (from the fourth cycle), the configuration drain, the age limit behind a waiting batch, result order within a lane, the place of outside points in the paint order, gaps in the feature stream and the earliest answer, the wake-up time, data bits above a register's field, words taken early in a reset, and the two-lane rate's latency figure.
- The sign-off configurations' patience is doubled (time-outs only).

Runs at aaf64b3 (run record: Sign-off run at aaf64b3): lane SIGNOFF PASS with 29 checks, setup +14.3 ps, hold +0.6 ps, IR 0.54%, drc pass, mutants 28/30 and 19/20, as in release 1.3; lane scan shift 4 of 4 and four-state simulation pass; `make test` 11 passed, 0 failed on clean clones of ef2d0a5 and aaf64b3 with an empty HOME (the commits after aaf64b3 change records only). The top's rebuild repeated release 1.3's tree step and global route figure for figure (column means, 347 hold buffers, setup +9.99 and hold +5.01 ps) and was stopped in its detailed route. Not run at these commits: the top's detailed route and finish stage, the top's sign-off, flat timing, `check-cells` and `check-shape` on a routed top, scan shift of the top, the power ratio, the views and the pictures. The figures in the targets table are release 1.3's unless the row names aaf64b3.

## Release 1.3 and status

Release 1.3 is commit 19a4381. `make signoff` ran in a clean clone with an empty build folder and the lock beside it, with three starts in the same folder on 2026-12-28: the first, at commit 7d3f2e8, from 00:03 built both levels and was stopped after the top's build; the second, at 264d784 (the top's finish stage changed), from 02:47 rebuilt only that stage and was stopped in the top's sign-off after its grid check failed; the third, at 19a4381 (the finish stage again), from 03:36 rebuilt only that stage and ran every sign-off step. Chip integration takes the GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of both levels from `make views`, which that run built and read back, together with the integration notes and the lane budgets. Figures below are from the third start unless another run is named; the run record lists every step.

Changed since release 1.2 (commits 1b07349 to 19a4381; release history):

- The trunk and the H-tree are routed at the end of the tree step, alone on M6 and M7, with double spacing among their own nets. Global route keeps their wires and its repair reads their routes; the detailed routing of the signal nets keeps them, with one-track strips beside their M6 and M7 segments. Tree layers went from 44.3% to 99.3%; routed, the root gate to the lane pins takes 190.8 to 197.8 ps at SS (191.1 to 202.3).
- Tree step: leaf buffers of a column's register tree more than 20 ps after the column's mean behind a long-wire repair buffer are fed by one branch-type buffer from the net above their branch and delayed to the column's mean (column 0's five east leaves, 58 registers, from 40 ps late to 7.8 ps). At global route the top's latest register stands 38.7 ps after the lanes' latest port register, against 71.6 ps with the tree routed first alone.
- Functional SDC: setup into the SI pins of the top's scan flops is a false path, since the kit's scan flop has a setup check on SI that the case value of `scan_en` cannot turn off; `flow/scripts/check_scan_case.tcl` proves in the top's check stage that each such flop has SE constant 0 and a next state independent of SI (10,572 flops), and `make top-scan-case-fails` shows it failing without the case analysis.
- The routed ECO holds capturing pins whose worst hold path a lane launches to 15 ps (flat timing reads those paths up to 14 ps worse than the lanes' views), steps a buffer over the slew limit on an input port's net to a lighter size, and connects the supplies of the tree's cells, which the global-route repair marks dont_touch.
- Flat insertion at SS went from 599.5 to 586.0 ps, lane skew from 78.1 to 73.4 ps.

Closed:

- Specification, interface, integration notes, lane budgets (per-port tables measured again with `make lane-budgets` on the release build), design review and verification plan. Twelve bench runs pass, among them `reset_sweep`, and `workload` gives 500 points per 1,000 cycles.
- Sign-off of both levels with the lock compared, with drc, LVS, equivalence, the gate-level bench, clocks, slack, grid and IR drop among the checks.
- Flat timing in func and shift: setup and hold met at every corner, lane skew within 100 ps and insertion within 595 ps at every corner. `check-shape`: the trunk and H-tree at 99.3% on M6 and M7.
- Hand-off views read back by `make check-views`, the pin map and the pictures of both levels. The own checks gave `14 passed, 0 failed` in `make signoff`, with scan shift (top 8 of 8 chains, lane 4 of 4), four-state simulation, `check-cells`, `check-shape`, `flat-timing` (func and shift) and the idle power ratio (1.05%) among the passes.
- `make test` gave 6 passed, 0 failed on a clean clone of 19a4381 with an empty HOME (CI dry run beside the release run, on three cores); the commits from 19a4381 to 8ca9470 changed records and documents only.

Open (none of these is a miss of a check; `signoff/pending` holds no row):

- The top's build and sign-off at the current RTL, and the own checks that read a routed top, have not run since release 1.3 (see After release 1.3). Among them is the top's hold-cell figure with the routed ECO's cells counted.
- No row is left in `signoff/pending`: every check of both levels' sign-off and every own check passed in the release 1.3 run.
- The lane's worst hold at FF is +0.6 ps (the input `cfg_in_data[36]`, whose hold budget is 0), and flat hold at SS is +3.3 ps (`res_data` of `u_lane4` into the merge's capture registers, which the routed ECO holds to 15 ps with the lanes' views). Both are thin.
- The gated-branch balance at the tree step gave six branches a delay stage in this build (one in release 1.2), which left them about 5 ps after the ungated mean; they hold the latest clock pin (586.0 ps) and the tightest flat hold paths. The lane's functional SDC still times setup into its own scan inputs, as the top's did before this release.
- The RTL was frozen at commit 993baea and has changed three times since, each time with its reason in the specification (section RTL freeze).

## Building and testing

The build needs the tools of the machine image: Yosys 0.69 (with `read_slang`), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout and the ASAP7 platform of the flow. Sign-off is the installed `signoff` command, which the project needs and does not copy, and only SIGNOFF PASS counts as signed off. `build/` may be a link to a cache folder, and a fresh checkout creates it as a plain folder. Every stage is redone when the content of its inputs changes, and each level reads `config.mk` up to placement, `backend.mk` for the clock tree and (the lane) `route.mk` for routing.

- `make test` runs what CI runs (`.ci/run` calls it): `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane through placement with its floorplan and constraint checks, `signoff run --early` on the placed lane, and the top's early run on its synthesised netlist, which is synthesised against views written from the placed lane (their timing is not the routed lane's), and the bench at every `CHANNELS_PER_CYCLE` from 4 to 8 (`make channels-bench`: a copy of the sources with only the package value changed, run by the signoff command's bench check; the layout is built at 4). It ends with a line `N passed, N failed`. The top's flow needs the routed lane's views, so it is left out of CI.
- `make` (`make all`) builds both levels to GDS with their hand-off views. `make signoff` (`scripts/signoff.sh`) builds the lane to GDS and its views, then runs the lane's `signoff run` beside the top's build, then the top's `signoff run` beside the project's own checks, the views and the pictures, and ends with `N passed, N failed`. The flow runs on eight threads (`NUM_CORES`), the lane's run on six and the top's on ten. One top sign-off run needs 8.5 to 11 GB, and two at once with the own checks exceeded this machine's 47 GB once.
- `make lane-final`, `make lane-abstract`, `make top-final` build the levels, and `make fourstate`, `scan-shift-lane`, `scan-shift-top`, `check-cells`, `check-shape`, `flat-timing`, `power-ratio` and `check-views` run the own checks, each with a `-fails` target that feeds it a bad input. `make pictures` draws each level's floorplan with cell density and its clock tree, and `make pin-map` writes the pin table of the integration notes from the top's DEF. Reports, each with a failing input, are `make top-clock-report`, `make spine-tracks`, `make eco-clock-spacing`, `make stage-plan` (the H-tree's stage delay from the Liberty and the layer RC) and `make lane-budgets` (the lane budgets' per-port tables from a lane and a top build), and `make channels-bench-fails` runs the bench at 8 channels a cycle on the result unit of commit 8ca9470, which must fail. The top's check stage also proves the functional SDC's exception on the scan inputs (`flow/scripts/check_scan_case.tcl`), and `make top-scan-case-fails` feeds that proof the SDC without its case analysis. `make lane-tree-trial`, `make lane-clock-summary`, `make top-tree-trial`, `make top-tree-trial-grt` and `make top-clock-summary` run and measure trials of the tree step on copies of a level's placement under `build/`, and they are reports, not checks.
- `make views` writes each level's hand-off views to `build/<level>/views/`. They are the GDS, the netlist, the LEF, Liberty at SS, TT and FF (each written in a session of its own from an SDC without driving cells, with the port-register latency), SPEF for each corner (the platform has one extraction model, so the three are the same) and the SDC of each mode. `make check-views` reads each LEF back against its GDS and times one input and one output path of each Liberty against the routed netlist.
- Each level's finish stage runs the metal-free ECO by threshold flavour after the fill step (`flow/scripts/eco_vt.tcl`, settings in `mk/eco.mk`), and the top's then runs the routed ECO (`flow/scripts/eco_hold.tcl`, run records Metal-free ECO by threshold flavour and Routed hold ECO) on sign-off's functional SDC: cells of paths under 5 ps of setup to a faster flavour, drivers of pins over the slew limit to the next larger buffer (a pin on an input port's net gets its own buffer a size lighter), and delay cells before capturing pins under 3 ps of hold, or 15 ps where a lane launches the pin's worst hold path, with the changed nets routed again. It also connects the supplies of the tree's cells, which the global-route repair marks dont_touch. `make top-eco-hold-trial` runs the latter on a copy of a finished top. `make lane-eco` and `make top-eco` run an older ECO stage with repair and incremental routing that is not part of `make`, because on the routed lane of dbf830a it left 1,066 router markers after one repair pass (run record ECO on the routed lane, trials).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `sim/` | SystemVerilog, one module per file (`ppu_pkg` holds the sizes), and the behavioural models of the two SRAM macros and the clock gate cell |
| `tb/`, `model/`, `tests/cases/` | the self-checking top-level bench, the four-state bench and the power-window helpers, the bit-exact reference model and the case generator, and the generated cases |
| `constraints/`, `flow/` | SDC by level and mode (`func`, `shift`) with the flow's SDC, and the OpenROAD-flow-scripts configuration by level and stage with the project's Tcl hooks |
| `mk/`, `scripts/`, `signoff/` | make targets and scripts of the project's own checks, the CI and sign-off scripts, and the sign-off configuration with the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, lane budgets, design review, verification plan |
| `runs/` | run table, release history (`runs/history.rst`), run records, layout pictures and the recorded sign-off figures |
