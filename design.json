{
  "top": "ldpc_slice",
  "files": [
    "rtl/ldpc_code_pkg.sv",
    "rtl/ldpc_decoder_pkg.sv",
    "rtl/ldpc_schedule_pkg.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_config.sv",
    "rtl/ldpc_controller.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/ldpc_decoder_replica.sv",
    "rtl/ldpc_estimator.sv",
    "rtl/ldpc_estimator_derivation.sv",
    "rtl/ldpc_estimator_histogram.sv",
    "rtl/ldpc_estimator_log_table.sv",
    "rtl/ldpc_estimator_multiplier.sv",
    "rtl/ldpc_estimator_recip.sv",
    "rtl/ldpc_estimator_recip_table.sv",
    "rtl/ldpc_estimator_store.sv",
    "rtl/ldpc_extractor.sv",
    "rtl/ldpc_input.sv",
    "rtl/ldpc_lane_group_pass1.sv",
    "rtl/ldpc_lane_group_pass2.sv",
    "rtl/ldpc_lane_pass1.sv",
    "rtl/ldpc_lane_pass2.sv",
    "rtl/ldpc_carry_save.sv",
    "rtl/ldpc_mapper.sv",
    "rtl/ldpc_mapper_lane.sv",
    "rtl/ldpc_output.sv",
    "rtl/ldpc_reset_buffer.sv",
    "rtl/ldpc_reset_tree.sv",
    "rtl/ldpc_rotator.sv",
    "rtl/ldpc_schedule_rom.sv",
    "rtl/ldpc_slice.sv",
    "rtl/ldpc_sram_256x256.sv",
    "rtl/ldpc_sram_256x64.sv",
    "rtl/ldpc_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldpc_slice_tb",
    "files": [
      "tb/ldpc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=status",
      "+test=reset",
      "+test=short_reset",
      "+test=gaps",
      "+test=framing",
      "+test=extremes",
      "+test=cancel",
      "+test=rate",
      "+test=levels"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/stream.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "flow/constraints/ldpc_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
