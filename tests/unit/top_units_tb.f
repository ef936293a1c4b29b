rtl/lzd_pkg.sv
rtl/lzd_sram_256x256.sv
rtl/lzd_ctx_store.sv
rtl/lzd_link_slice.sv
rtl/lzd_link_register.sv
rtl/lzd_in_dist.sv
rtl/lzd_tok_merge.sv
rtl/lzd_hist_arb.sv
tb/models/fakeram7_256x256.v
rtl/lzd_sync.sv
rtl/lzd_ring_node.sv
rtl/lzd_top_regs.sv
rtl/lzd_sram_64x64_2p.sv
rtl/lzd_ctx_dma.sv
rtl/lzd_sched.sv
tb/models/fakeregfile_64x64.v
tests/unit/top_units_tb.sv
