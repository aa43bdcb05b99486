{
  "top": "dcu_top",
  "files": [
    "rtl/common/dcu_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_data.sv",
    "rtl/common/sram_fill.sv",
    "rtl/common/sram_tag.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sync_reset.sv",
    "rtl/part/dcu_part.sv",
    "rtl/part/part_fillq.sv",
    "rtl/part/part_inv.sv",
    "rtl/part/part_lmb.sv",
    "rtl/part/part_pipe.sv",
    "rtl/part/part_req.sv",
    "rtl/part/part_rtn.sv",
    "rtl/part/part_sab.sv",
    "rtl/part/part_valid.sv",
    "rtl/top/dcu_top.sv",
    "rtl/top/top_arb.sv",
    "rtl/top/top_arb_copy.sv",
    "rtl/top/top_clamp.sv",
    "rtl/top/top_drain.sv",
    "rtl/top/top_invresp.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/top_reqq.sv",
    "rtl/top/top_rtn.sv"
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
      "+test=throughput",
      "+test=workload",
      "+test=stores",
      "+test=races",
      "+test=invalidate",
      "+test=full +seed=5",
      "+test=full +seed=8",
      "+test=resets",
      "+test=power",
      "+test=random +seed=1",
      "+test=sweep",
      "+test=request_wait"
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
