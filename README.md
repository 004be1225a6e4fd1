# Volcano-PPU

Volcano-PPU is the lidar-to-camera point painting subsystem of an automotive sensor-fusion chip. It routes each lidar point by azimuth to the lanes of the one or two cameras that see it, projects it through the camera's 3x4 matrix, sorts points by image tile, and returns the bilinear-interpolated INT8 feature vector (32 channels) at the point's pixel. It is built in ASAP7 at 1.06 GHz (943 ps) as one top level, `volcano_ppu`, and one hardened lane, `ppu_lane`, placed eight times.

![Top floorplan: eight lanes about the spine, cell density in the spine](runs/volcano_ppu_floorplan.png)

**Release 1.4 (commit bd5b1d1) is signed off at both levels.** In its `make signoff`, which finished a build begun in an empty build folder at aaf64b3 with the same flow inputs, `ppu_lane` gave SIGNOFF PASS with 29 checks and `volcano_ppu` with 30, and the project's own checks ended `14 passed, 0 failed`. Both clock targets are met: flat clock insertion at SS is 586.0 ps against 595, and the trunk and H-tree run 99.3% on M6 and M7 against 80% in every net. The RTL is built with `CHANNELS_PER_CYCLE` 4; the bench passes at every value from 4 to 8.

## Targets and measured results

