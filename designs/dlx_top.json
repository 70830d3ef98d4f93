{
  "top": "dlx_top",
  "files": [
    "rtl/dlx_pkg.sv",
    "rtl/dlx_gf_pkg.sv",
    "rtl/dlx_gf_ops_pkg.sv",
    "rtl/dlx_sync.sv",
    "rtl/dlx_reset_sync.sv",
    "rtl/dlx_clock_gate.sv",
    "rtl/dlx_ram_64x64.sv",
    "rtl/dlx_ram_128x64.sv",
    "rtl/dlx_syndrome.sv",
    "rtl/dlx_bm.sv",
    "rtl/dlx_chien.sv",
    "rtl/dlx_frame_buf.sv",
    "rtl/dlx_slice_ctrl.sv",
    "rtl/dlx_slice.sv",
    "rtl/dlx_dispatch.sv",
    "rtl/dlx_reorder.sv",
    "rtl/dlx_replay.sv",
    "rtl/dlx_drain.sv",
    "rtl/dlx_regs.sv",
    "rtl/dlx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dlx_tb",
    "files": [
      "tb/dlx_tb_code_pkg.sv",
      "tb/dlx_tb_frame_pkg.sv",
      "tb/dlx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dlx_link.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "dlx_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dlx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
