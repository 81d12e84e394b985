{
  "top": "ila_engine",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/lib/sync_2ff.v",
    "rtl/lib/ctx_ram.v",
    "rtl/lib/rob_ram.v",
    "rtl/engine/eng_ingress.v",
    "rtl/engine/eng_reqq.v",
    "rtl/engine/eng_ctx.v",
    "rtl/engine/eng_rob.v",
    "rtl/engine/eng_release.v",
    "rtl/engine/ila_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ila_tb",
    "files": [
      "rtl/top/crc24_update.v",
      "rtl/top/top_reset.v",
      "rtl/top/top_issue.v",
      "rtl/top/top_reqpath.v",
      "rtl/top/top_txslot.v",
      "rtl/top/top_txpack.v",
      "rtl/top/top_rxparse.v",
      "rtl/top/top_rsproute.v",
      "rtl/top/top_cfg.v",
      "rtl/top/top_pass.v",
      "rtl/top/ila_top.v",
      "tb/ila_ref_pkg.sv",
      "tb/ila_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=issue",
      "+test=stall",
      "+test=config",
      "+test=starve",
      "+test=errors",
      "+test=reset",
      "+test=timeout",
      "+test=single",
      "+test=redrain",
      "+test=fairness"
    ],
    "instance": "dut.u_eng0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ila_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "sim/fakeram_256x64.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "sim/fakeram_256x128.v"
    }
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
