rtl/dlx_pkg.sv
rtl/dlx_gf_pkg.sv
rtl/dlx_gf_ops_pkg.sv
rtl/dlx_sync.sv
rtl/dlx_reset_sync.sv
rtl/dlx_clock_gate.sv
rtl/dlx_ram_64x64.sv
rtl/dlx_ram_128x64.sv
rtl/dlx_syndrome.sv
rtl/dlx_bm.sv
rtl/dlx_chien.sv
rtl/dlx_frame_buf.sv
rtl/dlx_slice_ctrl.sv
rtl/dlx_slice.sv
rtl/dlx_dispatch.sv
rtl/dlx_reorder.sv
rtl/dlx_replay.sv
rtl/dlx_drain.sv
rtl/dlx_regs.sv
rtl/dlx_top.sv
rtl/models/fakeregfile_64x64.sv
rtl/models/fakeregfile_128x64.sv
tb/dlx_tb_code_pkg.sv
tb/dlx_tb_frame_pkg.sv
tb/dlx_tb.sv
