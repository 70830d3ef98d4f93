{
  "top": "dlx_slice",
  "files": [
    "rtl/dlx_pkg.sv",
    "rtl/dlx_gf_pkg.sv",
    "rtl/dlx_gf_ops_pkg.sv",
    "rtl/dlx_clock_gate.sv",
    "rtl/dlx_ram_64x64.sv",
    "rtl/dlx_syndrome.sv",
    "rtl/dlx_bm.sv",
    "rtl/dlx_chien.sv",
    "rtl/dlx_frame_buf.sv",
    "rtl/dlx_slice_ctrl.sv",
    "rtl/dlx_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dlx_tb",
    "files": [
      "rtl/dlx_sync.sv",
      "rtl/dlx_reset_sync.sv",
      "rtl/dlx_ram_128x64.sv",
      "rtl/dlx_dispatch.sv",
      "rtl/dlx_reorder.sv",
      "rtl/dlx_replay.sv",
      "rtl/dlx_drain.sv",
      "rtl/dlx_regs.sv",
      "rtl/dlx_top.sv",
      "tb/dlx_tb_code_pkg.sv",
      "tb/dlx_tb_frame_pkg.sv",
      "tb/dlx_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=window",
      "+test=idle",
      "+test=poison_race",
      "+test=quiet_restart",
      "+test=neighbour",
      "+test=xcheck"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dlx_codes.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dlx_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
