{
  "top": "ssa_merge",
  "files": [
    "rtl/common/ssa_pkg.sv",
    "rtl/common/ssa_regfile_128x64.sv",
    "rtl/merge/ssa_merge_pkg.sv",
    "rtl/merge/ssa_accumulator.sv",
    "rtl/merge/ssa_drain_read.sv",
    "rtl/merge/ssa_lane_adder.sv",
    "rtl/merge/ssa_lane_match.sv",
    "rtl/merge/ssa_merge.sv",
    "rtl/merge/ssa_merge_input.sv",
    "rtl/merge/ssa_sample_pairing.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ssa_top_tb",
    "files": [
      "rtl/common/ssa_clock_gate.sv",
      "rtl/common/ssa_reset_sync.sv",
      "rtl/common/ssa_sram_256x32.sv",
      "rtl/common/ssa_sram_64x28.sv",
      "rtl/common/ssa_sync.sv",
      "rtl/tile/ssa_column_map.sv",
      "rtl/tile/ssa_pe.sv",
      "rtl/tile/ssa_pe_array.sv",
      "rtl/tile/ssa_tile.sv",
      "rtl/tile/ssa_tile_control.sv",
      "rtl/tile/ssa_tile_output.sv",
      "rtl/tile/ssa_weight_buffer.sv",
      "rtl/top/ssa_block_sequencer.sv",
      "rtl/top/ssa_cfg_bridge.sv",
      "rtl/top/ssa_drain_port.sv",
      "rtl/top/ssa_load_unpack.sv",
      "rtl/top/ssa_register_file.sv",
      "rtl/top/ssa_reset_control.sv",
      "rtl/top/ssa_strip_feed.sv",
      "rtl/top/ssa_top.sv",
      "tb/ssa_bench_pkg.sv",
      "tb/ssa_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense_steps",
      "+test=sparse_preload",
      "+test=stream,bank_hold",
      "+test=accumulate,drain_order",
      "+test=core_reset",
      "+test=cfg_reset,reset_timing",
      "+test=backpressure",
      "+test=breach",
      "+test=registers",
      "+test=sparse_fields,late_crossing"
    ],
    "instance": "dut.u_merge"
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssa_merge/config.mk",
    "sdc": [
      "constraints/ssa_merge/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Eyeriss v2 reference article, section on the CSC format"
    ]
  }
}
