rtl/vqc_pkg.sv
models/fakeram7_64x28.sv
models/fakeregfile_128x64.sv
rtl/sram_tag_64x28.sv
rtl/sram_state_128x64.sv
rtl/bfly_decode.sv
rtl/bfly_network.sv
rtl/bfly_inverse_network.sv
rtl/compress.sv
rtl/decompress.sv
rtl/slice_cfg.sv
rtl/mbist_march.sv
rtl/slice_mbist.sv
rtl/slice_in.sv
rtl/tag.sv
rtl/state.sv
rtl/fill_response_store.sv
rtl/update.sv
rtl/fill_buffer.sv
rtl/wb_pending.sv
rtl/wb_out.sv
rtl/missq.sv
rtl/vqc_slice.sv
tests/unit/slice/fill_store_model.sv
tests/unit/slice/tb_slice.sv
