+incdir+tests/unit/bist
rtl/sync_2ff.sv
rtl/tap.sv
tests/unit/bist/tb_tap.sv
