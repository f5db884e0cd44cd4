{
  "top": "fbc",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_synchronizer.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_fast_adder.sv",
    "rtl/fbc_fast_compare.sv",
    "rtl/fbc_sram.sv",
    "rtl/fbc_input_stage.sv",
    "rtl/fbc_tile_control.sv",
    "rtl/fbc_tile_buffer.sv",
    "rtl/fbc_range_select.sv",
    "rtl/fbc_range_analyzer.sv",
    "rtl/fbc_exponent_lane.sv",
    "rtl/fbc_base_lane.sv",
    "rtl/fbc_fallback_lane.sv",
    "rtl/fbc_error_tree.sv",
    "rtl/fbc_code_holder.sv",
    "rtl/fbc_encoder_exponent.sv",
    "rtl/fbc_encoder_base.sv",
    "rtl/fbc_encoder_fallback.sv",
    "rtl/fbc_mode_decision.sv",
    "rtl/fbc_packer.sv",
    "rtl/fbc_block_path.sv",
    "rtl/fbc_output_queue.sv",
    "rtl/fbc_beat_buffer.sv",
    "rtl/fbc_counters.sv",
    "rtl/fbc_counter_snapshot.sv",
    "rtl/fbc_mask_receiver.sv",
    "rtl/fbc_register_port.sv",
    "rtl/fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=registers",
      "+test=registers +seed=2",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=edges",
      "+test=alternating",
      "+test=distinct"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
