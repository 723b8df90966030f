{
  "top": "dce",
  "files": [
    "rtl/dce.sv",
    "rtl/dce_apb_regs.sv",
    "rtl/dce_bf16_product.sv",
    "rtl/dce_clock_gate.sv",
    "rtl/dce_combine.sv",
    "rtl/dce_combine_lane.sv",
    "rtl/dce_combine_readout.sv",
    "rtl/dce_core_control.sv",
    "rtl/dce_dispatch.sv",
    "rtl/dce_dispatch_header.sv",
    "rtl/dce_dispatch_output.sv",
    "rtl/dce_dispatch_scale.sv",
    "rtl/dce_dispatch_sequencer.sv",
    "rtl/dce_event_crossing.sv",
    "rtl/dce_event_sink.sv",
    "rtl/dce_event_source.sv",
    "rtl/dce_fp32_add.sv",
    "rtl/dce_fp8_quant.sv",
    "rtl/dce_input_register.sv",
    "rtl/dce_receive.sv",
    "rtl/dce_receive_drain.sv",
    "rtl/dce_receive_output.sv",
    "rtl/dce_receive_prefix.sv",
    "rtl/dce_receive_scale_array.sv",
    "rtl/dce_receive_slot_table.sv",
    "rtl/dce_receive_write.sv",
    "rtl/dce_reset_sync.sv",
    "rtl/dce_skid_buffer.sv",
    "rtl/dce_skid_register.sv",
    "rtl/dce_sram_64x256.sv",
    "rtl/dce_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "dce_tb",
    "files": [
      "tb/dce_tb_pkg.sv",
      "tb/dce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dispatch",
      "+test=receive",
      "+test=combine",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_phases",
      "+test=registers",
      "+test=protocol",
      "+test=drain_twice"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dce_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dce_func.sdc"
    ]
  },
  "goal": {
    "figure": "combine_sustained_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
