{
  "top": "dcu_part",
  "files": [
    "build/trial/src/rtl/common/dcu_pkg.sv",
    "build/trial/src/rtl/common/clock_gate.sv",
    "build/trial/src/rtl/common/sram_data.sv",
    "build/trial/src/rtl/common/sram_fill.sv",
    "build/trial/src/rtl/common/sram_tag.sv",
    "build/trial/src/rtl/common/sync_bit.sv",
    "build/trial/src/rtl/common/sync_reset.sv",
    "build/trial/src/rtl/part/dcu_part.sv",
    "build/trial/src/rtl/part/part_fillq.sv",
    "build/trial/src/rtl/part/part_inv.sv",
    "build/trial/src/rtl/part/part_lmb.sv",
    "build/trial/src/rtl/part/part_pipe.sv",
    "build/trial/src/rtl/part/part_req.sv",
    "build/trial/src/rtl/part/part_rtn.sv",
    "build/trial/src/rtl/part/part_sab.sv",
    "build/trial/src/rtl/part/part_valid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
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
    "top": "dcu_tb",
    "files": [
      "build/trial/src/rtl/top/dcu_top.sv",
      "build/trial/src/rtl/top/top_arb.sv",
      "build/trial/src/rtl/top/top_arb_copy.sv",
      "build/trial/src/rtl/top/top_clamp.sv",
      "build/trial/src/rtl/top/top_drain.sv",
      "build/trial/src/rtl/top/top_invresp.sv",
      "build/trial/src/rtl/top/top_regs.sv",
      "build/trial/src/rtl/top/top_reqq.sv",
      "build/trial/src/rtl/top/top_rtn.sv",
      "tb/dcu_tb_pkg.sv",
      "tb/dcu_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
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
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dcu_part.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
