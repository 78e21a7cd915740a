{
  "top": "jimma_tiler",
  "files": [
    "build/eco/src/rtl/tiler_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/skid_register.sv",
    "build/eco/src/rtl/cdc_handshake.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_128x64_1r1w.sv",
    "build/eco/src/rtl/slice_append.sv",
    "build/eco/src/rtl/slice_bin_state.sv",
    "build/eco/src/rtl/slice_chain.sv",
    "build/eco/src/rtl/slice_compressor.sv",
    "build/eco/src/rtl/slice_config.sv",
    "build/eco/src/rtl/slice_counters.sv",
    "build/eco/src/rtl/slice_coverage.sv",
    "build/eco/src/rtl/slice_entries.sv",
    "build/eco/src/rtl/slice_lanes.sv",
    "build/eco/src/rtl/slice_readout.sv",
    "build/eco/src/rtl/slice_ring.sv",
    "build/eco/src/rtl/slice_setup_slots.sv",
    "build/eco/src/rtl/slice_status.sv",
    "build/eco/src/rtl/tiler_slice.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/top_buffer.sv",
    "build/eco/src/rtl/top_counters.sv",
    "build/eco/src/rtl/top_east_column.sv",
    "build/eco/src/rtl/top_flit_control.sv",
    "build/eco/src/rtl/top_input.sv",
    "build/eco/src/rtl/top_prepare.sv",
    "build/eco/src/rtl/top_ring.sv",
    "build/eco/src/rtl/top_walker.sv",
    "build/eco/src/rtl/jimma_tiler.sv"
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
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jimma_tiler_tb",
    "files": [
      "build/eco/src/tb/tiler_model.sv",
      "build/eco/src/tb/jimma_tiler_tb.sv"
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
      "+test=small",
      "+test=end_of_bin"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/tiler_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "tiler_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jimma_tiler_1067/config.mk",
    "sdc": [
      "build/eco/src/constraints/jimma_tiler.sdc"
    ]
  },
  "goal": {
    "figure": "bench_appends_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
