{
  "top": "rdm_top",
  "files": [
    "build/eco/src/rtl/lib/rdm_sync.sv",
    "build/eco/src/rtl/lib/rdm_reset_sync.sv",
    "build/eco/src/rtl/lib/rdm_clock_gate.sv",
    "build/eco/src/rtl/lib/rdm_mem_128x64.sv",
    "build/eco/src/rtl/lib/rdm_mem_32x46.sv",
    "build/eco/src/rtl/part/*.sv",
    "build/eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    }
  ],
  "bench": {
    "top": "rdm_tb",
    "files": [
      "build/eco/src/model/rdm_model_pkg.sv",
      "build/eco/src/tb/rdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=drain +seed=1",
      "+test=modes +seed=1",
      "+test=rates +seed=1",
      "+test=forwarding +seed=1",
      "+test=placement +seed=1",
      "+test=errors +seed=1",
      "+test=force +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_fabric +seed=1",
      "+test=reset_both +seed=1",
      "+test=ahb +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rdm_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_32x46",
    "rdm_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rdm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingest_llr_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
