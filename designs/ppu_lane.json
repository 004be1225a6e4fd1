{
  "top": "ppu_lane",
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
    "rtl/ppu_lane.sv"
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
      "rtl/ppu_clock.sv",
      "rtl/ppu_input.sv",
      "rtl/ppu_config.sv",
      "rtl/ppu_point_bus.sv",
      "rtl/ppu_tile_arb.sv",
      "rtl/ppu_fill_bus.sv",
      "rtl/ppu_merge.sv",
      "rtl/volcano_ppu.sv",
      "tb/volcano_ppu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/setups.hex",
      "tests/cases/points.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ppu_lane/config.mk",
    "sdc": [
      "constraints/ppu_lane.func.sdc",
      "constraints/ppu_lane.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
