# Volcano-PPU

Volcano-PPU is the lidar-to-camera point painting subsystem of an automotive sensor-fusion chip. It routes each lidar point by azimuth to the lanes of the one or two cameras that see it, projects it through the camera's 3x4 matrix, sorts points by image tile, and returns the bilinear-interpolated INT8 feature vector (32 channels) at the point's pixel. It is built in ASAP7 at 1.06 GHz (943 ps) as one top level, `volcano_ppu`, and one hardened lane, `ppu_lane`, placed eight times.

![Placed lane](runs/ppu_lane_place.png)

The design is **not signed off**. Both levels are synthesized at full size and placed; clock trees, routing and the full sign-off run are still open (see Status).

![Placed top](runs/volcano_ppu_place.png)

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| clock, func | 943 ps at SS | lane placed: WNS +35 ps, TNS 0 (ideal clocks) | runs/lane_place_interp_stages.rst | 750c57b |
| sustained rate, eight lanes | `bench_points_per_kcycle` >= 500 | 500 | bench `workload`, `signoff --only bench` | 750c57b |
| rate with two lanes busy | no goal | 250 | bench `two_lanes` | 750c57b |
| lane cells | planned 52,000 (locked), 26,000 in the plan | 47,267 at synthesis | runs/lane_place_interp_stages.rst | 750c57b |
| top cells | planned 28,000 (locked), 14,000 in the plan | 27,087 at synthesis (lanes as blocks) | flow `top-synth` | 640d4a1 |
| lane utilization | 52% | 48% after placement | runs/lane_place_interp_stages.rst | 750c57b |
| mutants, lane | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `make test` (CI script) | d2c883b |
| mutants, top | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `make test` (CI script) | d2c883b |
| top placed, func at SS | WNS within -47 ps | functional paths +35 ps; four unstitched scan-input paths -312 ps | runs/top_place.rst | 512a1a6 |
| insertion delay, skew, IR drop, idle power, SLVT share, hold buffers | see doc/specification.rst | not measured yet | | |

Every SRAM-based timing and power figure rests on the fakeram views, which are typical only, and is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ppu_pkg` holds the sizes |
| `sim/` | the project's behavioural models of the two SRAM macros and of the clock gate cell |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (see `model/gen_cases.py`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks and the CI script |

## Tools

The build needs the tools of the machine image: Yosys 0.69 (with `read_slang`), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator 5.046, Icarus Verilog, OpenSTA, KLayout and the ASAP7 platform of the flow. Sign-off is the installed `signoff` command, which the project needs and does not copy; only SIGNOFF PASS counts as signed off.

## Building and testing

`build/` may be a link to a cache folder; a fresh checkout creates it as a plain folder.

- `make test` runs what CI runs (`.ci/run` calls it): `signoff run --only lock,design,bench,mutants` at both levels, the lane through global and detailed placement with its floorplan and constraint checks, top synthesis, and `signoff run --early` at both levels. It ends with a line `N passed, N failed`.
- `make lane-place`, `make top-place` build each level through placement; every stage is redone when the content of its inputs changes.

## Status

Closed:

- Specification, interface, design review and verification plan.
- Full RTL of both levels, reference model, eleven bench runs, all passing; `workload` gives 500 points per 1,000 cycles.
- Mutants at both levels meet the bars; the survivors left are explained in doc/verification.rst.
- `make test` passes on a clean clone in 18 minutes (commit d2c883b).
- `CHANNELS_PER_CYCLE` set to 4, the value nearest the planned lane size (runs/lane_channels_per_cycle.rst).
- Lane placed on the planned floorplan with setup met at the slow corner in `func`; top placed with every functional path met.

Open:

- The top's scan inputs reach the lanes' first scan flops straight across the spine, since the top's own chains are not stitched yet; these paths miss setup at the slow corner in `func` (runs/top_place.rst).
- Clock trees, routing, GDS, hand-off views and the full sign-off run at both levels.
- The project's own checks for flat timing, insertion delay and skew, hold-buffer area, SLVT share, idle-power ratio, the four-state simulation and the scan shift simulation.
- Coverage is not yet part of CI.
- The lane is about 1.8 times the plan's 26,000 cells, mostly the projector's multipliers; the lane die grew to 248.5 x 179.3 um to keep 52% final utilization, and the top die to 1034.8 x 409.4 um.
- The placer's congestion estimate for the lane, which routes on M2 to M5 only, shows about 30% of its tiles overflowed; no global route has been run yet.
