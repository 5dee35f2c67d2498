{
  "top": "scb_top",
  "files": [
    "rtl/scb_pkg.sv",
    "rtl/scb_input_fifo.sv",
    "rtl/scb_occasion_map.sv",
    "rtl/scb_weight.sv",
    "rtl/scb_combine.sv",
    "rtl/scb_bank_arbiter.sv",
    "rtl/scb_bank_mem.sv",
    "rtl/scb_metric_rf.sv",
    "rtl/scb_event_fifo.sv",
    "rtl/scb_wordpath.sv",
    "rtl/scb_ctx_mem.sv",
    "rtl/scb_timeline.sv",
    "rtl/scb_drain.sv",
    "rtl/scb_slice_regs.sv",
    "rtl/scb_march.sv",
    "rtl/scb_slice.sv",
    "rtl/scb_sync2.sv",
    "rtl/scb_reset_sync.sv",
    "rtl/scb_reset_guard.sv",
    "rtl/scb_core_reset.sv",
    "rtl/scb_ingress_skid.sv",
    "rtl/scb_ingress_switch.sv",
    "rtl/scb_spine_midway.sv",
    "rtl/scb_slice_port.sv",
    "rtl/scb_drain_buffer.sv",
    "rtl/scb_stream_out.sv",
    "rtl/scb_drain_arbiter.sv",
    "rtl/scb_slot_counter.sv",
    "rtl/scb_reg_frontend.sv",
    "rtl/scb_core_regs.sv",
    "rtl/scb_bist_ctrl.sv",
    "rtl/scb_top.sv"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scb_tb",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=timeout",
      "+test=events",
      "+test=backpressure",
      "+test=regport",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=bist",
      "+test=vectors",
      "+test=sweep"
    ],
    "files": [
      "build/bench/tb/scb_tb_pkg.sv",
      "build/bench/tb/scb_tb_ingress.sv",
      "build/bench/tb/scb_tb_decoder.sv",
      "build/bench/tb/scb_tb_regport.sv",
      "build/bench/tb/scb_tb_protocol.sv",
      "build/bench/tb/scb_tb.sv"
    ]
  },
  "macros": [
    "scb_slice",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/scb_top_func.sdc",
      "sdc/scb_top_mbist.sdc",
      "sdc/scb_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_words_per_cycle",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/scb_ref.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
