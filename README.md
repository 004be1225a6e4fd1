# Volcano-PPU

Volcano-PPU is the lidar-to-camera point painting subsystem of an automotive sensor-fusion chip. It routes each lidar point by azimuth to the lanes of the one or two cameras that see it, projects it through the camera's 3x4 matrix, sorts points by image tile, and returns the bilinear-interpolated INT8 feature vector (32 channels) at the point's pixel. It is built in ASAP7 at 1.06 GHz (943 ps) as one top level, `volcano_ppu`, and one hardened lane, `ppu_lane`, placed eight times.

![Top floorplan: eight lanes about the spine, cell density in the spine](runs/volcano_ppu_floorplan.png)

**Release 1.0 is commit c5dc179.** Its `make signoff` ran once from a clean clone with an empty `build/` (06:06 to 09:22 UTC on 2026-12-26, run record: Release 1.0 sign-off run). The hardened lane `ppu_lane` is **signed off: SIGNOFF PASS**, 28 checks, drc and LVS among them. The block `volcano_ppu` is **not signed off**: 25 checks pass, drc, LVS, equivalence, the gate-level bench, IR drop and the lane's level among them; slack is open on 13 hold endpoints at FF (-5.4 ps) and electrical on 2 slew pins at SS (347.2 ps against 320), and the run's verdict is FAIL because two rows were out of date: the port-skew row, whose miss is gone (the row is removed since), and the recorded setup figure, which improved from -35.0 to +1.2 ps (recorded since). With those entries renewed, `signoff run --only slack,clocks,electrical,record --record` on the release's top reads slack and electrical OPEN and clocks PASS, and writes the new figures to runs/signoff.csv. Flat timing and two of the project's own checks fail (below).

## Targets and measured results

Every figure in this table comes from the release run at commit c5dc179 (`make signoff`, run record: Release 1.0 sign-off run): the levels' `signoff run`, the project's own checks and flat timing, which reads both levels' final netlists with their extracted SPEF (`make flat-timing`).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane `signoff run` | c5dc179 |
| lane setup and hold, every mode and corner | not negative | setup +12.2 ps (func SS), hold +4.8 ps (FF), after the threshold-flavour ECO (hold -6.1 ps before it) | lane `signoff run` | c5dc179 |
| top setup and hold, lanes as views | not negative | setup +1.2 ps (func SS; outputs +15.9 ps); hold -5.4 ps at FF on 13 endpoints (bus stages between columns, one input), +4.2 ps at TT, +11.9 ps at SS; shift setup +3,830 ps | top `signoff run` | c5dc179 |
| flat timing, both levels | setup and hold not negative | setup +1.2 / +100.4 / +144.9 ps (SS / TT / FF); hold +13.3 / +8.9 / -5.8 ps | `make flat-timing` | c5dc179 |
| clock insertion, flat | 595 ps at every corner | 730.3 / 586.4 / 508.2 ps (fourth top 674 / 536 / 474) | `make flat-timing` | c5dc179 |
| skew across all lanes, flat | 100 ps | 135.3 / 116.3 / 109.7 ps (fourth top 84 / 71 / 72) | `make flat-timing` | c5dc179 |
| lane tree | 240 ps from the pin to the port registers at SS | 224.1 ps (SS), 178.6 (TT), 155.3 (FF) | lane views | c5dc179 |
| port skew (sign-off clocks check) | 47 ps | lane 22.5 ps, top 35.1 / 38.1 / 41.8 ps at SS / TT / FF | `signoff run` | c5dc179 |
| hold-buffer area | under 10% at each level | lane 3.8%, top 1.8% | `make check-cells` | c5dc179 |
| SLVT share | 28% at most | lane 10.7%, top 5.6%, whole block 10.3% | `make check-cells` | c5dc179 |
| slew | 320 ps (Liberty) | lane none over; top 2 pins at SS (347.2 ps), 1 at TT | `signoff run` | c5dc179 |
| lane outline | 52%, about 1.4:1, die at most 41,800 um2 | 52.2%, 1.40, 41,673 um2 | `make check-shape`, lane `signoff run` | c5dc179 |
| top outline | die at most 400,000 um2 | 1006.968 x 395.86 um, 398,619 um2 | top `signoff run` (goals) | c5dc179 |
| channels between lanes | 12 um at most | 10.03 um | `make check-shape` | c5dc179 |
| routing layers | lane M1 to M5, top to M7; trunk and H-tree on M6/M7 | lane M5, top M7; trunk and H-tree 60.9% on M6/M7 (80% asked) | `make check-shape` | c5dc179 |
| IR drop | lane 1%, top 2% | lane 0.60%, top 1.97% | `signoff run` | c5dc179 |
| drc | no marker in the judged rules | lane pass (90 of 450 windows, as the command samples them), top pass (3,248 s) | `signoff run` | c5dc179 |
| sustained rate, eight lanes | `bench_points_per_kcycle` >= 500 | 500 | bench `workload` | c5dc179 |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | lane 100% / 100%, top 99.6% / 99.5%; mutants lane 28/30 and 19/20, top 29/30 and 20/20 (survivors in the verification plan) | `signoff run` | c5dc179 |
| scan shift | every chain | lane 4 of 4, top 8 of 8 (final netlists) | `make scan-shift-lane`, `scan-shift-top` | c5dc179 |
| routing markers | none | lane 0, top 0 (detailed route) | flow | c5dc179 |
| idle power ratio | 15% | 1.06% (standard cells 1.68 mW idle, 157.6 mW busy; SRAM 238.4 mW busy, estimate) | `make power-ratio` | c5dc179 |
| power on the workload | | lane 51.8 mW, block 441.5 mW (estimate: SRAM views) | `signoff run` | c5dc179 |

