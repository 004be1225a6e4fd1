# Volcano-PPU

Volcano-PPU is the lidar-to-camera point painting subsystem of an automotive sensor-fusion chip. It routes each lidar point by azimuth to the lanes of the one or two cameras that see it, projects it through the camera's 3x4 matrix, sorts points by image tile, and returns the bilinear-interpolated INT8 feature vector (32 channels) at the point's pixel. It is built in ASAP7 at 1.06 GHz (943 ps) as one top level, `volcano_ppu`, and one hardened lane, `ppu_lane`, placed eight times.

![Top floorplan: eight lanes about the spine, cell density in the spine](runs/volcano_ppu_floorplan.png)

**The latest sign-off run is that of commit a07fabb** (`make signoff` in a clean clone, 12:44 to 14:55 UTC on 2026-12-26; run record: Sign-off run at a07fabb). Its lane stages were built in the same folder from empty at commit c76cf31, whose lane inputs are the same, and before the top's sign-off step the clone moved to b4137c4, which changes only recorded figures, pending rows and a record. The hardened lane `ppu_lane` is **signed off: SIGNOFF PASS**, 28 checks, drc and LVS among them, byte for byte the lane of release 1.0. The block `volcano_ppu` is **not signed off**: 27 checks pass, drc, LVS, equivalence, the gate-level bench, clocks (port skew), IR drop, the lane's level and goals among them; slack is open on 7 hold endpoints at FF (-9.5 ps), and the run's verdict is FAIL because the pending row for slew no longer matched a miss (no pin is over its limit now). With that row removed, both levels' `signoff run` again at commit 3ef643a read **lane SIGNOFF PASS** and **top SIGNOFF OPEN** (open: slack), the lock compared (section Sign-off run at a07fabb). Flat timing and two of the project's own checks fail (below).

## Targets and measured results

Every figure in this table comes from the sign-off run at commit a07fabb (`make signoff`, run record: Sign-off run at a07fabb): the levels' `signoff run`, the project's own checks and flat timing, which reads both levels' final netlists with their extracted SPEF (`make flat-timing`). Release 1.0 (commit c5dc179) figures stand in brackets where they differ.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane `signoff run` | a07fabb |
| lane setup and hold, every mode and corner | not negative | setup +12.2 ps (func SS), hold +4.8 ps (FF) | lane `signoff run` | a07fabb |
| top setup and hold, lanes as views | not negative | setup +16.4 ps (func SS, the output `treq_tile_y[2]`; inside the spine +23.2) [+1.2]; hold -9.5 ps at FF on 7 endpoints (`u_clock.input_seen` to `u_config.state[1]`; two inputs, `pt_in_cfg` -5.8 and `feat_in_data[229]` -3.6) [-5.4 on 13], +4.8 ps at TT, +9.3 ps at SS; shift setup +3,904 ps | top `signoff run` | a07fabb |
| flat timing, both levels | setup and hold not negative | setup +12.2 / +110.3 / +160.9 ps (SS / TT / FF); hold +13.0 / +8.9 / -9.5 ps [-5.8 at FF] | `make flat-timing` | a07fabb |
| clock insertion, flat | 595 ps at every corner | 672.5 / 543.3 / 475.3 ps [730.3 / 586.4 / 508.2]; the latest register at SS is one of the top's | `make flat-timing` | a07fabb |
| skew across all lanes, flat | 100 ps | 96.8 / 87.7 / 87.1 ps [135.3 / 116.3 / 109.7] | `make flat-timing` | a07fabb |
| lane tree | 240 ps from the pin to the port registers at SS | 224.1 ps (SS), 178.6 (TT), 155.3 (FF) | lane views | a07fabb |
| port skew (sign-off clocks check) | 47 ps | lane 22.5 / 19.2 / 17.4 ps, top 28.9 / 25.5 / 28.3 ps at SS / TT / FF [35.1 / 38.1 / 41.8] | `signoff run` | a07fabb |
| hold-buffer area | under 10% at each level | lane 3.8%, top 1.8% | `make check-cells` | a07fabb |
| SLVT share | 28% at most | lane 10.7%, top 5.6%, whole block 10.3% | `make check-cells` | a07fabb |
| slew | 320 ps (Liberty) | none over at either level [top 2 pins at SS, 347.2 ps] | `signoff run` | a07fabb |
| lane outline | 52%, about 1.4:1, die at most 41,800 um2 | 52.2%, 1.40, 41,673 um2 | `make check-shape`, lane `signoff run` | a07fabb |
| top outline | die at most 400,000 um2 | 1006.968 x 395.86 um, 398,618 um2 | top `signoff run` (goals) | a07fabb |
| channels between lanes | 12 um at most | 10.03 um | `make check-shape` | a07fabb |
| routing layers | lane M1 to M5, top to M7; trunk and H-tree on M6/M7 | lane M5, top M7; trunk and H-tree 61.8% on M6/M7 (80% asked in every net) [60.9%] | `make check-shape` | a07fabb |
| IR drop | lane 1%, top 2% | lane 0.60%, top 1.97% | `signoff run` | a07fabb |
| drc | no marker in the judged rules | lane pass (90 of 450 windows, as the command samples them), top pass (808 of 4,040 windows, 3,470 s) | `signoff run` | a07fabb |
| sustained rate, eight lanes | `bench_points_per_kcycle` >= 500 | 500 | bench `workload` | a07fabb |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | lane 100% / 100%, top 99.6% / 99.5%; mutants lane 28/30 and 19/20, top 29/30 and 20/20 (survivors in the verification plan) | `signoff run` | a07fabb |
| scan shift | every chain | lane 4 of 4, top 8 of 8 (final netlists) | `make scan-shift-lane`, `scan-shift-top` | a07fabb |
| routing markers | none | lane 0, top 0 (detailed route) | flow | a07fabb |
| idle power ratio | 15% | 1.06% (standard cells 1.67 mW idle, 157.6 mW busy; SRAM 238.4 mW busy, estimate) | `make power-ratio` | a07fabb |
| power on the workload | | lane 51.8 mW, block 441.5 mW (estimate: SRAM views) | `signoff run` | a07fabb |

