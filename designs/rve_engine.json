{
  "top": "rve_engine",
  "files": [
    "rtl/rve_pkg.sv",
    "rtl/rve_sram_256x128.sv",
    "rtl/rve_clock_gate.sv",
    "rtl/rve_rule_decode.sv",
    "rtl/rve_slot.sv",
    "rtl/rve_lane_feed.sv",
    "rtl/rve_engine_ctrl.sv",
    "rtl/rve_engine_verdict.sv",
    "rtl/rve_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rve_tb",
    "files": [
      "rtl/rve_rf_64x64.sv",
      "rtl/rve_sync.sv",
      "rtl/rve_reset_sync.sv",
      "rtl/rve_skid.sv",
      "rtl/rve_ingress.sv",
      "rtl/rve_payload_buffer.sv",
      "rtl/rve_cand_queue.sv",
      "rtl/rve_dispatch.sv",
      "rtl/rve_collect.sv",
      "rtl/rve_csr.sv",
      "rtl/rve_ahb_slave.sv",
      "rtl/rve_top.sv",
      "model/rve_model_pkg.sv",
      "tb/rve_tb_pkg.sv",
      "tb/rve_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=match +seed=2",
      "+test=intervals +seed=3 +entries",
      "+test=ahb +seed=4",
      "+test=core_reset +seed=5",
      "+test=fabric_reset +seed=6",
      "+test=backpressure +seed=7",
      "+test=passes +seed=8",
      "+test=corner +seed=9",
      "+test=intervals +seed=10 +sweep",
      "+test=cuts +seed=11 +sparse",
      "+test=intervals +seed=21 +sparse +packets=300"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rve_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rve_engine.func.sdc",
      "constraints/rve_engine.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