Every SRAM-based timing and power figure rests on the fakeram views, which are typical only, and is an estimate.

## Release 1.0

Release 1.0 is commit **c5dc179**. What chip integration takes from it: the GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of `volcano_ppu` and of `ppu_lane` from `make views`, with the integration notes (doc/integration.rst) and the lane budgets (doc/budgets.rst). The lane is signed off; the block is not (13 hold endpoints at FF by up to 5.4 ps, 2 slew pins, and the flat clock targets above), and every SRAM figure is an estimate on typical-only views. The release run, its steps, figures and what failed are in its run record (Release 1.0 sign-off run). Later commits change records, documents, the pending rows and the recorded figures only, not the design or the flow.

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
- Each level's finish stage runs a metal-free ECO after the fill step (`flow/scripts/eco_vt.tcl`, settings in `mk/eco.mk`): on the level's own extraction it moves cells to a slower threshold flavour of the same layout to mend hold (both levels, 5 ps margin, 15 ps of setup kept) and, at the top, to a faster one for setup (10 ps margin) and slew, keeping 10 ps of hold. No cell is added or moved, so no wire changes (runs, Metal-free ECO by threshold flavour). `make lane-eco` and `make top-eco` run an older ECO stage with repair and incremental routing on a routed level (runs, ECO on the routed lane, trials); it is not part of `make`: on the routed lane of dbf830a it cleared every slew miss but left 1,066 router markers after one repair pass.

Hand-off views (`make views`): for each level in `build/<level>/views/`, the GDS, netlist, LEF, Liberty at SS, TT and FF (each written in a session of its own from an SDC without driving cells, with the port-register latency), SPEF for each corner (the platform has one extraction model, so the three are the same) and the SDC of each mode. `make check-views` reads each LEF back against its GDS and times one input and one output path of each Liberty against the routed netlist. Chip integration is described in the integration notes (doc/integration.rst).

## Status

Closed:

