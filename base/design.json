{
  "top": "limmat_dcs",
  "files": [
    "base/rtl/dcs_test_buf.v",
    "base/rtl/dcs_sync.v",
    "base/rtl/dcs_reset_sync.v",
    "base/rtl/dcs_clock_gate.v",
    "base/rtl/dcs_sram_desc.v",
    "base/rtl/dcs_sram_link.v",
    "base/rtl/dcs_sram_ctx.v",
    "base/rtl/dcs_ingress.v",
    "base/rtl/dcs_alloc.v",
    "base/rtl/dcs_link_queue.v",
    "base/rtl/dcs_enqueue.v",
    "base/rtl/dcs_scheduler.v",
    "base/rtl/dcs_dequeue.v",
    "base/rtl/dcs_framer.v",
    "base/rtl/dcs_passthru.v",
    "base/rtl/dcs_ahb.v",
    "base/rtl/dcs_regs.v",
    "base/rtl/dcs_mbist.v",
    "base/rtl/dcs_tap.v",
    "base/rtl/limmat_dcs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "+test=rotation",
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
