# Volcano-PPU

Volcano-PPU is the lidar-to-camera point painting subsystem of an automotive sensor-fusion chip. It routes each lidar point by azimuth to the lanes of the one or two cameras that see it, projects it through the camera's 3x4 matrix, sorts points by image tile, and returns the bilinear-interpolated INT8 feature vector (32 channels) at the point's pixel. It is built in ASAP7 at 1.06 GHz (943 ps) as one top level, `volcano_ppu`, and one hardened lane, `ppu_lane`, placed eight times.

The design is **not signed off**. The lane is routed to GDS and its full `signoff run` ends SIGNOFF OPEN (25 checks pass; rtl, routing and electrical stand in `signoff/pending`). The top is routed to GDS (no router marker) and timed by `signoff run --only timing`; its full sign-off run is still open. RTL freeze is declared at commit 993baea (Volcano-PPU specification, RTL freeze).

![Routed lane, M2 to M7](runs/ppu_lane_final.png)

![Routed top, M2 to M7](runs/volcano_ppu_final.png)

## Targets and measured results

Figures are from the runs named. The lane's come from its sign-off run on the routed lane of commit dbf830a (runs/lane_signoff.rst). The top's come from its routed database of commit 993baea: timing from `signoff run --only timing` (lanes by their Liberty views), flat timing from `make flat-timing` with the extracted SPEF of both levels in `func` at SS and FF.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| lane setup and hold, every mode and corner | not negative | setup +6.2 ps (func SS), hold +1.1 ps (FF) | runs/lane_signoff.rst | dbf830a |
| top setup and hold, lanes as views | not negative | func: only scan ports miss setup (scan_out -291 ps, scan_in -219 ps at SS), hold -12.7 ps at FF (37 scan hops); shift: scan_en setup -4.86 ns at SS | `signoff run --only timing` | 993baea |
| top clock tree | lane port registers within 30 ps of the spine registers | within 7 ps in every column at SS; top registers 662 to 706 ps in a trial of the same tree | runs/top_clock_tree.rst | 993baea |
| sustained rate, eight lanes | `bench_points_per_kcycle` >= 500 | 500 | bench `workload` | dbf830a |
| rate with two lanes busy | no goal | 250 | bench `two_lanes` | dbf830a |
| lane cells | planned 52,000 (locked), 26,000 in the plan | 47,257 at synthesis, 54,609 placed | runs/lane_signoff.rst | dbf830a |
| lane utilization, aspect | 52%, about 1.4:1 | 49.1%, 1.39 | runs/lane_signoff.rst | dbf830a |
| lane clock | 240 ps in the lane | 340 ps mean at SS with the SDC's BUFx2 on `clk`, 266.5 ps at the port registers from the pin | runs/lane_clock_tree.rst | dbf830a |
| SRAM clock lead | about 50 ps | 30 to 55 ps | runs/lane_clock_tree.rst | dbf830a |
| lane clock-pin slew at TT | 60 ps | 47 ps | runs/lane_signoff.rst | dbf830a |
| lane IR drop | 2% | 0.92% | runs/lane_signoff.rst | dbf830a |
| lane power on the workload | no limit | 51.1 mW, of which 39.3 mW SRAM (estimate) | runs/lane_signoff.rst | dbf830a |
| coverage | 90% lines and branches | lane 100% / 100%, top 99.6% / 99.5% | `signoff --only coverage` | e4bae2b |
| mutants, lane | 85% of 30, 70% of 20 in control | 93%, 95% | runs/lane_signoff.rst | dbf830a |
| four-state simulation after reset | no unknown control output | 1,924 cycles, none unknown (synthesised netlists) | `make fourstate` | 800834e |
| scan shift, lane | every chain | 4 of 4 (1,680, 1,680, 1,680, 1,681 flops), final netlist | `make scan-shift-lane` | dbf830a |
| scan shift, top | every chain | 8 of 8 chains of 8,042 flops (1,321 or 1,322 top flops and the lane's four chains), final netlists, Verilator | `make scan-shift-top` | 993baea |
| hold-buffer area | under 10% at each level | lane 6.0%, top 12.6% (2,555 hold buffers), both routed | `make check-cells` | 993baea |
| SLVT share | 28% at most | lane 9.6%, top 2.9%, whole block 9.0% | `make check-cells` | 993baea |
| channels between lanes | 12 um at most | 10.02 um | `make check-shape` | 993baea |
| routing layers | lane M1 to M5, top to M7 | lane M5, top M7 | `make check-shape` | 993baea |
| idle power ratio | 15% | 5.05% on the synthesised netlists (not the sign-off figure) | `make power-ratio POWER_FROM=synth` | 993baea |
| flat timing, both levels, func | setup and hold not negative, insertion 595 ps, lane skew 100 ps | SS: setup -285 ps (scan ports; functional worst: root gate enable -63 ps, res_out_ready -4 ps), hold +9.3 ps, insertion 889 ps, lane skew 169 ps; FF: hold -13.0 ps, insertion 621 ps. Shift: setup -7.75 ns at SS (scan_en), hold +9.3 ps at SS and -13.0 ps at FF (Design review R5). TT not run | `make flat-timing FLAT_CORNERS="SS FF"` | 993baea |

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
- `make signoff` builds both levels to GDS and their views, runs `signoff run` at the lane and at the top, then the project's own checks (`scripts/signoff.sh`), and ends with `N passed, N failed`.
- `make lane-final`, `make lane-abstract`, `make top-final` build the levels; `make fourstate`, `scan-shift-lane`, `scan-shift-top`, `check-cells`, `check-shape`, `flat-timing` and `power-ratio` run the own checks, each with a `-fails` target that feeds it a bad input.

Hand-off views: GDS, netlist, SPEF and SDC of each level in `build/<level>/results/asap7/<level>/base/6_final.*`, the lane's LEF and Liberty for SS, TT and FF in `build/ppu_lane/abstract/`, each written in a session of its own from an SDC without driving cells, with its port-register latency.

## Status

Closed:

- Specification, interface, design review and verification plan; eleven bench runs pass; `workload` gives 500 points per 1,000 cycles.
- Mutants and coverage meet their bars at both levels, and coverage is part of CI.
- Lane: clock tree (x4 LVT clock gates, SRAM clocks 30 to 55 ps early), global routing with no overflow, detailed routing, GDS, views for SS, TT and FF with the port-register latency, and a full `signoff run`: 24 checks pass, including setup and hold in both modes at every corner, clocks, DRC, LVS, equivalence, the gate-level bench and IR drop (runs/lane_signoff.rst).
- Top: eight scan chains stitched through a share of the top's flops into each lane (all eight shift correctly on the final netlists); the clock tree built from the floorplan (trunk, root gate at the spine centre, column taps), the lanes balanced to the spine registers within 7 ps and the wake-up registers to the top's mean (runs/top_clock_tree.rst); global routing with no overflow; detailed routing with no marker (62 min); GDS.
- Own checks written, each with a failing-input target: four-state simulation (passes, 1,924 cycles), scan shift (lane 4 of 4 chains on the routed netlist), cell mix and layout shape, flat timing, idle power ratio.
- `make test` passes on a clean clone with an empty HOME (4 passed, 0 failed, commit 993baea).
- RTL freeze at commit 993baea.

Open:

- Top: the full `signoff run` (only its timing group ran), flat timing at TT, and the idle power ratio on the final netlists (its 27-minute gate-level build did not fit). `make signoff` has not run to its end. The top's misses seen so far stand in `signoff/pending`.
- Lane misses on the pending list: the rtl check cannot pair 39 registers of `lane_sort`'s unpacked arrays (outputs all proved equal; the arrays will be declared packed), 4 M4 spacing markers between the macro rows (needs a wider row gap), and 24 to 40 pins over the 320 ps slew limit after routing (needs an ECO on the routed lane).
- Top timing: the scan ports miss setup in `func` (scan_out up to 291 ps, because each chain ends at a lane's last flop across the spine from its west-end pin; scan_in up to 219 ps into shares at the east); `scan_en` misses its shift budget by 4.86 ns because the flow's SDC keeps its setup out of repair; 37 scan hops miss hold at FF by up to 12.7 ps; 45 to 180 pins are over the slew limit. Flat, the root gate's enable misses by 63 ps at SS and 13 ps of hold is missing at FF. The top's hold buffers are 12.6% of its cell area against 10%.
- Clock insertion is over budget, 889 ps flat at SS against 595 ps, and lane skew is 169 ps against 100 ps: the lane's tree takes 266.5 ps to its port registers (240 planned), and the SDC's BUFx2 on `clk` drives about 180 um of trunk, since the channel under the pin has no rows for a buffer (195 ps at SS for the port alone).
- Lane utilization ends at 49.1% against the planned 52%.
- The `lane_sort` assertion that uses the lane's pipelined reset can fire at time 0 from a random start in RTL simulation; netlist runs carry no assertions.
