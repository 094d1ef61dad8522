{
  "top": "raster_partition",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/tile/chain_stage.sv",
    "rtl/tile/triangle_queue.sv",
    "rtl/tile/quad_scan.sv",
    "rtl/tile/plane_interp.sv",
    "rtl/tile/pixel_test.sv",
    "rtl/tile/order_scoreboard.sv",
    "rtl/tile/buffer_port.sv",
    "rtl/tile/depth_stencil_test.sv",
    "rtl/tile/blend_unit.sv",
    "rtl/tile/raster_tile.sv",
    "rtl/top/bin_bus_out.sv",
    "rtl/top/bin_bus_return.sv",
    "rtl/top/bin_engine.sv",
    "rtl/top/buffer_select.sv",
    "rtl/top/perf_counters.sv",
    "rtl/top/prim_input.sv",
    "rtl/top/raster_partition.sv",
    "rtl/top/reg_block.sv",
    "rtl/top/reset_pipe.sv",
    "rtl/top/tile_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "raster_partition_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/raster_model.sv",
      "tb/raster_bench_if.sv",
      "tb/l2_memory.sv",
      "tb/cfg_master.sv",
      "tb/raster_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=diagonal",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=functions",
      "+test=hazard",
      "+test=bin",
      "+test=streamcmd",
      "+test=throughput",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=framing,irq_drop"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/raster_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "raster_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/raster_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Tayra - a 3D graphics raster processor"
    ]
  }
}