# Volcano-PPU

Volcano-PPU is the lidar-to-camera point painting subsystem of an automotive sensor-fusion chip. It routes each lidar point by azimuth to the lanes of the one or two cameras that see it, projects it through the camera's 3x4 matrix, sorts points by image tile, and returns the bilinear-interpolated INT8 feature vector (32 channels) at the point's pixel. It is built in ASAP7 at 1.06 GHz (943 ps) as one top level, `volcano_ppu`, and one hardened lane, `ppu_lane`, placed eight times.

![Top floorplan: eight lanes about the spine, cell density in the spine](runs/volcano_ppu_floorplan.png)

**Release 1.2 (commit abd3af2) is signed off at both levels.** In its `make signoff` from an empty build folder, `ppu_lane` gave SIGNOFF PASS with 29 checks and `volcano_ppu` with 30. Two of the project's own checks fail in that release: flat clock insertion at SS (599.5 ps against 595, 4.5 ps over) and the clock tree's share of M6 and M7 (44.3% against 80%). Every other target below is met.

## Targets and measured results

Every figure in this table comes from the release 1.2 sign-off run (commit abd3af2, run record Release 1.2 sign-off run). Flat timing reads both levels' final netlists with their extracted SPEF. Every SRAM-based timing and power figure rests on the fakeram views, which are typical only, and is an estimate.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock compared) | lane `signoff run` | abd3af2 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (lock compared) | top `signoff run` | abd3af2 |
| lane setup and hold, every mode and corner | not negative | setup +14.3 ps (func SS), hold +0.6 ps (FF, the input `cfg_in_data[36]`, whose hold budget is 0) | lane `signoff run` | abd3af2 |
| top setup and hold, lanes as views | not negative | setup +8.9 ps (func SS, the output `treq_tile_y[1]`); hold +3.7 ps at FF (the input `feat_in_data[457]`), +9.6 ps at TT, +17.0 ps at SS; shift setup +3,928 ps | top `signoff run` | abd3af2 |
| flat timing, both levels | setup and hold not negative | setup +7.8 / +116.2 / +154.6 ps (SS / TT / FF); hold +13.4 / +7.2 / +3.3 ps | `make flat-timing` | abd3af2 |
| clock insertion, flat | 595 ps at every corner | **599.5** / 483.2 / 425.7 ps; the latest clock pins at SS are 53 top registers of column 0 behind one repair buffer of its register tree, the lanes' latest is 578.2 ps | `make flat-timing` | abd3af2 |
| skew across all lanes, flat | 100 ps | 78.1 / 75.3 / 76.0 ps | `make flat-timing` | abd3af2 |
| lane tree | 240 ps from the pin to the port registers at SS | 208.9 ps (SS), 168.8 (TT), 148.6 (FF) | lane views | abd3af2 |
| port skew (sign-off clocks check) | 47 ps | lane 19.0 / 21.0 / 23.7 ps, top 25.5 / 20.0 / 26.8 ps at SS / TT / FF | `signoff run` | abd3af2 |
| hold-buffer area | under 10% at each level | lane 4.2%, top 2.4% | `make check-cells` | abd3af2 |
| SLVT share | 28% at most | lane 10.6%, top 5.5%, whole block 10.2% | `make check-cells` | abd3af2 |
| slew | 320 ps (Liberty) | none over at either level (top's worst 319.9 ps at SS) | `signoff run` | abd3af2 |
| lane outline | 52%, about 1.4:1, die at most 41,800 um2 | 52.2%, 1.40, 41,673 um2 | `make check-shape`, lane `signoff run` | abd3af2 |
| top outline | die at most 400,000 um2 | 1006.968 x 395.86 um, 398,618 um2 | top `signoff run` (goals) | abd3af2 |
| channels between lanes | 12 um at most | 10.03 um | `make check-shape` | abd3af2 |
| routing layers | lane M1 to M5, top to M7; trunk and H-tree on M6/M7 | lane M5, top M7; trunk and H-tree **44.3%** on M6/M7 by the path-traced measure (80% asked in every net) | `make check-shape` | abd3af2 |
| IR drop | lane 1%, top 2% | lane 0.54%, top 1.97% | `signoff run` | abd3af2 |
| drc | no marker in the judged rules | lane pass (the deck's 258 rules, 1,044 s), top pass (the deck's 258 rules, 2,925 s) | `signoff run` | abd3af2 |
| sustained rate, eight lanes | `bench_points_per_kcycle` >= 500 | 500 | bench `workload` | abd3af2 |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | lane 100% / 100%, top 99.6% / 99.5%; mutants lane 28/30 and 19/20, top 29/30 and 20/20 (survivors in the verification plan) | `signoff run` | abd3af2 |
| scan shift | every chain | lane 4 of 4, top 8 of 8 (final netlists) | `make scan-shift-lane`, `scan-shift-top` | abd3af2 |
| routing markers | none | lane 0, top 0 (detailed route and the routed ECO) | flow | abd3af2 |
| idle power ratio | 15% | 1.05% (standard cells 1.66 mW idle; SRAM 238.4 mW busy, estimate) | `make power-ratio` | abd3af2 |
| power on the workload | | lane 51.9 mW, block 442.2 mW (estimate: SRAM views) | `signoff run` | abd3af2 |

## Release 1.2 and status

Release 1.2 is commit abd3af2. `make signoff` ran in a clean clone with an empty build folder and the lock beside it, first at commit 83fffc6 from 17:27 UTC on 2026-12-27, whose top sign-off failed on one output path (-2.67 ps) and five slew pins, and then, after the fix of commit abd3af2 to the top's finish stage, again in the same folder from 20:19 to 21:34, when every stamp up to the top's detailed routing was found unchanged and only the top's finish stage and the sign-off steps ran. Chip integration takes the GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of both levels from `make views`, which that run built and read back, together with the integration notes and the lane budgets. Figures below are from the release run unless another run is named; the run record lists every step.

Changed since release 1.1 (commits 000083e to abd3af2; release history):

- Lane clock tree: the tree builder's delay buffers come out where their branch lies late, the H-tree levels are BUFx16f, and the SRAM chains are balanced inside the clock-net repair's rounds. The port registers now take 208.9 ps from the lane pin at SS (224.1 in release 1.1), and the lanes' latest register in flat timing 578.2 ps (649.4).
- Top clock tree: far sinks' buffers hang at their leaf level, a gated branch gets a delay stage only beyond 12 ps, and the H-tree's nets and the free branch's copies carry the tree builder's double-spacing rule for detailed routing. Routed, the root gate to the lane pins takes 191.1 to 202.3 ps at SS (219.6 to 249.3).
- The routed hold ECO reads a copy of the extraction with its cells' wires connected (no STA-1651 warning), and it now also mends setup by flavour and slew by driver size on sign-off's SDC (one buffer to LVT, five drivers to BUFx4f in this release).
- The top's floorplan depends on the lane LEF's content and its tree step on the lane's Liberty and latency.
- Flat insertion at SS went from 672.4 to 599.5 ps, lane skew from 97.3 to 78.1 ps.

Closed:

- Specification, interface, integration notes, lane budgets, design review and verification plan. Twelve bench runs pass, among them `reset_sweep`, and `workload` gives 500 points per 1,000 cycles.
- Sign-off of both levels with the lock compared, with drc, LVS, equivalence, the gate-level bench, clocks, slack and IR drop among the checks. Top: setup +8.9 ps at SS and hold +3.7 ps at FF, port skew 26.8 ps at the worst corner against 47, no slew or capacitance miss, hold-buffer area 2.4%.
- Flat: setup and hold met at every corner, lane skew within 100 ps at every corner, insertion within 595 ps at TT and FF.
- Hand-off views read back by `make check-views`, the pin map and the pictures of both levels. The own checks gave `12 passed, 2 failed`, with scan shift (top 8 of 8 chains, lane 4 of 4), four-state simulation, `check-cells` and the idle power ratio (1.05%) among the passes.
- `make test` gave 6 passed, 0 failed on clean clones of abd3af2 (CI dry run beside the release run) and af93240 with an empty HOME; the commits after abd3af2 change records, documents and the trial patch only.

Open (each with its row and attempts in `signoff/pending`, where rows without a colon are the project's own checks):

- Flat insertion at SS: 599.5 ps against 595. The 53 latest clock pins are top registers of column 0, all behind one repair buffer (`wire28913`, there from the tree step on) on a 196 um net of that column's register tree; the lanes' latest clock pin is 578.2 ps. In a what-if on the release netlist (same SPEF), two of column 0's four LVT delay buffers at SLVT brought the insertion to 590.5 ps, with setup at SS +0.03 ps on a scan hop that flat timing times in func; that change is not in the flow. The build after release 1.1, on the floorplan of release 1.1's lane LEF, read 591.2 ps.
- The trunk and H-tree run 44.3% on M6 and M7 against 80% in every net, and `make check-shape` fails on this alone; global route chooses the tree's layers and put the trunk and the column taps on M5 and the west repeater's net on M4. A trial on the release's placement routes the tree first on M6 and M7 with double spacing among its own nets and one-track strips beside its wires for the detailed routing (`flow/trials/top_tree_first_strips.patch`, run record Top clock tree routed first, section Tree routed first with one-track strips): its second start met both clock targets, tree layers 99.3% (`check-shape` PASS) and flat insertion 592.0 / 474.7 / 419.6 ps (`flat-timing` PASS in func, setup +2.2 ps at SS, lane skew 74.7 ps). It is not in the flow and was not signed off: `signoff run --only slack,clocks,electrical` on it passed slack (+4.0 ps at SS) and clocks and failed electrical on one pin (323.3 ps of slew against 320), which the routed ECO's slew step of abd3af2, absent from that build's flow, is for; its shift mode was not timed flat and the other checks were not run. It is the candidate for the next release.
- The lane's worst hold at FF is +0.6 ps (an input with a hold budget of 0).
- The RTL was frozen at commit 993baea and has changed twice since, each time with its reason in the specification (section RTL freeze).

## Building and testing

The build needs the tools of the machine image: Yosys 0.69 (with `read_slang`), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout and the ASAP7 platform of the flow. Sign-off is the installed `signoff` command, which the project needs and does not copy, and only SIGNOFF PASS counts as signed off. `build/` may be a link to a cache folder, and a fresh checkout creates it as a plain folder. Every stage is redone when the content of its inputs changes, and each level reads `config.mk` up to placement, `backend.mk` for the clock tree and (the lane) `route.mk` for routing.

- `make test` runs what CI runs (`.ci/run` calls it): `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane through placement with its floorplan and constraint checks, `signoff run --early` on the placed lane, and the top's early run on its synthesised netlist, which is synthesised against views written from the placed lane (their timing is not the routed lane's). It ends with a line `N passed, N failed`. The top's flow needs the routed lane's views, so it is left out of CI.
- `make` (`make all`) builds both levels to GDS with their hand-off views. `make signoff` (`scripts/signoff.sh`) builds the lane to GDS and its views, then runs the lane's `signoff run` beside the top's build, then the top's `signoff run` beside the project's own checks, the views and the pictures, and ends with `N passed, N failed`. The flow runs on eight threads (`NUM_CORES`), the lane's run on six and the top's on ten. One top sign-off run needs 8.5 to 11 GB, and two at once with the own checks exceeded this machine's 47 GB once.
- `make lane-final`, `make lane-abstract`, `make top-final` build the levels, and `make fourstate`, `scan-shift-lane`, `scan-shift-top`, `check-cells`, `check-shape`, `flat-timing`, `power-ratio` and `check-views` run the own checks, each with a `-fails` target that feeds it a bad input. `make pictures` draws each level's floorplan with cell density and its clock tree, and `make pin-map` writes the pin table of the integration notes from the top's DEF. Reports, each with a failing input, are `make top-clock-report`, `make spine-tracks`, `make eco-clock-spacing` and `make stage-plan` (the H-tree's stage delay from the Liberty and the layer RC). `make lane-tree-trial`, `make lane-clock-summary`, `make top-tree-trial`, `make top-tree-trial-grt` and `make top-clock-summary` run and measure trials of the tree step on copies of a level's placement under `build/`, and they are reports, not checks.
- `make views` writes each level's hand-off views to `build/<level>/views/`. They are the GDS, the netlist, the LEF, Liberty at SS, TT and FF (each written in a session of its own from an SDC without driving cells, with the port-register latency), SPEF for each corner (the platform has one extraction model, so the three are the same) and the SDC of each mode. `make check-views` reads each LEF back against its GDS and times one input and one output path of each Liberty against the routed netlist.
- Each level's finish stage runs the metal-free ECO by threshold flavour after the fill step (`flow/scripts/eco_vt.tcl`, settings in `mk/eco.mk`), and the top's then runs the routed ECO (`flow/scripts/eco_hold.tcl`, run records Metal-free ECO by threshold flavour and Routed hold ECO) on sign-off's functional SDC: cells of paths under 5 ps of setup to a faster flavour, drivers of pins over the slew limit to the next larger buffer, and delay cells before capturing pins under 3 ps of hold, with the changed nets routed again. `make top-eco-hold-trial` runs the latter on a copy of a finished top. `make lane-eco` and `make top-eco` run an older ECO stage with repair and incremental routing that is not part of `make`, because on the routed lane of dbf830a it left 1,066 router markers after one repair pass (run record ECO on the routed lane, trials).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `sim/` | SystemVerilog, one module per file (`ppu_pkg` holds the sizes), and the behavioural models of the two SRAM macros and the clock gate cell |
| `tb/`, `model/`, `tests/cases/` | the self-checking top-level bench, the four-state bench and the power-window helpers, the bit-exact reference model and the case generator, and the generated cases |
| `constraints/`, `flow/` | SDC by level and mode (`func`, `shift`) with the flow's SDC, the OpenROAD-flow-scripts configuration by level and stage with the project's Tcl hooks, and patches of trials outside the flow (`flow/trials/`) |
| `mk/`, `scripts/`, `signoff/` | make targets and scripts of the project's own checks, the CI and sign-off scripts, and the sign-off configuration with the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, lane budgets, design review, verification plan |
| `runs/` | run table, release history (`runs/history.rst`), run records, layout pictures and the recorded sign-off figures |
