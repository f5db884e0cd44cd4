{
  "top": "fbc",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_synchronizer.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_sram.sv",
    "rtl/fbc_input_stage.sv",
    "rtl/fbc_tile_control.sv",
    "rtl/fbc_tile_buffer.sv",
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
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fbc_tb",
    "files": ["tb/fbc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/fbc_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
