+incdir+tests/unit/bist
rtl/sync_2ff.sv
rtl/tap.sv
rtl/mbist_march.sv
rtl/mbist_ctrl.sv
rtl/buffer_mbist.sv
rtl/slice_mbist.sv
rtl/sram_tag_64x28.sv
rtl/sram_state_128x64.sv
tests/unit/bist/bist_slice_harness.sv
tests/unit/bist/tb_mbist.sv
