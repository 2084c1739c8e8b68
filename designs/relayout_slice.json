{
  "top": "relayout_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/tie_low.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/src_buf.sv",
    "rtl/dst_buf.sv",
    "rtl/lane_rx.sv",
    "rtl/req_gen.sv",
    "rtl/tile_ctl.sv",
    "rtl/fmask_dec.sv",
    "rtl/frag_remap.sv",
    "rtl/fmask_enc.sv",
    "rtl/xbar.sv",
    "rtl/meta_enc.sv",
    "rtl/lane_tx.sv",
    "rtl/relayout_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "relayout_engine_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_chain.sv",
      "rtl/axil_front.sv",
      "rtl/regs.sv",
      "rtl/desc_queue.sv",
      "rtl/dispatcher.sv",
      "rtl/allocator.sv",
      "rtl/fab_dist.sv",
      "rtl/fab_coll.sv",
      "rtl/relayout_engine.sv",
      "tb/relayout_bench_pkg.sv",
      "tb/fabric_hub.sv",
      "tb/relayout_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=classes",
      "+test=mixed",
      "+test=stalls",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=reset_edges",
      "+test=errors",
      "+test=backpressure",
      "+test=small",
      "+test=workload",
      "+test=large",
      "+test=random +seed=1"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "model/relayout.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/relayout_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