Every SRAM-based timing and power figure rests on the fakeram views, which are typical only, and is an estimate.

## Sign-off run at a07fabb

The flow of commit a07fabb differs from release 1.0 in the top's clock-tree step alone: the four columns are brought to one target by their lanes' port registers instead of the top's registers, so no delay stage stands ahead of a column tap and the lanes are no longer delayed with them (specification, Clocking; run record: Top clock tree, section Column means from the lanes, routed). Against release 1.0 it met the lane skew (96.8 ps at SS, was 135.3), brought the insertion from 730.3 to 672.5 ps at SS, improved setup (+16.4 ps, was +1.2) and port skew, and cleared the top's slew misses; hold at FF is worse (-9.5 ps on 7 endpoints, was -5.4 on 13). A routed ECO that puts delay cells before the capturing pins (`flow/scripts/eco_hold.tcl`, `make top-eco-hold-trial`) mended the hold misses in its own timing but is not in the build: in three trials the router kept 113 to 128 markers after its first pass over the top, 110 of which it also reads on the unchanged routed top (run record: Routed hold ECO).

After the run the slew row was removed, the hold row and the recorded figures renewed from this run (`signoff run --only slack,clocks,electrical,record --record`: electrical and clocks PASS, slack OPEN), and both levels' `signoff run` ran again at commit 3ef643a in the working checkout, where the lock is compared, on the run's build (14:56 to 15:54; later commits change documents and the text of pending rows only): **lane SIGNOFF PASS**, 29 checks with the lock; **top SIGNOFF OPEN**, 29 checks pass with the lock and drc (3,421 s, 808 of 4,040 windows), open: slack (hold -9.5 ps at FF). These two verdicts are the project's latest sign-off.

## Release 1.0

Release 1.0 is commit **c5dc179** (run record: Release 1.0 sign-off run): lane SIGNOFF PASS; top SIGNOFF FAIL on two out-of-date entries, with 13 hold endpoints at FF (-5.4 ps) and 2 slew pins open. What chip integration takes from a release: the GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of `volcano_ppu` and of `ppu_lane` from `make views`, with the integration notes (doc/integration.rst, now with the figures of the sign-off run at a07fabb) and the lane budgets (doc/budgets.rst). Every SRAM figure is an estimate on typical-only views.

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
- Each level's finish stage runs a metal-free ECO after the fill step (`flow/scripts/eco_vt.tcl`, settings in `mk/eco.mk`): on the level's own extraction it moves cells to a slower threshold flavour of the same layout to mend hold (both levels, 5 ps margin, 15 ps of setup kept) and, at the top, to a faster one for setup (10 ps margin) and slew, keeping 10 ps of hold. No cell is added or moved, so no wire changes (runs, Metal-free ECO by threshold flavour). At the top the routed hold ECO follows (`flow/scripts/eco_hold.tcl`, since commit 89e9718): on the same extraction, read with the sign-off's functional SDC, it puts one delay cell (BUFx2 or HB1 to HB3, RVT) before each capturing pin under 3 ps of hold, keeping 15 ps of setup at the cell's input, legalises the new cells with every other cell locked, and routes only the nets they change, on eight threads; the clock tree's non-default rules are dropped for that routing and given back before the database is written, and the database is written only when the router ends with no marker (run record: Routed hold ECO). `make top-eco-hold-trial` runs it on a copy of a finished top. `make lane-eco` and `make top-eco` run an older ECO stage with repair and incremental routing on a routed level (runs, ECO on the routed lane, trials); it is not part of `make` either: on the routed lane of dbf830a it cleared every slew miss but left 1,066 router markers after one repair pass.

