{
  "top": "limmat_dcs",
  "files": [
    "rtl/dcs_test_buf.v",
    "rtl/dcs_sync.v",
    "rtl/dcs_reset_sync.v",
    "rtl/dcs_clock_gate.v",
    "rtl/dcs_sram_desc.v",
    "rtl/dcs_sram_link.v",
    "rtl/dcs_sram_ctx.v",
    "rtl/dcs_ingress.v",
    "rtl/dcs_alloc.v",
    "rtl/dcs_link_queue.v",
    "rtl/dcs_enqueue.v",
    "rtl/dcs_scheduler.v",
    "rtl/dcs_dequeue.v",
    "rtl/dcs_framer.v",
    "rtl/dcs_passthru.v",
    "rtl/dcs_ahb.v",
    "rtl/dcs_regs.v",
    "rtl/dcs_mbist.v",
    "rtl/dcs_tap.v",
    "rtl/limmat_dcs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "limmat_dcs_tb",
    "files": [
      "tb/dcs_ref_model.sv",
      "tb/limmat_dcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=batches",
      "+test=bank_pressure",
      "+test=reuse",
      "+test=resets",
      "+test=mbist",
      "+test=registers",
      "+test=model_cases",
      "+test=rotation,status_empty",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=mbist_fault +macro_stuck=u_desc3:255:127:1,u_link2:200:30:0,u_ctx_enq1:127:63:0,u_ctx_deq0:126:60:1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dcs_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
