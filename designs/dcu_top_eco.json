{
  "top": "dcu_top",
  "files": [
    "build/eco/src/rtl/common/dcu_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sram_data.sv",
    "build/eco/src/rtl/common/sram_fill.sv",
    "build/eco/src/rtl/common/sram_tag.sv",
    "build/eco/src/rtl/common/sync_bit.sv",
    "build/eco/src/rtl/common/sync_reset.sv",
    "build/eco/src/rtl/part/dcu_part.sv",
    "build/eco/src/rtl/part/part_fillq.sv",
    "build/eco/src/rtl/part/part_inv.sv",
    "build/eco/src/rtl/part/part_lmb.sv",
    "build/eco/src/rtl/part/part_pipe.sv",
    "build/eco/src/rtl/part/part_req.sv",
    "build/eco/src/rtl/part/part_rtn.sv",
    "build/eco/src/rtl/part/part_sab.sv",
    "build/eco/src/rtl/part/part_valid.sv",
    "build/eco/src/rtl/top/dcu_top.sv",
    "build/eco/src/rtl/top/top_arb.sv",
    "build/eco/src/rtl/top/top_arb_copy.sv",
    "build/eco/src/rtl/top/top_clamp.sv",
    "build/eco/src/rtl/top/top_drain.sv",
    "build/eco/src/rtl/top/top_invresp.sv",
    "build/eco/src/rtl/top/top_regs.sv",
    "build/eco/src/rtl/top/top_reqq.sv",
    "build/eco/src/rtl/top/top_rtn.sv"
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
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=throughput +release=1.1",
      "+test=workload +release=1.1",
      "+test=stores +release=1.1",
      "+test=races +release=1.1",
      "+test=invalidate +release=1.1",
      "+test=full +seed=5 +release=1.1",
      "+test=full +seed=8 +release=1.1",
      "+test=resets +release=1.1",
      "+test=power +release=1.1",
      "+test=random +seed=1 +release=1.1",
      "+test=sweep +release=1.1",
      "+test=request_wait +release=1.1"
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
      "constraints/dcu_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
