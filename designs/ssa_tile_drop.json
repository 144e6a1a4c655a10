{
  "top": "ssa_tile",
  "files": [
    "build/drop/tree/rtl/common/ssa_pkg.sv",
    "build/drop/tree/rtl/common/ssa_clock_gate.sv",
    "build/drop/tree/rtl/common/ssa_sram_256x32.sv",
    "build/drop/tree/rtl/common/ssa_sram_64x28.sv",
    "build/drop/tree/rtl/tile/ssa_column_map.sv",
    "build/drop/tree/rtl/tile/ssa_pe.sv",
    "build/drop/tree/rtl/tile/ssa_pe_array.sv",
    "build/drop/tree/rtl/tile/ssa_row_input.sv",
    "build/drop/tree/rtl/tile/ssa_tile.sv",
    "build/drop/tree/rtl/tile/ssa_tile_control.sv",
    "build/drop/tree/rtl/tile/ssa_tile_output.sv",
    "build/drop/tree/rtl/tile/ssa_weight_buffer.sv"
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
      "build/drop/tree/rtl/common/ssa_clock_gate.sv",
      "build/drop/tree/rtl/common/ssa_regfile_128x64.sv",
      "build/drop/tree/rtl/common/ssa_reset_sync.sv",
      "build/drop/tree/rtl/common/ssa_sync.sv",
      "build/drop/tree/rtl/merge/ssa_merge_pkg.sv",
      "build/drop/tree/rtl/merge/ssa_accumulator.sv",
      "build/drop/tree/rtl/merge/ssa_drain_read.sv",
      "build/drop/tree/rtl/merge/ssa_lane_adder.sv",
      "build/drop/tree/rtl/merge/ssa_lane_match.sv",
      "build/drop/tree/rtl/merge/ssa_merge.sv",
      "build/drop/tree/rtl/merge/ssa_merge_input.sv",
      "build/drop/tree/rtl/merge/ssa_sample_pairing.sv",
      "build/drop/tree/rtl/top/ssa_block_sequencer.sv",
      "build/drop/tree/rtl/top/ssa_cfg_bridge.sv",
      "build/drop/tree/rtl/top/ssa_drain_port.sv",
      "build/drop/tree/rtl/top/ssa_load_unpack.sv",
      "build/drop/tree/rtl/top/ssa_register_file.sv",
      "build/drop/tree/rtl/top/ssa_reset_control.sv",
      "build/drop/tree/rtl/top/ssa_strip_feed.sv",
      "build/drop/tree/rtl/top/ssa_top.sv",
      "build/drop/tree/tb/ssa_bench_pkg.sv",
      "build/drop/tree/tb/ssa_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/drop/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/drop/tree/tests/cases",
      "+test=dense_steps,zero_point_sweep +cases=build/drop/tree/tests/cases",
      "+test=sparse_preload +cases=build/drop/tree/tests/cases",
      "+test=stream,bank_hold +cases=build/drop/tree/tests/cases",
      "+test=accumulate,drain_order,uint8_accumulate +cases=build/drop/tree/tests/cases",
      "+test=core_reset +cases=build/drop/tree/tests/cases",
      "+test=cfg_reset,reset_timing,setting_resets +cases=build/drop/tree/tests/cases",
      "+test=backpressure +cases=build/drop/tree/tests/cases",
      "+test=breach +cases=build/drop/tree/tests/cases",
      "+test=registers,setting_writes +cases=build/drop/tree/tests/cases",
      "+test=sparse_fields,late_crossing +cases=build/drop/tree/tests/cases",
      "+test=zero_point_layers,uint8_corners,layer_modes,base_after_uint8 +cases=build/drop/tree/tests/cases"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/drop/tree/flow/ssa_tile/config.mk",
    "sdc": [
      "build/drop/tree/constraints/ssa_tile/func.sdc"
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
