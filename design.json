{
  "top": "lambarene_ecp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_delay.sv",
    "rtl/bit_sync.sv",
    "rtl/pixel_input.sv",
    "rtl/core_config.sv",
    "rtl/apb_regfile.sv",
    "rtl/event_packer.sv",
    "rtl/count_stream.sv",
    "rtl/stat_bank.sv",
    "rtl/line_buffer.sv",
    "rtl/stage_control.sv",
    "rtl/bank_scheduler.sv",
    "rtl/line_scheduler.sv",
    "rtl/correction_lane.sv",
    "rtl/window_builder.sv",
    "rtl/halo_port.sv",
    "rtl/event_resolver.sv",
    "rtl/stat_update.sv",
    "rtl/update_buffer.sv",
    "rtl/overlap_store.sv",
    "rtl/overlap_lane.sv",
    "rtl/overlap_update.sv",
    "rtl/lambarene_ecp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lambarene_ecp_tb",
    "files": [
      "tb/lambarene_ecp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=halo",
      "+test=array_end",
      "+test=resets",
      "+test=reset_commit",
      "+test=config",
      "+test=dump",
      "+test=saturation",
      "+test=frame_error",
      "+test=dump_error",
      "+test=overlap_rows"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lambarene_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/lambarene_ecp.sdc",
      "constraints/func_g12.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
