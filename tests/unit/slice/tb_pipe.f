rtl/vqc_pkg.sv
models/fakeram7_64x28.sv
models/fakeregfile_128x64.sv
rtl/sram_tag_64x28.sv
rtl/sram_state_128x64.sv
rtl/slice_in.sv
rtl/tag.sv
rtl/state.sv
rtl/fill_response_store.sv
rtl/update.sv
tests/unit/slice/fill_store_model.sv
tests/unit/slice/tb_pipe.sv
