{
  "top": "fme",
  "files": [
    "rtl/fme_pkg.sv",
    "rtl/fme_clock_gate.sv",
    "rtl/fme_register_gate.sv",
    "rtl/fme_sync.sv",
    "rtl/fme_reset_sync.sv",
    "rtl/fme_skid.sv",
    "rtl/fme_sram_2p.sv",
    "rtl/fme_loader.sv",
    "rtl/fme_hfilter.sv",
    "rtl/fme_vfilter.sv",
    "rtl/fme_cost.sv",
    "rtl/fme_step.sv",
    "rtl/fme_apb.sv",
    "rtl/fme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "fme_tb",
    "files": ["tb/fme_tb_memories.sv", "tb/fakeregfile_128x64.v", "tb/fme_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fme_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/fme_func.sdc", "constraints/fme_shift.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
