# Volcano-PPU

Volcano-PPU is the lidar-to-camera point painting subsystem of an automotive sensor-fusion chip. It routes each lidar point by azimuth to the lanes of the one or two cameras that see it, projects it through the camera's 3x4 matrix, sorts points by image tile, and returns the bilinear-interpolated INT8 feature vector (32 channels) at the point's pixel. It is built in ASAP7 at 1.06 GHz (943 ps) as one top level, `volcano_ppu`, and one hardened lane, `ppu_lane`, placed eight times.

![Top floorplan: eight lanes about the spine, cell density in the spine](runs/volcano_ppu_floorplan.png)

The design is **not signed off**. The fourth routed lane (flow of commit d5e44b6) had a full `signoff run`: SIGNOFF OPEN, 27 checks pass, and only slack is open (8 internal hold paths at FF, -6.1 ps). The fourth routed top (flow of commit 1cbcaa1, on that lane) had every sign-off check but drc in one run: 24 pass, and slack, clocks and electrical are open with their rows in `signoff/pending`. Its drc run was stopped after 49 of 808 windows, so drc is not judged on it (the third routed top passed drc). Release 1.0 has not been made: `make signoff` has not run from a clean clone on this flow.

## Targets and measured results

The lane's figures come from its sign-off run (runs/lane_signoff.rst), the top's from its sign-off run and the project's own checks on the fourth routed top with that lane (runs/top_signoff.rst, runs/top_clock_tree.rst). Flat timing reads both levels' netlists with their extracted SPEF (`make flat-timing`).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| lane setup and hold, every mode and corner | not negative | setup +12.2 ps (func SS); hold -6.1 ps at FF on 8 endpoints (capture registers into the interpolator) | lane `signoff run` | d5e44b6 |
| top setup and hold, lanes as views | not negative | func SS setup -35.0 ps on 7 `feat_in_data` inputs into the fill bus, -0.2 ps on one output (`treq_tile_x[2]`); hold -7.6 ps at FF on 16 `feat_in_data` inputs; TT hold met; shift setup met | top `signoff run` | 1cbcaa1 |
| flat timing, both levels | setup and hold not negative | func setup -41.9 / +94.4 / +162.8 ps (SS / TT / FF); hold -6.3 / -3.9 / -4.0 ps | `make flat-timing` | 1cbcaa1 |
| clock insertion, flat | 595 ps at every corner | 674.4 / 536.5 / 474.4 ps (third top 880 / 705 / 611) | `make flat-timing` | 1cbcaa1 |
| skew across all lanes, flat | 100 ps | 84.2 / 70.9 / 71.9 ps (third top 141 / 138 / 135) | `make flat-timing` | 1cbcaa1 |
| lane tree | 240 ps from the pin to the port registers at SS | 224.1 ps (SS), 178.6 (TT), 155.3 (FF); register spread 61.3 ps | lane views, lane `signoff run` | d5e44b6 |
| trunk and root gate | 130 ps at SS | 115 ps from the pin to the gate's output (tree step, placement parasitics); the first buffer 6.9 um from the pin | runs/top_clock_tree.rst, `make check-shape` | 1cbcaa1 |
| port skew (sign-off clocks check) | 47 ps | lane met; top 49.4 ps at SS on 2 of 965 port registers (`u_fill_bus.beat_valid`) | `signoff run` | d5e44b6, 1cbcaa1 |
| hold-buffer area | under 10% at each level | lane 3.8%, top 2.1% (third top 12.1%) | `make check-cells` | d5e44b6, 1cbcaa1 |
| SLVT share | 28% at most | lane 10.7%, top 5.4%, whole block 10.2% | `make check-cells` | 1cbcaa1 |
| slew | 320 ps (Liberty) | lane none over; top 51 pins at SS (worst 420.7 ps) | `signoff run` | d5e44b6, 1cbcaa1 |
| lane outline | 52%, about 1.4:1, die at most 41,800 um2 | 52.2%, 1.40, 41,673 um2 | `make check-shape`, lane `signoff run` | d5e44b6 |
| top outline | die at most 400,000 um2 | 1006.968 x 395.86 um, 398,619 um2 | floorplan | 1cbcaa1 |
| channels between lanes | 12 um at most | 10.03 um | `make check-shape` | 1cbcaa1 |
| routing layers | lane M1 to M5, top to M7; trunk and H-tree on M6/M7 | lane M5, top M7; trunk and H-tree 42.4% on M6/M7 (80% asked) | `make check-shape` | 1cbcaa1 |
| IR drop | lane 1%, top 2% | lane 0.60%, top 1.97% | `signoff run` | d5e44b6, 1cbcaa1 |
| sustained rate, eight lanes | `bench_points_per_kcycle` >= 500 | 500 | bench `workload` | 4fdcfb0 |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | lane 100% / 100%, top 99.6% / 99.5%; mutants top 29/30 and 20/20 (the same in the top's sign-off run), lane 28/30 and 19/20 | `signoff run` | 4fdcfb0, 1cbcaa1 |
| scan shift | every chain | lane 4 of 4 (final netlist) | `make scan-shift-lane` | d5e44b6 |
| routing markers | none | lane 0, top 0 (detailed route) | flow | d5e44b6, 1cbcaa1 |
| idle power ratio | 15% | 1.06% on the final netlists with their SPEF (standard cells 1.67 mW idle, 157.8 mW busy; SRAM 238.4 mW busy, estimate) | `make power-ratio` | 1cbcaa1 |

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
- `make lane-eco` and `make top-eco` run the ECO stage on a routed level (runs/eco_trials.rst). It is not part of `make` or `make signoff`: on the routed lane of dbf830a it cleared every slew miss but left 1,066 router markers after one repair pass.

Hand-off views (`make views`): for each level in `build/<level>/views/`, the GDS, netlist, LEF, Liberty at SS, TT and FF (each written in a session of its own from an SDC without driving cells, with the port-register latency), SPEF for each corner (the platform has one extraction model, so the three are the same) and the SDC of each mode. `make check-views` reads each LEF back against its GDS and times one input and one output path of each Liberty against the routed netlist. Chip integration is described in the integration notes (doc/integration.rst).

## Status

Closed:

- Specification, interface, integration notes, lane budgets, design review (R1 to R12, S1, S2, and C1 to C9 on the clocking change) and verification plan; twelve bench runs pass, among them `reset_sweep` (resets of minimum length at random cycles of random traffic from a random power-up state, and in every cycle of a wake-up and of the gate closing); `workload` gives 500 points per 1,000 cycles.
- Mutants and coverage meet their bars at both levels, and coverage is part of CI.
- Lane (fourth routed, flow of d5e44b6): die 241.542 x 172.53 um at 52.2% for the planned 52%, 2.16 um between the tile-bank rows (the M4 spacing markers are gone), `lane_sort`'s arrays packed (the rtl check passes), SLVT clock tree (224.1 ps from the pin to the port registers at SS, was 266.5), hold margin 5 ps, design repair 20% inside the slew and capacitance limits (no slew miss after routing). Full `signoff run`: SIGNOFF OPEN, 27 passed, including drc, LVS, equivalence, the rtl check, the gate-level bench, clocks and IR drop (0.60%).
- Top (fourth routed, flow of 1cbcaa1): die 1006.968 x 395.86 um (398,619 um2, within the 400,000 um2 goal); the trunk's first buffer in rows at the head of the middle channel, 6.9 um from the `clk` pin; an H-tree with a repeater on each 250 um branch and one leaf buffer for each lane; SLVT tree cells; hold margin 5 ps. Detailed routing with no marker. Sign-off, every check but drc in one run: 24 pass, among them LVS, equivalence, the rtl check, the gate-level bench (24 runs), routing, IR drop (1.97%) and goals; drc not judged (its run stopped after 49 of 808 windows).
- Flat, against the third routed top: insertion 674 / 536 / 474 ps at SS / TT / FF (was 880 / 705 / 611), so TT and FF meet the 595 ps limit; skew across all lanes 84 / 71 / 72 ps, within 100 ps at every corner (was 141 / 138 / 135); hold buffers 2.1% of the top's cell area (was 12.1%) and 3.8% of the lane's.
- Hand-off views of both levels (`make views`): every LEF read back against its GDS and one input and one output path of each Liberty at SS, TT and FF against the routed netlist (`make check-views`, all 8 items pass on the fourth pair); integration notes with the pin map generated from the top's DEF; pictures of each level's floorplan and clock tree in runs/; the top's early sign-off run in CI.
- Own checks on the fourth pair: scan shift top 8 of 8 chains (279 s) and lane 4 of 4; four-state simulation passes (1,924 cycles, synthesised netlists); idle power ratio 1.06%; `check-cells` and `check-shape` pass but for the tree's layers.
- `make test` passes on a clean clone with an empty HOME (6 passed, 0 failed, at commits 3e61a47 and dc780f7, about 20 minutes each; the later commits change docs and records only).

Open (each with its row in `signoff/pending`; rows without a colon are the project's own checks):

- Top timing: `feat_in_data` into the fill bus's input registers misses setup at SS on 7 endpoints (-35.0 ps) and hold at FF on 16 others (-7.6 ps); one output (`treq_tile_x[2]`) misses by 0.2 ps. The hold cells that global-route repair puts on those inputs cost 121 ps at SS, and the 5% derates on about 550 ps of clock on each side take the rest. The ECO stage, which resizes those cells with extracted parasitics (setup -78.7 to -15.4 ps before routing on the third top), is not part of the build, since its routing left 1,066 markers on the lane.
- Top clocks: port skew 49.4 ps against 47 ps on 2 of 965 port registers at SS (`u_fill_bus.beat_valid`).
- Top electrical: 51 pins over the 320 ps slew limit at SS (worst 420.7 ps), after repair at global-route parasitics with a 20% margin.
- Lane: 8 internal hold paths at FF (-6.1 ps), repaired to 5 ps at global-route parasitics.
- Flat: setup -41.9 ps at SS (the `feat_in_data` miss; a scan hop into `u_input.skid_data[53]/SI` at -31.3 ps is timed by the script at the functional period, while sign-off times it against the shift clock), hold -6.3 / -3.9 / -4.0 ps (lane result registers into `u_merge` at SS and TT, the lane's own paths at FF), insertion 674 ps at SS against 595 ps.
- The trunk and H-tree nets run 42.4% on M6 and M7 against 80%; the flow routes them on M4 to M7 with every other clock net.
- The SRAM clock chains of the lane did not settle at the tree step: two tile banks stand 35 and 43 ps after the registers' mean, the others 17 to 59 ps before it (runs/lane_signoff.rst).
- Release 1.0: `make signoff` has not run from a clean clone on this flow, so no release commit is named. The last end-to-end run was at commit ae4a994 (the second routed top).
- RTL freeze at commit 993baea; two changes since, each with its reason in the specification (RTL freeze): simulation-only checks that wait for the first reset, and the packed `lane_sort` arrays.
