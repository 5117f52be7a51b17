{
  "top": "vqc_top",
  "files": [
    "rtl/vqc_pkg.sv",
    "rtl/axi_slave.sv",
    "rtl/bfly_decode.sv",
    "rtl/bfly_inverse_network.sv",
    "rtl/bfly_network.sv",
    "rtl/buffer_mbist.sv",
    "rtl/cfg.sv",
    "rtl/clock_gate.sv",
    "rtl/compress.sv",
    "rtl/decompress.sv",
    "rtl/egress.sv",
    "rtl/egress_hit_queue.sv",
    "rtl/fill_buffer.sv",
    "rtl/fill_response_store.sv",
    "rtl/find_first_set.sv",
    "rtl/ingress.sv",
    "rtl/ingress_lane.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist_march.sv",
    "rtl/missq.sv",
    "rtl/recport.sv",
    "rtl/record_front.sv",
    "rtl/reset_bypass.sv",
    "rtl/reset_sync.sv",
    "rtl/slice_cfg.sv",
    "rtl/slice_in.sv",
    "rtl/slice_mbist.sv",
    "rtl/slice_round_robin.sv",
    "rtl/space_counter.sv",
    "rtl/sram_state_128x64.sv",
    "rtl/sram_tag_64x28.sv",
    "rtl/state.sv",
    "rtl/status_counter.sv",
    "rtl/sync_2ff.sv",
    "rtl/tag.sv",
    "rtl/tap.sv",
    "rtl/update.sv",
    "rtl/vqc_slice.sv",
    "rtl/vqc_top.sv",
    "rtl/wb_out.sv",
    "rtl/wb_pending.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vqc_tb",
    "files": [
      "tb/vqc_bench_pkg.sv",
      "tb/update_driver.sv",
      "tb/record_memory.sv",
      "tb/axi_lite_driver.sv",
      "tb/tap_driver.sv",
      "tb/vqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=same_queue",
      "+test=misses",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_tap",
      "+test=flush",
      "+test=mbist",
      "+test=axi",
      "+test=codec",
      "+test=mixed +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vqc_model.py",
  "macros": [
    "vqc_slice",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vqc_top/config.mk",
    "sdc": [
      "constraints/vqc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
