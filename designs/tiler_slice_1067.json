{
  "top": "tiler_slice",
  "files": [
    "rtl/tiler_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/skid_register.sv",
    "rtl/cdc_handshake.sv",
    "rtl/ring_node.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/slice_append.sv",
    "rtl/slice_bin_state.sv",
    "rtl/slice_chain.sv",
    "rtl/slice_compressor.sv",
    "rtl/slice_config.sv",
    "rtl/slice_counters.sv",
    "rtl/slice_coverage.sv",
    "rtl/slice_entries.sv",
    "rtl/slice_lanes.sv",
    "rtl/slice_readout.sv",
    "rtl/slice_ring.sv",
    "rtl/slice_setup_slots.sv",
    "rtl/slice_status.sv",
    "rtl/tiler_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_in_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_in_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jimma_tiler_tb",
    "files": [
      "rtl/sram_256x128.sv",
      "rtl/top_buffer.sv",
      "rtl/top_counters.sv",
      "rtl/top_east_column.sv",
      "rtl/top_flit_control.sv",
      "rtl/top_input.sv",
      "rtl/top_prepare.sv",
      "rtl/top_ring.sv",
      "rtl/top_walker.sv",
      "rtl/jimma_tiler.sv",
      "tb/tiler_model.sv",
      "tb/jimma_tiler_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=passes",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=handshake_reset",
      "+test=config",
      "+test=small"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/tiler_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tiler_slice_1067/config.mk",
    "sdc": [
      "constraints/tiler_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_readout_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