Hand-off views (`make views`): for each level in `build/<level>/views/`, the GDS, netlist, LEF, Liberty at SS, TT and FF (each written in a session of its own from an SDC without driving cells, with the port-register latency), SPEF for each corner (the platform has one extraction model, so the three are the same) and the SDC of each mode. `make check-views` reads each LEF back against its GDS and times one input and one output path of each Liberty against the routed netlist. Chip integration is described in the integration notes (doc/integration.rst).

## Status

Closed:

- Specification, interface, integration notes, lane budgets, design review (R1 to R12, S1, S2, and C1 to C9 on the clocking change) and verification plan; twelve bench runs pass, among them `reset_sweep`; `workload` gives 500 points per 1,000 cycles.
- The lane is signed off (SIGNOFF PASS in release 1.0 and in the sign-off run at a07fabb): die 241.542 x 172.53 um at 52.2%, SLVT clock tree (224.1 ps from the pin to the port registers at SS), hold repaired to 5 ps at global route and again, after routing, by the threshold-flavour ECO of the finish stage.
- Sign-off run at a07fabb (`make signoff` in a clean clone; run record: Sign-off run at a07fabb): 11 steps passed and 3 failed (check-shape, flat-timing, the top's sign-off), each listed with its figures.
- Top: setup met at every corner (+16.4 ps at SS), port skew (28.9 ps at SS against 47), no slew or capacitance miss, drc (3,470 s), LVS, equivalence, the rtl check, the gate-level bench (24 runs), IR drop (1.97%), the lane's level and goals pass; hold-buffer area 1.8%.
- Flat lane skew meets its 100 ps at every corner (96.8 / 87.7 / 87.1 ps), and flat insertion meets 595 ps at TT and FF, since the tree step balances the columns by their lanes (commit b63bd13).
- Hand-off views of both levels (`make views`) read back by `make check-views`; integration notes with the generated pin map; pictures of each level's floorplan and clock tree in runs/ (from the sign-off run at a07fabb); the top's early sign-off run in CI.
- Own checks in that run: scan shift top 8 of 8 chains and lane 4 of 4, four-state simulation, idle power ratio 1.06%, `check-cells` pass.
- `make test` on a clean clone with an empty HOME: 6 passed, 0 failed at commit a1c014e (20 minutes, five cores), and at release 1.0 (c5dc179); the later commits change records and documents only.

Open (each with its row in `signoff/pending`, where rows without a colon are the project's own checks; the rows give the attempts made):

- Top hold: 7 endpoints at FF miss by up to 9.5 ps (worst `u_clock.input_seen` to `u_config.state[1]`); why these paths lost hold against release 1.0 was not traced. The threshold-flavour ECO finds no further move for them, and the routed ECO with delay cells does not route clean yet (run record: Routed hold ECO).
- Flat: insertion 672.5 ps at SS against 595 (TT and FF meet it); the latest register is one of the top's own, and the lanes' registers end at 648.9 ps. Hold -9.5 ps at FF (the sign-off hold miss, read flat).
- The trunk and H-tree nets run 61.8% on M6 and M7 against 80% in every net; the flow routes every clock net on M4 to M7, and the global router takes no layer range for one net.
- The SRAM clock chains of the lane did not settle at the tree step: two tile banks stand 35 and 43 ps after the registers' mean (runs, Lane sign-off).
- The lock check was not applicable in the clean clones of release 1.0 and of the sign-off run at a07fabb, which have no lock beside them; it passed in the working checkout's runs at commit 3ef643a.
- RTL freeze at commit 993baea; two changes since, each with its reason in the specification (RTL freeze).
