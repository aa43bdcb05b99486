{
  "top": "dcu_top",
  "files": [
    "build/r121/r12/src/rtl/common/dcu_pkg.sv",
    "build/r121/r12/src/rtl/common/clock_gate.sv",
    "build/r121/r12/src/rtl/common/sram_data.sv",
    "build/r121/r12/src/rtl/common/sram_fill.sv",
    "build/r121/r12/src/rtl/common/sram_tag.sv",
    "build/r121/r12/src/rtl/common/sync_bit.sv",
    "build/r121/r12/src/rtl/common/sync_reset.sv",
    "build/r121/r12/src/rtl/part/dcu_part.sv",
    "build/r121/r12/src/rtl/part/part_fillq.sv",
    "build/r121/r12/src/rtl/part/part_inv.sv",
    "build/r121/r12/src/rtl/part/part_lmb.sv",
    "build/r121/r12/src/rtl/part/part_pipe.sv",
    "build/r121/r12/src/rtl/part/part_req.sv",
    "build/r121/r12/src/rtl/part/part_rtn.sv",
    "build/r121/r12/src/rtl/part/part_sab.sv",
    "build/r121/r12/src/rtl/part/part_valid.sv",
    "build/r121/r12/src/rtl/top/dcu_top.sv",
    "build/r121/r12/src/rtl/top/top_arb.sv",
    "build/r121/r12/src/rtl/top/top_arb_copy.sv",
    "build/r121/r12/src/rtl/top/top_clamp.sv",
    "build/r121/r12/src/rtl/top/top_drain.sv",
    "build/r121/r12/src/rtl/top/top_invresp.sv",
    "build/r121/r12/src/rtl/top/top_regs.sv",
    "build/r121/r12/src/rtl/top/top_reqq.sv",
    "build/r121/r12/src/rtl/top/top_rtn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "dcu_tb",
    "files": [
      "tb/dcu_tb_pkg.sv",
      "tb/dcu_tb.sv"
    ],
    "inc": [],
    "defines": [
      "DCU_SCAN_CHAINS=41"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=throughput +release=1.2.1",
      "+test=workload +release=1.2.1",
      "+test=stores +release=1.2.1",
      "+test=races +release=1.2.1",
      "+test=invalidate +release=1.2.1",
      "+test=full +seed=5 +release=1.2.1",
      "+test=full +seed=8 +release=1.2.1",
      "+test=reset_cut +release=1.2.1",
      "+test=power_drain +release=1.2.1",
      "+test=random +seed=1 +release=1.2.1",
      "+test=sweep +release=1.2.1",
      "+test=request_wait +release=1.2.1"
    ],
    "seconds": 20
  },
  "spec": "doc/plan.rst",
  "model": "model/dcu_model.py",
  "macros": [
    "dcu_part",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dcu_top.sdc",
      "constraints/dcu_top_r12.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
