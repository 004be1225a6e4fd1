{
  "top": "volcano_ppu",
  "files": [
    "rtl/ppu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_tile.sv",
    "rtl/sram_point.sv",
    "rtl/lane_booth.sv",
    "rtl/lane_compressor.sv",
    "rtl/lane_config.sv",
    "rtl/lane_project.sv",
    "rtl/lane_sort.sv",
    "rtl/lane_prefetch.sv",
    "rtl/lane_tile_buffer.sv",
    "rtl/lane_interp.sv",
    "rtl/lane_result.sv",
    "rtl/ppu_lane.sv",
    "rtl/ppu_clock.sv",
    "rtl/ppu_input.sv",
    "rtl/ppu_config.sv",
    "rtl/ppu_point_bus.sv",
    "rtl/ppu_tile_arb.sv",
    "rtl/ppu_fill_bus.sv",
    "rtl/ppu_merge.sv",
    "rtl/volcano_ppu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "volcano_ppu_tb",
    "files": [
      "tb/volcano_ppu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/setups.hex",
      "tests/cases/points.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_lanes",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=overlap",
      "+test=frame_end",
      "+test=config",
      "+test=one_lane",
      "+test=resets",
      "+test=batch_close",
      "+test=cases",
      "+test=reset_sweep +seed=3 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppu_model.py",
  "macros": [
    "ppu_lane",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/volcano_ppu/config.mk",
    "sdc": [
      "constraints/volcano_ppu.func.sdc",
      "constraints/volcano_ppu.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
