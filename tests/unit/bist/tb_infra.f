rtl/vqc_pkg.sv
rtl/reset_bypass.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/slice_cfg.sv
tests/unit/bist/tb_infra.sv