- Specification, interface, integration notes, lane budgets, design review (R1 to R12, S1, S2, and C1 to C9 on the clocking change) and verification plan; twelve bench runs pass, among them `reset_sweep`; `workload` gives 500 points per 1,000 cycles.
- Release 1.0 (commit c5dc179): `make signoff` from a clean clone with an empty `build/`, 196 minutes, 11 steps passed and 3 failed (check-shape, flat-timing, the top's sign-off), each listed in the run record with its figures.
- The lane is signed off (SIGNOFF PASS in the release run): die 241.542 x 172.53 um at 52.2%, 2.16 um between the tile-bank rows, packed `lane_sort` arrays, SLVT clock tree (224.1 ps from the pin to the port registers at SS), hold repaired to 5 ps at global route and again, after routing, by the threshold-flavour ECO of the finish stage (98 cells to a slower flavour; the 8 hold misses of -6.1 ps at FF are gone, +4.8 ps).
- Top: setup now met at every corner (+1.2 ps at SS, was -35.0 on `feat_in_data`), the output miss and port skew gone (35.1 ps at SS against 47), slew misses down from 51 pins to 2, all by the top's threshold-flavour ECO (321 cells). drc (3,248 s), LVS, equivalence, the rtl check, the gate-level bench (24 runs), IR drop (1.97%), the lane's level and goals pass.
- Hand-off views of both levels (`make views`), every LEF read back against its GDS and one input and one output path of each Liberty at SS, TT and FF against the routed netlist (`make check-views` passes in the release run); integration notes with the generated pin map; pictures of each level's floorplan and clock tree in runs/ (from the release run); the top's early sign-off run in CI.
- Own checks in the release run: scan shift top 8 of 8 chains and lane 4 of 4, four-state simulation, idle power ratio 1.06%, `check-cells` pass.
- `make test` passes on a clean clone with an empty HOME: 6 passed, 0 failed at the release commit c5dc179 (19 minutes) and at 4657a48 (15 minutes); the later commits change records, documents and the text of pending rows only.

Open (each with its row in `signoff/pending`, where rows without a colon are the project's own checks; the rows give the attempts made):

- Top hold: 13 endpoints at FF miss by up to 5.4 ps; of the five that the report names, four are stage registers of the point and fill buses between neighbouring columns and one is the input `pt_in_valid`. Every cell on those paths is already RVT, so the threshold-flavour ECO cannot mend them; added delay on the routed top needs a routed ECO that routes clean, which the project's routed ECO stage does not yet do (1,066 markers on the lane of dbf830a).
- Top slew: 2 pins over 320 ps at SS (347.2 ps), 1 at TT.
- Flat: insertion 730 ps at SS against 595 (TT and FF meet it) and lane skew 135 / 116 / 110 ps against 100 at every corner, both worse than the fourth top (674 ps, 84 ps): the tree step's column balancing put 3, 2, 1 and 1 delay stages on the column taps, balancing each column's mean over its top registers and its lanes' port registers, and so left the lanes of columns 0 and 1 50 to 69 ps later than those of columns 2 and 3 (the column taps read 415 / 396 / 345 / 348 ps at SS). A trial of the tree step with the column means taken from the lanes instead put no stage on any tap and the lanes within 8.2 ps (runs, Top clock tree); it is not in the flow and has not been routed. Hold -5.8 ps at FF (the sign-off hold miss, read flat).
- The trunk and H-tree nets run 60.9% on M6 and M7 against 80%; the flow routes them on M4 to M7 with every other clock net, and the global router has no layer range for one net.
- The SRAM clock chains of the lane did not settle at the tree step: two tile banks stand 35 and 43 ps after the registers' mean (runs, Lane sign-off).
- The lock check was not applicable in the release run, which ran in a clone with no lock beside it; in the working checkout the lane's run compared the lock and passed (2 of 2 items).
- RTL freeze at commit 993baea; two changes since, each with its reason in the specification (RTL freeze).
