{
  "top": "fme",
  "files": [
    "build/handshake/src/rtl/fme_pkg.sv",
    "build/handshake/src/rtl/fme_clock_gate.sv",
    "build/handshake/src/rtl/fme_register_gate.sv",
    "build/handshake/src/rtl/fme_sync.sv",
    "build/handshake/src/rtl/fme_reset_sync.sv",
    "build/handshake/src/rtl/fme_skid.sv",
    "build/handshake/src/rtl/fme_sram_2p.sv",
    "build/handshake/src/rtl/fme_loader.sv",
    "build/handshake/src/rtl/fme_hfilter.sv",
    "build/handshake/src/rtl/fme_vfilter.sv",
    "build/handshake/src/rtl/fme_cost.sv",
    "build/handshake/src/rtl/fme_step.sv",
    "build/handshake/src/rtl/fme_apb.sv",
    "build/handshake/src/rtl/fme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "fme_tb",
    "files": [
      "build/handshake/src/tb/fme_tb_memories.sv",
      "build/handshake/src/tb/fakeregfile_128x64.v",
      "build/handshake/src/tb/fme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=filters",
      "+test=search",
      "+test=edges",
      "+test=reuse",
      "+test=backpressure",
      "+test=framing",
      "+test=tables",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=golden",
      "+test=workload",
      "+test=read_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fme_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/handshake/src/constraints/fme_func.sdc",
      "build/handshake/src/constraints/fme_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