Every figure in this table comes from the release 1.4 sign-off run (commit bd5b1d1, run record Release 1.4 sign-off run). Flat timing reads both levels' final netlists with their extracted SPEF. Every SRAM-based timing and power figure rests on the fakeram views, which are typical only, and is an estimate.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock compared) | lane `signoff run` | bd5b1d1 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (lock compared) | top `signoff run` | bd5b1d1 |
| lane setup and hold, every mode and corner | not negative | setup +14.3 ps (func SS), hold +0.6 ps (FF, the input `cfg_in_data[36]`, whose hold budget is 0) | lane `signoff run` | bd5b1d1 |
| top setup and hold, lanes as views | not negative | setup +11.3 ps (func SS, the input `feat_in_data[315]` into `u_fill_bus`; the output `treq_valid` +12.0 ps); hold +3.3 ps at FF (a scan hop into `u_merge.g_lane[2].capture_data[37]`), +6.6 ps at TT, +6.9 ps at SS; shift setup +3,930 ps | top `signoff run` | bd5b1d1 |
| flat timing, both levels | setup and hold not negative | setup +10.7 / +96.4 / +125.3 ps (SS / TT / FF); hold +3.3 / +4.6 / +3.3 ps; shift mode the same hold | `make flat-timing` | bd5b1d1 |
| clock insertion, flat | 595 ps at every corner | 586.0 / 469.6 / 418.3 ps | `make flat-timing` | bd5b1d1 |
| skew across all lanes, flat | 100 ps | 73.4 / 69.4 / 69.2 ps | `make flat-timing` | bd5b1d1 |
| lane tree | 240 ps from the pin to the port registers at SS | 208.9 ps (SS), 168.8 (TT), 148.6 (FF) | lane views | bd5b1d1 |
| port skew (sign-off clocks check) | 47 ps | lane 19.0 / 21.0 / 23.7 ps, top 40.8 / 30.7 / 24.9 ps at SS / TT / FF | `signoff run` | bd5b1d1 |
| hold-buffer area | under 10% at each level | lane 4.2% (4,229 cells of 308.4 um2, none from the routed ECO), top 2.3% (1,412 cells of 142.4 um2, of them the routed ECO's 43 delay cells of 3.1 um2); every cell that hold repair (`hold<N>`) or the routed ECO (`eco_hold_<N>`) inserts | `make check-cells` | bd5b1d1 |
| SLVT share | 28% at most | lane 10.6%, top 5.5%, whole block 10.2% | `make check-cells` | bd5b1d1 |
| slew | 320 ps (Liberty) | none over at either level (top's worst 319.6 ps at SS) | `signoff run` | bd5b1d1 |
| lane outline | 52%, about 1.4:1, die at most 41,800 um2 | 52.2%, 1.40, 41,673 um2 | `make check-shape`, lane `signoff run` | bd5b1d1 |
| top outline | die at most 400,000 um2 | 1006.968 x 395.86 um, 398,618 um2 | top `signoff run` (goals) | bd5b1d1 |
| channels between lanes | 12 um at most | 10.03 um | `make check-shape` | bd5b1d1 |
| routing layers | lane M1 to M5, top to M7; trunk and H-tree on M6/M7 | lane M5, top M7; trunk and H-tree 99.3% on M6/M7 by the path-traced measure (80% asked in every net) | `make check-shape` | bd5b1d1 |
| IR drop | lane 1%, top 2% | lane 0.54%, top 1.97% | `signoff run` | bd5b1d1 |
| drc | no marker in the judged rules | lane pass (the deck's 258 rules on the 90 of 450 windows that the command samples, 2,554 s), top pass (the deck's 258 rules on the 808 of 4,040 windows that the command samples, 6,442 s) | `signoff run` | bd5b1d1 |
| sustained rate, eight lanes | `bench_points_per_kcycle` >= 500 | 500 | bench `workload` | bd5b1d1 |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | lane 100% / 100%, top 99.6% / 99.5%; mutants lane 28/30 and 19/20, top 29/30 and 20/20 (survivors in the verification plan) | `signoff run` | bd5b1d1 |
| scan shift | every chain | lane 4 of 4, top 8 of 8 (final netlists) | `make scan-shift-lane`, `scan-shift-top` | bd5b1d1 |
| routing markers | none | lane 0, top 0 (detailed route and the routed ECO) | flow | bd5b1d1 |
| idle power ratio | 15% | 1.05% (standard cells 1.67 mW idle; SRAM 238.4 mW busy, estimate) | `make power-ratio` | bd5b1d1 |
| power on the workload | | lane 51.9 mW, block 442.2 mW (estimate: SRAM views) | `signoff run` | bd5b1d1 |

## Release 1.4 and status

Release 1.4 is commit bd5b1d1. `make signoff` ran in a clean clone, beside the lock, in a build folder that held the lane and the top's stages up to global route from the same flow inputs (content stamps equal; run record Sign-off run at aaf64b3), so it rebuilt the top's detailed route and finish stage and ran every sign-off step and own check. Chip integration takes the GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of both levels from `make views`, which that run built and read back, together with the integration notes and the lane budgets. The release history lists every release and its changes.

Changed since release 1.3 (commit 19a4381):

- `lane_result` takes the point's index, outside flag and depth with the first group at every `CHANNELS_PER_CYCLE` from 4 to 8 (specification, RTL freeze). At the built value of 4 the added block is not elaborated: the synthesised lane netlist is byte for byte release 1.3's, and the lane's rtl check proved the routed netlist against the new RTL (every output and 6,881 of 6,885 registers' next states; the other 4 matched in 64 random runs of 20,000 cycles).
- CI runs the bench at every `CHANNELS_PER_CYCLE` from 4 to 8, and `make channels-bench-fails` shows it failing all twelve runs at 8 on the result unit before the change.
- `check-cells` counts the routed hold ECO's delay cells (`eco_hold_<N>`) with hold repair's (`hold<N>`).
- Interface and specification completed at eleven places; the sign-off configurations' time-outs doubled.

Closed:

- Specification, interface, integration notes, lane budgets (per-port tables measured by `scripts/lane_budgets.py` on the release build, line for line those of release 1.3), design review and verification plan. Twelve bench runs pass at every `CHANNELS_PER_CYCLE` from 4 to 8, among them `reset_sweep`, and `workload` gives 500 points per 1,000 cycles.
- Sign-off of both levels with the lock compared, with drc, LVS, equivalence, the RTL against the routed netlists, the gate-level bench, clocks, slack, grid and IR drop among the checks.
- Flat timing in func and shift: setup and hold met at every corner, lane skew within 100 ps and insertion within 595 ps at every corner. `check-shape`: the trunk and H-tree at 99.3% on M6 and M7. `check-cells`: hold cells of hold repair and of the routed ECO under 10% at each level.
- Hand-off views read back by `make check-views`, the pictures of both levels, and the pin map (`scripts/pin_map.py` on this run's final DEF writes the integration notes' table unchanged). The own checks gave `14 passed, 0 failed` in `make signoff`, with scan shift (top 8 of 8 chains, lane 4 of 4), four-state simulation, `check-cells`, `check-shape`, `flat-timing` (func and shift) and the idle power ratio (1.05%) among the passes.
- `make test` gave 11 passed, 0 failed on a clean clone of bd5b1d1 with an empty HOME (CI dry run beside the release run, on six cores, 40 minutes).

Open (none of these is a miss of a check; `signoff/pending` holds no row):

- No row is left in `signoff/pending`: every check of both levels' sign-off and every own check passed in the release 1.4 run.
- The lane's worst hold at FF is +0.6 ps (the input `cfg_in_data[36]`, whose hold budget is 0), and flat hold at SS is +3.3 ps (`res_data` of `u_lane4` into the merge's capture registers, which the routed ECO holds to 15 ps with the lanes' views). Both are thin.
- The gated-branch balance at the tree step gives six branches a delay stage, which leaves them about 5 ps after the ungated mean; they hold the latest clock pin (586.0 ps) and the tightest flat hold paths. The top's port skew at SS (40.8 ps against 47) has not been traced to its paths.
- The lane's functional SDC still times setup into its own scan inputs, as the top's did before release 1.3. The routed ECO clears the dont_touch flags of the tree's cells in the finish stage, not at global route where the repair sets them.
- Layout and sign-off are of `CHANNELS_PER_CYCLE` 4 only; at 5 to 8 CI runs the bench on the RTL, and no layout exists.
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
